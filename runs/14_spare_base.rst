Spare islands in the base layers
================================

Release 1.2 adds CONTROL bit 2 (``train_disable``), which must go in on
metal only. The base layers are therefore built once from the release 1.1
RTL, which is rtl/ with ``eco/train_disable.patch`` reversed, and carry
islands of spare cells for the metal-only ECO. The reversed RTL equals the
RTL of commit 4db75de file for file, and synthesis gave the same 47,138 cells
as release 1.1. ``make final`` now lays out this base netlist in build/base.

The islands stand on a 7 by 5 grid over the core. Each holds two ``clk``
scan flops, a tie cell and twelve gates (two each of NAND2, NOR2, inverter
and buffer, one each of AOI22, OAI22, XOR2 and AO22), all LVT and of the x1
class. The kit has no two-input multiplexer, so the AO22 with one of the
island's inverters on its select pair stands in for one. The three islands
nearest the ``cfg_clk`` registers (``spare_0_2`` to ``spare_0_4``, beside the
configuration unit at the south edge) also hold two ``cfg_clk`` scan flops
each, which chain 15 takes. The islands are placed after the first global
placement and locked, gates and ties are dont_touch, and the flops are left
free for the tree builder. Every spare stayed where it was placed through
placement, tree, routing and the ECO stage. Repair warned that it left the 35
tie nets alone, since each tie drives up to 30 pins and is
dont_touch.

We built and signed off the base in a clean clone of commit 714890d with an
empty build folder linked to it, beside the project's lock::

    make signoff-base LAYOUT_CPUS=4-10 LAYOUT_THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

The run built the platform copy, the base RTL and its synthesis, every layout
stage, the own checks on the base (the simulator checks on the base RTL) and
the sign-off run of ``signoff/ancona_lsq_base.toml`` with the release bars.
It took 59 minutes and ended in SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 931 s
    PASS  slack        36 of 36 items passed, 1091 s
            pass setup/func/SS 0.092204 ns (at least 0), fwd1_ready to result1.buffer.count[2]$_DFF_P_/D
            pass hold/func/FF 0.004353 ns (at least 0), ret_loads[1] to retire.port_loads[1]$_DFF_P_/D
            pass hold/func/SS 0.00121 ns (at least 0), scan_in[6] to store_queue.entry[20].boundary[5]$_SDFF_PP0_/SI
    PASS  power        4 of 4 items passed, 1981 s
            pass total 53.46 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base configuration carries the block's name, so that the lock holds it to
the locked limits (the limits item of the lock check is judged only for a
configuration of that name) and the record check compares it with the
block's figures. Every figure lay within the record check's bounds, so
``runs/signoff.csv`` was not renewed. The base is not handed off, and its
configuration has no rebuilt views. The layout of the clean clone was equal
to the one built in the work tree (DEF, database, netlist, SPEF and LEF; the
GDS differs in its write time).

Results
-------

Release 1.1 figures are from run 13. Sign-off figures are the command's own.

========================================= ======================= =======================
figure                                    release 1.1 (run 13)    base (run 14)
========================================= ======================= =======================
placed cells (no fill, taps or macros)    53,185                  53,508
spare cells                               none                    531 (0.99%)
standard-cell area                        8,641.1 um2             8,657.5 um2
power, workload window at TT              53.69 mW                53.46 mW
setup at SS, ``func``                     +67.9 ps                +92.2 ps
setup at SS, ``shift``                    +3,810 ps               +3,834 ps
hold at FF, ``func`` and ``shift``        +6.5 ps                 +4.4 ps
hold at SS, ``func`` and ``shift``        +20.9 ps                +1.2 ps
hold buffers (own check, limit 1,500)     784                     731
static IR drop VDD / VSS                  1.18 / 1.25%            1.18 / 1.25%
clock trees apart, own check              3.0 ps at SS,           2.7 ps at SS,
                                          12.4 ps at FF           8.0 ps at FF
clock skew, own check                     53.0 ps                 62.8 ps
scan chains 0 to 14, chain 15             760 to 761, 55          764 to 765, 61
DRC, LVS                                  0, 0                    0, 0
========================================= ======================= =======================

Spare inventory (``make check-spares`` on the base):

================= ================== ======= ========================================
kind              cell               count   islands
================= ================== ======= ========================================
``flop``          ``SDFHx1``         70      2 in each of 35
``cfgflop``       ``SDFHx1``         6       2 in each of ``spare_0_2`` to ``spare_0_4``
``tie``           ``TIELOx1``        35      1 in each
``nand``          ``NAND2x1``        70      2 in each
``nor``           ``NOR2x1``         70      2 in each
``inv``           ``INVx1``          70      2 in each
``buf``           ``BUFx2``          70      2 in each
``aoi``           ``AOI22x1``        35      1 in each
``oai``           ``OAI22x1``        35      1 in each
``xor``           ``XOR2x1``         35      1 in each
``mux``           ``AO22x1``         35      1 in each
================= ================== ======= ========================================

::

    islands 35, spare cells 531 of 53508 (0.99 %), used 0
    largest distance from the rows to an island 18.8 um at (54.1, 2.3), limit 20 um
    islands next to the cfg_clk registers: spare_0_2, spare_0_3, spare_0_4
    check_spares: PASS, 35 islands, 531 spare cells, 0 broken rules

The own checks passed in the same run, and each failed on its bad input:

==================== =================================================== ====================================
check                result                                              bad input
==================== =================================================== ====================================
withdrawn macro      none in 195 platform files, netlist, DEF and GDS    refused
scan shift           16 chains, 26,528 bits, 764 to 765 and 61 flops     3 of 16 chains wrong
SLVT share           0.47% of 53,508 cells                               50% of 6 cells
clock trees          8.0 ps apart at FF, 2.7 ps at SS, skew 62.8 ps      105.7 ps apart
four-state reset     RESET X CHECK PASS (base RTL)                       39 unknown samples
clock-gate rule      12 of 12 bench runs (base RTL)                      12 of 12 runs fail
memory clock gates   12 of 12 bench runs (base RTL)                      12 of 12 runs fail (14 to 6,578
                                                                         mismatches)
hold buffers         731 (limit 1,500)                                   1,501 refused
spare islands        35 islands, 531 cells, reach 18.8 um                reach 23.1 um and an island without
                                                                         XOR2 refused
==================== =================================================== ====================================

The CI targets that stop at global placement pass on the base: the
constraint, macro and supply check, the floorplan and scan check (chains
764 to 765 and 61) with its bad input, the early sign-off check in the base
configuration, and the proof of the placed netlist against the base RTL
(equivalent, with ``scan_en`` held at 0).

What failed or went unchecked
-----------------------------

- A first clean run stopped in the own checks: the bad input of the memory
  gate check was made from rtl/, whose new CONTROL bit fails the bench's
  ``axi`` run, and that check asks every bench run to pass. The simulator
  checks' bad inputs are now made from the RTL under check (commit 714890d),
  and the second run is the one recorded here.
- Hold at SS fell from +20.9 to +1.2 ps, on the input path from ``scan_in[6]``
  to the head of chain 6. The flow read it at +8.9 ps, so the flow's
  extraction is 7.7 ps above the sign-off's there, more than the gap at FF
  that the hold margin is set from. The spare flops moved every chain's
  strip and head. The base is built once, so it was not repaired.
- Hold at FF is +4.4 ps against +6.5 ps, on the input ``ret_loads[1]``.
- Setup at SS rose by 24 ps. The islands change the placement everywhere, and
  the gain was not traced to a cause.
- The reach is measured as a straight line to each island's centre. Measured
  along the routing directions the farthest point of the rows is 26.4 um
  from an island, at the same place (54.1, 2.3).
- The spare flops are not dont_touch, so repair could resize one, which the
  spare check would not refuse. None was resized in this run (76 SDFHx1).
- The islands next to the configuration unit are chosen from the first
  placement. The spare check takes them again from the final placement and
  found the same three.
