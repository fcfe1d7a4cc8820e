Compact derivative, second layout: signed off
=============================================

The second layout of the derivative differs from run 24's first by the fix
that run 24 called for and nothing else: setup repair aims at the goal plus
10 ps (``setup_margin`` 70 in the derivative's row of the level table) and
the ECO stage repairs setup wherever the extracted slack is below the
level's goal (``setup_goal``, 60 ps). The floorplan, placement density,
macros, pins, power grid, spare islands and tree are run 24's; placement is
the same database.

``make compact`` built it from synthesis (the 800 MHz level's netlist,
byte for byte) at commit c35f593's flow, and again from an empty build
folder at commit 173bb73, whose flow is the same: 10 minutes on 8 threads
beside the 800 MHz level's build, with the same views (``views/compact``,
the sign-off's ``rebuilt`` check). That build was judged with the
derivative's own checks and the whole sign-off (``make signoff-compact SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``). The sign-off took 30 minutes and ended in
SIGNOFF PASS, 30 checks passed (antenna, levels, faults and record not
applicable; record because this run wrote the derivative's 21 rows of
``runs/signoff.csv``, the only rows that it changed).

The first sign-off of this layout, at commit c35f593, failed one check
alone: ``frozen`` refused its start, which then held release 1.2's pins
and no cell (``start.v holds no cell in ancona_lsq``). The sign-off reads a
start DEF as a netlist. The start (``views/compact/release12_pins.def``,
written by ``scripts/pins_def.py`` from the release 1.2 final DEF) now
holds the release's 13 macros beside its pins, and ``frozen`` passed:
ports 0 changes, pin order 0 changes. Its figures count every cell of the
derivative as added (54,247) and 9 macros as moved, since the start holds
no standard cell and the macros stand elsewhere in the smaller core; only
ports and pin order are kept.

Stages
------

Flow figures (SS and FF, the flow's extraction from the route stage on):

============ ========= ========= ========= =====================================
stage        setup SS  hold SS   hold FF   notes
============ ========= ========= ========= =====================================
tree         +52.6     +11.5     +9.1      +68.9 ps before hold repair, which
                                           keeps the 60 ps floor
route        +65.2     +14.7     +4.2      on the extraction; above the goal,
                                           so the ECO stage repaired hold only
ECO stage    +66.0     +21.6     +10.0     hold repaired to the margin
============ ========= ========= ========= =====================================

Global routing of the route stage, from the tree's database, ended with no
overflow: the first routes overflowed 6,839 tracks on 1,791 gcell edges,
the tightest spot was 121% of what detailed routing can fill at
(21.7, 8.0) um, the pipe 1 copy's left-hand macro, and 0.9% of the die was
above 100%. The router ended with 0 violations. The map of that route
(``make compact-route``, ``runs/ancona_lsq_compact_route_congestion.png``)
has 2.69% of its windows above 90% and 8.56% above 80%, none above 100%;
its hottest windows, at 98%, stand beside the pipe 1 copy's columns and the
drain copy's left-hand column, in the horizontal direction, where the
macros leave only the upper layers.

Before and after
----------------

========================================= ===================== =====================
figure                                    release 1.2 (run 19)  derivative (run 25)
========================================= ===================== =====================
die                                       191.916 x 119.880 um, 171.504 x 107.190 um,
                                          23,006.9 um2          18,383.5 um2 (79.9%)
utilization at the floorplan / final      46.0% / 49% (flow)    58.1% / 62% (flow)
placement density                         0.60                  0.66
setup SS ``func`` (sign-off)              +94.8 ps              +69.8 ps
hold FF, both modes (sign-off)            +4.2 ps               +8.1 ps
hold SS, both modes (sign-off)            +3.8 ps               +19.8 ps
shift setup at SS (sign-off)              +3,837 ps             +3,923 ps
hold buffers (own check)                  731                   1,214
SLVT share (own check)                    0.47%                 0.45%
cells routed, standard-cell area          53,508, 8,657.5 um2   54,247, 8,717.5 um2
power in the workload window at TT        53.46 mW              53.53 mW
static IR drop VDD / VSS                  1.18% / 1.25%         1.29% / 1.27%
clock skew (sign-off), port registers     62.8 ps (own check),  58.4 ps, within
                                          see run 16            33.2 ps of the mean
wire length                               482,134 um            466,574 um
route stage: first-route overflow         10,033 tracks on      6,839 tracks on
                                          2,027 edges           1,791 edges
route stage: tightest spot, die >100%     116%, 0.2%            121%, 0.9%
route stage map: windows >90%, >80%       1.09%, 5.53%          2.69%, 8.56%
========================================= ===================== =====================

The release 1.2 route-stage map is of the base layers' tree database
(``make route-congestion-map``, build/base), whose route the metal-only ECO
kept. The final utilizations are the flow's summary (cells and macros over
the core); the sign-off gives the derivative 62.46%.

Sign-off figures
----------------

================================================= ============================================
figure                                            run 25
================================================= ============================================
setup SS ``func``, goal at least +60 ps           +69.8 ps, ``fwd1_ready`` to
                                                  ``result1.buffer.skid_count[2]``
hold FF / SS, ``func`` and ``shift``              +8.1 / +19.8 ps
shift setup at SS                                 +3,923 ps
power in the workload window at TT                53.53 mW (goal 65), of it 40.04 mW in the
                                                  macros
static IR drop                                    VDD 1.29%, VSS 1.27% (limit 3%), both at
                                                  the drain copy's lower right-hand macro
clock tree                                        skew 58.4 ps, port registers within 33.2 ps
                                                  of the mean (limit 62.5), slew 40.1 ps
cells                                             47,326 synthesized; 54,247 placed; cell area
                                                  8,717.5 um2
die                                               18,383.5 um2 (171.504 x 107.190 um)
wire length                                       466,574 um, 0 router violations, 0 nets
                                                  above M7
DRC, LVS                                          0 violations; no open, short or missing pin
equivalence                                       403 of 403 outputs, 11,530 registers
frozen                                            ports and pin order: 0 changes
bench, coverage, mutants                          12 of 12 runs, 750 of 750 lines, 261 of 261
                                                  branches, 30 of 30 (1 equivalent, 1 set
                                                  aside) and 19 of 20 mutants
goals                                             9 of 9
================================================= ============================================

The worst setup path starts at ``fwd1_ready``, as in run 24, and now ends
in the pipe 1 result buffer at +69.8 ps, with the repair aimed at 70 ps.

Hold by class
-------------

``make hold-classes`` with the derivative's folders
(``build/compact/final/hold_classes.rpt``): 1,214 hold buffers, the same
count as the own check, of which 696 on input ports to ``clk`` registers,
457 register to register on ``clk``, 34 into the memories, 20 from
``cfg_clk`` to ``clk`` and 7 on inputs to ``cfg_clk`` registers. Worst flow
hold with the buffers in place: +10.0 ps at FF (register to register,
``clk``) and +21.6 ps at SS (input ports). The input class holds most of the
buffers for the reason of review row R24, as in the release.

Own checks
----------

All passed on the layout and failed on their bad inputs
(``make compact-own-checks``): withdrawn macro; scan shift through 16 chains
(764 to 765 flops on ``clk``, 0.13% apart, 62 on ``cfg_clk``, 2,423 cycles;
the bad copy, whose chains 2 and 3 reach each other's outputs, fails 3 of 16); SLVT 0.45%; clock trees
(means 7.6 ps apart at FF, skew 60.2 ps at SS; the copy with the
``cfg_clk`` tree's buffers taken out is refused, its means 122.1 ps apart); 1,214 hold buffers (limit 1,500;
a copy with 1,501 fails); spare cells (35 islands, 531 cells, 0.98%, every
row point within 16.0 um, all fixed and dont_touch; a copy with one island
renamed away and one with a spare left unfixed both fail);
floorplan (58.1% against the derivative's 58%, 3,096 by 381); pin layers
(841 pins, each on release 1.2's layer with its shape size; the copy with
``ld0_valid`` on M2 fails); and the derivative floorplanned at 46%, which
the floorplan check refuses for its settings, its utilization and its core
(``make check-floorplan-46``).

Sign-off excerpt
----------------

The check lines of the run's log, notes left out::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 99 s
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  structure    7 of 7 items passed, 141 s
    PASS  frozen       2 of 2 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  crossings    4 of 4 items passed, 507 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  electrical   13 of 13 items passed, 566 s
    PASS  bench        16 of 16 items passed, 568 s
    PASS  parasitics   3 of 3 items passed, 569 s
    PASS  corners      11 of 11 items passed, 587 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 696 s
    PASS  rtl          6 of 6 items passed, 1041 s
    PASS  macros       11 of 11 items passed, 1041 s
    PASS  routing      6 of 6 items passed, 1312 s
    PASS  power        4 of 4 items passed, 1467 s
    PASS  exceptions   3 of 3 items passed, 1543 s
    PASS  constrained  19 of 19 items passed, 1544 s
    PASS  clocks       16 of 16 items passed, 1544 s
    PASS  sdc          21 of 21 items passed, 1546 s
    PASS  gatesim      24 of 24 items passed, 1612 s
    PASS  drc          3 of 3 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 1649 s
    PASS  mutants      2 of 2 items passed, 1790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ancona_lsq_compact: 30 passed; not applicable: antenna, levels, faults, record

The DRC deck ran on 40 of the die's 198 windows (the command's note), as it
samples a share of every block.

The other two levels
--------------------

The change that added the derivative's rows to the constraints and the
settings (commit c2a0457) reran ``make check-release12`` (release 1.2
layout: DEF sha256 b1f8df47..., netlist 046744a9..., GDS without
timestamps c04e3265..., all equal to run 19's) and the grade's rebuild from
its floorplan, whose DEF, netlist, SPEF and LEF checksums equalled run 22's
(89b29278..., fc386b4d..., b856a22d..., 93ecb705...) and whose views equalled
``views/g900``. In this run's build folder the 800 MHz level's release
layout was built again from RTL and ``make check-release12`` passed on it.
