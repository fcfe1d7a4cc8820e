Release 1.2, release run
========================

The release 1.2 candidate is commit 71dbdfc. It holds CONTROL bit 2 in the
RTL, the base layers with their spare islands, the metal-only ECO stage, the
``[frozen]`` table, the views and recorded figures of run 16 and the
documents of the release. The run used a clone of that commit in an empty
folder beside the project's lock, with an empty build folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

The run built the platform copy, both syntheses, the base layout, the ECO,
the hand-off set, the own checks with their bad inputs, and the sign-off run
with the release bars. It took 42 minutes and ended in SIGNOFF FAIL. Every
check failed only on the locked ``axi`` case, whose rows stand open in
``signoff/pending`` and which the release bars do not allow (review row
R25); the other 27 checks passed::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       15 of 15 items passed, 474 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 912 s
    FAIL  bench        15 of 16 items passed, 917 s
            fail run/test=axi: BENCH FAIL: 4 errors, after: ERROR edge 81: AXI read of 004 returned 00000006, expected 2 to 2 [open: ...]
    ERROR coverage     1 of 2 items passed, 625 s
    ERROR mutants      0 of 1 items passed, 1134 s
    FAIL  gatesim      22 of 24 items passed, 1194 s
            fail synth/test=axi, final/test=axi [open: ...]
    PASS  power        4 of 4 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL ancona_lsq (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

The lock check found the locked files, the bench and its cases among them,
equal to the lock. The rebuilt check found the committed views equal to the
ones built, the LEF among them, which is release 1.1's. The record check
found every figure equal to ``runs/signoff.csv``, which run 16 wrote: the
layout came out the same as run 16's, with the same DEF, netlist and SPEF
checksums.

The own checks passed in the same run and each failed on its bad input, as
in run 16: scan shift through 16 chains (26,528 bits), SLVT 0.47%, clock
trees 8.1 ps apart at FF and 2.7 ps at SS, 731 hold buffers, 35 spare
islands with 9 of 531 spares used, both clock-gate checks and the CONTROL
bit 2 bench. CI (``.ci/run`` in a clean clone with an empty HOME) passed on
the same commit in 994 s.

Release 1.2 is therefore not signed off. The figures of the layout meet every
target of the release (power 53.46 mW, setup +94.8 ps at SS, hold +4.2 ps at
FF in both modes, 731 hold buffers, frozen figures all 0, M6 to M9 and V5 to
V9 unchanged). What stands between it and a passing release run is the
locked ``axi`` case, which expects CONTROL bit 2 to read 0 after a write of 1.
