900 MHz grade, second layout: signed off
========================================

The second layout of the grade differs from run 21 by the fix that run 21
called for and nothing else: the constraints are read again once estimated
or extracted parasitics are in place (review row G6). ``make g900`` at
commit b20d004 rebuilt the grade from synthesis (unchanged) in 5 minutes 40
on 8 threads. Then the grade's own checks (``make g900-own-checks``) and the
whole sign-off in a clone of commit 31c85eb, which adds the grade's views
(``make g900-handoff-update``) and nothing that the layout reads::

    signoff run signoff/ancona_lsq_g900.toml -j 8 --record

It took 31 minutes and ended in SIGNOFF PASS, 29 checks passed (frozen,
antenna, levels, faults and record not applicable; record because this run
wrote the grade's first 21 rows of ``runs/signoff.csv``, the only rows that
it changed).

What each measure served
------------------------

============================================= =========================================================
measure                                       paths that it served
============================================= =========================================================
synthesis at 1.111 ns                         the five internal classes of run 20 (search1, store_set,
                                              dispatch to load_queue, search0, load_queue to
                                              violation_check): from -35.1 to -8.0 ps on the release
                                              layout to +40.9 to +65.1 ps here (flow, SS)
SLVT in repair                                the ``fwd0_ready`` and ``fwd1_ready`` port paths, the
                                              tightest of the grade (input buffer and first gates in
                                              SLVT); 0.48% of the cells in all
hold repair keeping setup 0 (G1)              every hold end: none was skipped, setup stayed +26.1 ps
hold margin 10 ps (G2) and constraints read   the input hold class at FF (``sta_`` into the SQ entries),
again (G6)                                    -3.9 ps in run 21, +6.6 ps here
useful skew, register or macro placement      not used: nothing was left for them
============================================= =========================================================

The floorplan, macros, pins, power grid, spare islands and the tree's
structure are the release's. Global routing ended with no overflow (the
tightest spot 117% of what detailed routing can fill, at (43.3, 26.2) um;
0.5% of the die above 100%), and the router with no violation. The layout
picture (``runs/ancona_lsq_g900.png``) shows the release's floorplan.

Stages
------

============ ========= ========= ========= =====================================
stage        setup SS  hold SS   hold FF   notes
============ ========= ========= ========= =====================================
tree         +5.6      +11.0     +8.2      as run 21: the constraints read again
                                           after the tree picked the same registers
route        +24.8     +12.8     +2.2      read again on the extraction
ECO stage    +24.8     +17.8     +10.1     hold repaired to the margin
============ ========= ========= ========= =====================================

Before and after
----------------

========================================= =================== ============ ============
figure                                    release 1.2 layout  run 21       run 22
                                          at 1.111 (run 20)
========================================= =================== ============ ============
setup SS ``func`` (sign-off)              -22.8 ps            +54.4 ps     +26.1 ps
hold FF, both modes (sign-off)            +3.8 ps, worst of   -3.9 ps      +6.6 ps
                                          FF and SS
hold SS, both modes (sign-off)            (see above)         +4.5 ps      +14.6 ps
setup ends under 30 ps (flow, SS)         73, 26 failing      n/a          4, none failing
hold buffers (own check)                  731                 1,101        1,164
SLVT share (own check)                    0.47%               0.55%        0.48%
cells, synthesized (sign-off)             47,326 (800 MHz)    47,172       47,172
========================================= =================== ============ ============

Sign-off figures
----------------

================================================= ============================================
figure                                            run 22
================================================= ============================================
setup SS ``func``, goal at least 0                +26.1 ps, ``fwd0_ready`` to ``result0``
hold FF / SS, ``func`` and ``shift``              +6.6 / +14.6 ps
shift setup at SS                                 +3,883 ps
power in the workload window at TT                60.27 mW (goal 65), of it 44.82 mW in the
                                                  macros at 1.35 and 2.82 mW
static IR drop                                    VDD 1.33%, VSS 1.41% (limit 3%)
clock tree                                        skew 45.0 ps, port registers within 24.5 ps
                                                  of the mean (limit 55.6), slew 42.4 ps
cells                                             47,172 synthesized; cell area 8,768.4 um2
die                                               23,007 um2 (191.916 x 119.880 um)
wire length                                       481,668 um, M2 to M7, 0 router violations
DRC, LVS                                          0 violations; no open, short or missing pin
equivalence                                       403 of 403 outputs, 11,522 registers
bench, coverage, mutants                          12 of 12 runs, 750 of 750 lines, 261 of 261
                                                  branches, 30 of 30 (1 equivalent, 1 set
                                                  aside) and 19 of 20 mutants
goals                                             9 of 9
================================================= ============================================

The power run clocks ``clk`` at 1.112 ns and ``cfg_clk`` at 2.224 ns, the
bench's nearest whole picoseconds for the half period, where the mode signs
off at 1.111 and 2.222 ns (the command's note); scaled to 1.111 ns the
dynamic part would read about 0.05 mW more.

Hold by class
-------------

``make hold-classes`` on the grade (``build/g900/final/hold_classes.rpt``),
on the flow's extraction, worst hold slack of each class with the buffers in
place, ends within 30 ps (``scan_en`` free, as in shift):

================================== ============== ============== ==========
class                              worst at FF    worst at SS    buffers
================================== ============== ============== ==========
input port to register (``clk``)   +10.5 ps       +17.8 ps       569
register to register (``clk``)     +10.1 ps       +27.5 ps       535
register to memory (``clk``)       +10.7 ps       above 30 ps    13
input port to register (cfg_clk)   +10.8 ps       +27.2 ps       7
register to register (cfg_clk)     +12.1 ps       above 30 ps    0
``clk`` to ``cfg_clk``             +26.1 ps       above 30 ps    33
``cfg_clk`` to ``clk``             +11.5 ps       above 30 ps    7
register to output port            +15.1 ps       above 30 ps    0
================================== ============== ============== ==========

The sign-off reads the worst end at FF 3.5 ps below the flow (+6.6 against
+10.1) and at SS 3.2 ps below (+14.6 against +17.8). ``make hold-correlation``
on the sign-off's FF extraction put the extraction's part at most 4.3 ps on
run 21's ends.

Own checks
----------

All passed on the layout and failed on their bad inputs
(``make g900-own-checks``): scan shift through 16 chains (764 to 765 flops
on ``clk``, 62 on ``cfg_clk``, 2,423 cycles), withdrawn macro, SLVT share,
clock trees (means 15.8 ps apart at SS, skew 49.1 ps), 1,164 hold buffers,
spare cells (35 islands, 531 cells, 0.98%, every row point within 18.8 um,
all fixed and dont_touch, none used), floorplan and chain balance, and the
LEF boundary against release 1.2 (841 pins, 874 pin shapes, the M8 and M9
obstructions the same; the copy with ``axi_araddr[0]`` one M5 track east is
refused).

Sign-off excerpt
----------------

The check lines of the run's log, notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  crossings    4 of 4 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  macros       11 of 11 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 655 s
    PASS  parasitics   3 of 3 items passed, 660 s
    PASS  slack        36 of 36 items passed, 663 s
    PASS  corners      11 of 11 items passed, 663 s
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  routing      6 of 6 items passed, 1305 s
    PASS  bench        16 of 16 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 1398 s
    PASS  power        4 of 4 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1708 s
    PASS  exceptions   3 of 3 items passed, 1766 s
    PASS  constrained  19 of 19 items passed, 1767 s
    PASS  clocks       16 of 16 items passed, 1767 s
    PASS  sdc          21 of 21 items passed, 1768 s
    PASS  mutants      2 of 2 items passed, 1813 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ancona_lsq_g900: 29 passed; not applicable: frozen, antenna, levels, faults, record
