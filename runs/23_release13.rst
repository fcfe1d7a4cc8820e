Release 1.3, release run of both levels
=======================================

Release 1.3 holds the 800 MHz level (release 1.2 unchanged) and the 900 MHz
grade. The candidate is commit 594e2bf. The run used a clone of it in an
empty folder beside the project's lock, with an empty build folder linked
to it. After ``make platform``, the two levels ran side by side in that
clone, each on its own CPU set and sign-off folder::

    make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release LAYOUT_CPUS=0-6
    make signoff-g900 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release LAYOUT_CPUS=7-14

Both ended in SIGNOFF PASS with the release bars and nothing pending:

============================ ============== ============ =================================
level                        checks passed  time         not applicable
============================ ============== ============ =================================
``ancona_lsq`` (800 MHz)     31             58 minutes   antenna, levels, faults
``ancona_lsq_g900`` (grade)  30             50 minutes   frozen, antenna, levels, faults
============================ ============== ============ =================================

Every own check of both levels passed and failed on its bad input. CI
(``.ci/run`` in a clean clone of 594e2bf with an empty HOME) passed in
2,079 s, alongside the two runs.

The first start of this run, at 07:10, ended after 15 minutes in every job
with "No space left on device": the machine's disk was full of earlier
build folders. They were removed, and the run was started again from an
empty build folder at 07:36. The figures below are from the second start.

800 MHz level
-------------

``make check-release12``, one of the level's own checks, held the release
layout to run 19's:

============================= ====================================================================
file                          result
============================= ====================================================================
``ancona_lsq.def``            sha256 b1f8df47...8067, as run 19
``ancona_lsq.v``              sha256 046744a9...3ac7, as run 19
``ancona_lsq.gds``            c04e3265...e76b without the streamer's timestamps, as run 19's GDS;
                              as written 137e74ec...0160 (run 19: 3547e13c...c060)
============================= ====================================================================

Its bad input, the base layers' DEF, netlist and GDS, failed all three. The
sign-off's ``frozen`` check found 0 changes to the base layers, ports, pins,
pin order, outline and clock tree, ``rebuilt`` found the committed views
equal to the rebuilt ones, and ``record`` passed (23 items): the 21
recorded figures are equal to the precision that ``runs/signoff.csv``
holds. Against run 19: setup +94.8 ps at SS, hold +3.8 ps, 53.46 mW, IR
1.18% and 1.25%, 731 hold buffers, SLVT 0.47%, lines 750 of 750, branches
261 of 261, mutants 30 of 30 (1 proved equivalent, 1 set aside) and 19 of
20; the same figures.

The 800 MHz constraints now take their numbers from the table of both
levels. The sign-off's constraints as read (``timing/MODE/CORNER/
effective.sdc``) were compared with those that the release 1.2 file gives
on the same layout: see the last section.

900 MHz grade
-------------

The grade was laid out again from RTL in the clone and came out byte for
byte as in run 22 (DEF, netlist, SPEF and LEF), so its views equalled the
committed ones and ``record`` passed: its 21 recorded figures are equal to
the precision that ``runs/signoff.csv`` holds.

============================================ ==========================================
figure                                       run 23
============================================ ==========================================
setup SS ``func`` (goal at least 0)          +26.1 ps
hold FF / SS, both modes                     +6.6 / +14.6 ps
power, workload window at TT (goal 65 mW)    60.27 mW
static IR drop                               VDD 1.33%, VSS 1.41%
hold buffers, SLVT share                     1,164, 0.48%
cells                                        47,172 synthesized, 54,021 routed
coverage, mutants                            750 of 750 lines, 261 of 261 branches;
                                             30 of 30 (1 equivalent, 1 set aside),
                                             19 of 20
LEF boundary against release 1.2             841 pins, 874 shapes, M8 and M9 the same;
                                             the moved-pin copy refused
============================================ ==========================================

Sign-off excerpts
-----------------

The check lines of the two logs, notes left out. 800 MHz level::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size, design, structure, placement, frozen, grid, equiv, coverage,
          crossings, macros, lvs, electrical, parasitics, slack, corners,
          bench, rtl, routing, power, exceptions, clocks, constrained, sdc,
          gatesim, ir, drc, mutants, goals
    N/A   levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ancona_lsq: 31 passed; not applicable: antenna, levels, faults

Grade::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size, structure, placement, design, crossings, equiv, lvs, grid,
          electrical, parasitics, slack, corners, rtl, bench, coverage,
          macros, power, routing, ir, exceptions, constrained, clocks, sdc,
          gatesim, drc, mutants, goals
    N/A   levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ancona_lsq_g900: 30 passed; not applicable: frozen, antenna, levels, faults

The 800 MHz constraints as read
-------------------------------

After the release run, the sign-off's timing alone (``--only slack``) ran
in a clone of commit 1fa0281, whose constraints hold release 1.2's numbers
as literals, on this run's 800 MHz layout (the same layout as run 19). Its
constraints as read (``effective.sdc``, one for each mode and corner) were
compared with this run's:

============= ==============================================================
mode, corner  result
============= ==============================================================
func SS       byte for byte the same (2,558 lines)
shift SS      byte for byte the same (2,557 lines)
func, shift   the same lines; the two pairs of memory derates are written
FF and TT     in the other order, in ``shift`` too, whose constraints file
              did not change, so the order is the writer's
============= ==============================================================

Its slack check passed (36 of 36 items), as run 19's and this run's did.
