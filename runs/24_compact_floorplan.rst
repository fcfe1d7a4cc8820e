Compact derivative, first floorplan and first layout
====================================================

The derivative's first floorplan is the plan's: 3,096 sites by 381 rows
(171.504 x 107.190 um die, 18,383.5 um2), the release's macro, pin, grid and
spare rules applied to the smaller core by the same scripts, and a placement
density derived from the rows (section Compact derivative of the
specification). ``make compact-synth`` took 24 s and wrote a netlist equal to
the 800 MHz level's byte for byte (47,339 cells by the synthesis report).
``make compact-place`` took 36 s on 8 threads at commit c2a0457's flow.

Floorplan and placement
-----------------------

The floorplan came out at 58.1% (8,056.2 um2 of cells at scan-flop area and
1,928.0 um2 of macros in a 167.184 x 102.870 um core). Pins stand 0.342 um
apart on the west edge, 0.609 on the north, 0.610 on the east and 1.115 on
the south. The placement log gives the density::

    density: rows 14110.4 um2, fixed cells 96.7 um2, movable cells 8056.2 um2, fill 0.575, density 0.66

After the port buffers and repair, setup at SS read +124.2 ps on placement
estimates (release 1.2: +97.8 ps at the same stage).

Global route
------------

The placement stage's global route, and the congestion map that
``make compact-place`` draws from it (``scripts/congestion_map.py``, windows
of 4 x 4 gcells, 2.3 um a side, each read in its fuller direction):

================================== =================== =================== ===================
at placement                       release 1.2 base    grade (run 22)      derivative
================================== =================== =================== ===================
overflow after global route        0                   0                   0
overflow of the first routes       9,893 tracks on     9,988 tracks on     6,638 tracks on
                                   1,993 edges         1,882 edges         1,723 edges
tightest spot (router's figure)    119% at (43.3,      120% at (43.3,      121% at (21.7, 8.0)
                                   26.2)               26.2)
die above 100% (router's figure)   0.2%                0.4%                0.8%
map windows above 90%              0.93%               not drawn           2.66%
map windows above 80%              5.30%               not drawn           7.82%
wire length                        563 mm              572 mm              557 mm
================================== =================== =================== ===================

In the release the tightest spot is at the pin edge of the pipe 1 copy's
right-hand macro, where the store-data write bits (``wdata_in``) of all
three copies cross. In the derivative it moved to the left-hand macro of
the same copy, over its pin edge, and the next ones are at the right-hand
column of that copy (98% at (45.6, 17.1)) and at the drain copy's left
column (98% at (122.0, 17.7)). The map (``runs/ancona_lsq_compact_congestion.png``)
shows every macro column as the fullest part of the die in the horizontal
direction, since only the upper layers cross them, and the open rows below
90%. Of the 23 nets through the tightest window, 11 belong to the pipe 1
forward result registers (``result1``), 10 are unnamed logic and one is a
store-data write bit. There was no overflow and timing was met on
estimates, so the layout went on to detailed routing without a second
floorplan. No padding was used.

First layout
------------

``make compact`` from the placement to the final database took 2 minutes
on 8 threads. The router ended with 0 violations, and the flow read:

============ ========= ========= ========= =====================================
stage        setup SS  hold SS   hold FF   notes
============ ========= ========= ========= =====================================
tree         +57.5     +22.3     +0.8      setup +68.9 before hold repair
route        +52.5     +16.6     +6.8      on the extraction
ECO stage    +52.5     +19.6     +10.1     hold repaired to the margin
============ ========= ========= ========= =====================================

Setup missed the +60 ps goal on two ends, both from ``fwd1_ready``::

    Startpoint: fwd1_ready (input port clocked by clk)
    Endpoint: search1.ld_ready$_SDFF_PP0_
         1    0.6   28.7   16.1 1344.8 ^ _082569_/Y (AOI21x1_ASAP7_75t_SL)
         1    0.3   12.7   24.5 1369.3 ^ hold6516/Y (HB1xp67_ASAP7_75t_L)
         1    0.6   15.6   22.6 1391.9 ^ hold7834/Y (HB1xp67_ASAP7_75t_L)
         1    0.8   19.4   25.4 1417.3 ^ hold8383/Y (HB1xp67_ASAP7_75t_L)
                                  52.5   slack (MET)

and ``result1.buffer.count[1]`` at +59.2 ps. The register ``search1.ld_ready``
is clocked 50.6 ps after the input budget's reference register at FF
(199.1 against 148.5 ps) but 25.6 ps before it at SS (280.0 against
305.6 ps): its branch of the tree scales less with the corner than the
reference's. Without delay cells hold at FF would read about -10 ps. The
three cells that hold repair placed, on estimated wires where setup still
read at least 60 ps, give 33 ps at FF and cost 72 ps at SS. Once extracted,
the path had 52.5 ps, and the flow repaired setup only below its 10 ps
target. In the release layout the same path reads +95.8 ps with no delay
cell.

The fix was to the flow, not the floorplan: the derivative's setup repair
aims at its goal plus 10 ps (70 ps), and the ECO stage repairs wherever the
extracted setup is below the level's goal. Run 25 is the layout with that
change.
