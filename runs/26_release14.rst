Release 1.4, release run of all three levels
============================================

Release 1.4 holds the 800 MHz level (release 1.2 unchanged), the 900 MHz
grade of release 1.3 and the compact derivative. The candidate is commit
7d0b1d4. The run used a clone of it in an empty folder beside the project's
lock, with an empty build folder linked to it; the lock was copied in and
``signoff lock`` passed. After the platform copy
(``make build/platform/asap7.release.txt``), the three levels ran side by
side in that clone, each with its own sign-off folder::

    make signoff LAYOUT_CPUS=0-6 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release
    make signoff-compact LAYOUT_CPUS=7-14 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release
    make signoff-g900 LAYOUT_CPUS=7-14 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release

The grade started 5 minutes after the other two, once the derivative's
layout had been built, so that the two layouts did not share the CPU set.
Each layout ran on 8 threads. All three ended in SIGNOFF PASS with the
release bars and nothing pending:

================================ ============== ============ =================================
level                            checks passed  time         not applicable
================================ ============== ============ =================================
``ancona_lsq`` (800 MHz)         31             69 minutes   antenna, levels, faults
``ancona_lsq_compact``           31             56 minutes   antenna, levels, faults
``ancona_lsq_g900`` (grade)      30             60 minutes   frozen, antenna, levels, faults
================================ ============== ============ =================================

Every own check of the three levels passed and failed on its bad input.
``record`` passed on each level (23 items): every recorded figure is equal
to the precision that ``runs/signoff.csv`` holds, so the file was not
renewed.

800 MHz level
-------------

``make check-release12`` held the release layout to run 19's: DEF sha256
b1f8df47...8067 and netlist 046744a9...3ac7 as run 19, GDS c04e3265...e76b
with the streamer's timestamps blanked (as written cb113261...be62). The base
layers' DEF, netlist and GDS, its bad input, failed all three.
``make check-release12-pins`` wrote the derivative's frozen start from this
release layout and found it equal to ``views/compact/release12_pins.def``.
``frozen`` found 0 changes to the base layers, ports, pins, pin order,
outline, clock tree and M6 to M9, V5 to V9. Figures as run 19: setup
+94.8 ps at SS, hold +4.2 ps at FF and +3.8 ps at SS, 53.46 mW, IR 1.18%
and 1.25%, 731 hold buffers, SLVT 0.47%, lines 750 of 750, branches 261 of
261, mutants 30 of 30 (1 proved equivalent, 1 set aside) and 19 of 20.

900 MHz grade
-------------

The grade was laid out again from RTL and came out byte for byte as in run
22: DEF 89b29278..., netlist fc386b4d..., SPEF b856a22d..., LEF
93ecb705.... Its views equalled ``views/g900`` and its LEF boundary
release 1.2's (841 pins, 874 shapes, M8 and M9 obstructions the same; the
moved-pin copy refused). Figures as run 22: setup +26.1 ps, hold +6.6 ps at
FF and +14.6 ps at SS, 60.27 mW, IR 1.33% and 1.41%, 1,164 hold buffers,
SLVT 0.48%, the same coverage and mutants.

Compact derivative
------------------

The derivative was laid out again from RTL and came out as in run 25: DEF
sha256 e6470f60..., netlist fab63548..., SPEF 0f8d9594..., LEF 6731f8f1...,
the same files that run 25's build wrote. Its views equalled
``views/compact``.

============================================ ==========================================
figure                                       run 26
============================================ ==========================================
setup SS ``func`` (goal at least +60 ps)     +69.8 ps
hold FF / SS, both modes                     +8.1 / +19.8 ps
power, workload window at TT (goal 65 mW)    53.53 mW
static IR drop                               VDD 1.29%, VSS 1.27%
die (goal at most 18,405 um2)                18,383.5 um2, 171.504 x 107.190 um
frozen against release 1.2                   ports 0 changes, pin order 0 changes
hold buffers, SLVT share                     1,214, 0.45%
cells                                        47,326 synthesized, 54,247 routed
coverage, mutants                            750 of 750 lines, 261 of 261 branches;
                                             30 of 30 (1 equivalent, 1 set aside),
                                             19 of 20
pin layers against release 1.2               841 pins, the same layers and sizes;
                                             the copy with ``ld0_valid`` on M2 refused
============================================ ==========================================

Sign-off excerpts
-----------------

The check lines of the three logs, notes left out. 800 MHz level::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size, structure, design, frozen, placement, crossings, grid,
          equiv, lvs, electrical, parasitics, corners, slack, routing, rtl,
          macros, bench, coverage, power, exceptions, constrained, clocks,
          sdc, ir, gatesim, drc, mutants, goals
    N/A   levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ancona_lsq: 31 passed; not applicable: antenna, levels, faults

Compact derivative::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement, size, structure, design, frozen (2 of 2), equiv, grid,
          crossings, lvs, macros, electrical, parasitics, corners, slack,
          coverage, rtl, power, bench, routing, ir, gatesim, drc, mutants,
          exceptions, constrained, clocks, sdc, goals (9 of 9)
    N/A   levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ancona_lsq_compact: 31 passed; not applicable: antenna, levels, faults

Grade::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size, structure, design, placement, crossings, equiv, lvs, grid,
          rtl, coverage, bench, routing, macros, electrical, parasitics,
          corners, slack, power, ir, gatesim, exceptions, clocks,
          constrained, sdc, drc, mutants, goals
    N/A   levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ancona_lsq_g900: 30 passed; not applicable: frozen, antenna, levels, faults

CI
--

CI (``.ci/run`` in a clean clone of 7d0b1d4 with an empty HOME) ran after
the release run, with the machine otherwise idle: passed (exit 0) in
2,107 s. It placed the derivative and ran the sign-off's early check on it
(SIGNOFF PARTIAL, 4 checks passed, lock not applicable without the lock),
as it does for the grade.
