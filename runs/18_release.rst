Release 1.2, second release run
===============================

Run 17 failed on the locked ``axi`` case, which was written when CONTROL bit
2 was reserved. Since then the reference model carries the bit, the case was
regenerated, the main bench plays a case of the bit, every spare is fixed and
dont_touch in the base database, and the metal-only ECO's steps are keyed to
their inputs' content. The candidate is commit 825d2d3. The run used a clone
of it in an empty folder beside the project's lock, with an empty build
folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It took 51 minutes and ended in SIGNOFF FAIL. The regenerated case removed
the players' errors, but the locked scoreboard still treats CONTROL as two
bits, so the bench, coverage, mutant and gate-level items fail on the
``axi`` and ``train_disable`` runs (review rows R25 and R32). The other 27
checks passed.

Regenerated case
----------------

``make cases`` with the model's three CONTROL bits rewrote ``axi.hex`` only.
Two records changed, both AXI reads of CONTROL (0x004) that follow a write
setting bit 2. Records count from 0, the header first:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - record
     - follows
     - release 1.1
     - release 1.2
   * - 8
     - write of 0xFFFFFFFE, every strobe
     - 0x00000002
     - 0x00000006
   * - 10
     - write of 0x1 with strobes 0xE, which leaves byte 0 alone
     - 0x00000002
     - 0x00000006

``forward``, ``violation``, ``predictor``, ``squash`` and ``latency`` came out
byte for byte equal to their locked copies. With ``--control-bits 2`` the
model writes an ``axi`` case equal to release 1.1's, which the base plays.

The bit's case on the base RTL
------------------------------

``make bench-case-bad`` plays ``train_disable.hex`` on the base RTL, where
the bit does nothing. Its own checks fail, as they must (13 errors, the first
five shown)::

    train_disable          FAIL bench FAIL, exit 0
        ERROR edge 38: AXI read of 00000004 returned 00000003, the case expects 00000007
        ERROR edge 91: case record 16 transferred 8 edges after the step before it, not one
        ERROR edge 148: AXI read of 00000020 returned 00000001, the case expects 00000000
        ERROR edge 154: models differ on the wait of dispatch slot 1
        ERROR edge 154: dispatch slot 1 wait 1 SQ 01, expected wait 0 SQ 00

On the release 1.2 RTL every check of the case's player passes, and the
scoreboard prints its ten listed errors (``tests/known/bench_misses.txt``)::

    train_disable          pass bench known miss (10 errors), exit 0

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  frozen       15 of 15 items passed, 490 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 542 s
    FAIL  bench        14 of 16 items passed, 653 s
            fail run/test=axi: BENCH FAIL: 2 errors, after: ERROR edge 81: AXI read of 004 returned 00000006, expected 2 to 2 [open: ...]
            fail run/test=predictor,case=train_disable.hex: BENCH FAIL: 10 errors, after: ERROR edge 37: AXI read of 004 returned 00000007, expected 3 to 3 [open: ...]
    ERROR coverage     1 of 2 items passed, 526 s
    ERROR mutants      0 of 1 items passed, 1286 s
    FAIL  gatesim      20 of 24 items passed, 1344 s
            fail synth/test=axi, synth/test=predictor,case=train_disable.hex, final/test=axi, final/test=predictor,case=train_disable.hex [open: ...]
    PASS  power        4 of 4 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL ancona_lsq (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

The design check passed with twelve runs: the sign-off takes at most twelve,
so its list holds the bit's case in place of ``+test=random +seed=2`` (review
row R36). An earlier try of this run at commit 891ff0e listed thirteen runs
and failed the design check, and was stopped.

The layout came out the same as runs 16 and 17, with the same base and
release DEF, netlist and SPEF checksums, so the record check passed on the
figures of run 16 and ``runs/signoff.csv`` was not renewed: power 53.46 mW,
setup +94.8 ps at SS, hold +4.2 ps at FF and +3.8 ps at SS in both modes,
IR drop 1.25%, 53,508 cells, frozen figures all 0. The dont_touch flag of
the spare flops lives only in the database, which DEF does not show.

The own checks passed in the same run, each failing on its bad input. The
spare check read the base database::

    base database: 531 spares listed, 531 fixed, 531 dont_touch
    check_spares: PASS, 35 islands, 531 spare cells, 0 broken rules

and refused the copy with one spare unfixed::

    base database: 531 spares listed, 530 fixed, 531 dont_touch
    FAIL spare_1_4_nor0: PLACED in the base database, not fixed (FIRM or LOCKED)

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 825d2d3 in
1,272 s, alongside this run.

After the run, ``make signoff-base SIGNOFF_CORES=8`` in the same clone
signed off the base under its own name with the base's ``axi`` case and the
twelve runs of release 1.1, in 40 minutes::

    PASS  bench        16 of 16 items passed, 1039 s
    PASS  gatesim      24 of 24 items passed, 1629 s
    SIGNOFF PASS ancona_lsq_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage read 743 of 743 lines and 258 of 258 branches, mutants 29 of 30 and
19 of 20. Setup at SS read +92.2 ps, hold +4.4 ps at FF and +1.2 ps at SS, as
in run 16.

Mutants and the run list
------------------------

The sign-off gives no mutant score for the release 1.2 RTL while the two
runs fail, so the draw of this release is not known and no survivor in the
new logic could be answered. On the base RTL, with the twelve runs of
release 1.1 and the base's ``axi`` case, the sign-off scored lines 743 of
743, branches 258 of 258, mutants 29 of 30 and 19 of 20. The survivors are
the two equivalent mutants of release 1.1, the reset of ``retire.port_valid``
and the wrap compare of SQ entry 5's allocation gate. The eleven runs without the second
random seed scored the same, which is what dropping that seed from the
release list costs on the code that both RTLs share. These two figures come
from sign-off runs limited to design, bench, coverage and mutants.

A probe in a scratch copy, not committed, changed the locked scoreboard in
twelve lines: CONTROL held as three bits in its register and its read
expectation, and training, the TRAININGS bound and the low ``disp_ready`` at
a flush edge only for a flush that transferred with bit 2 clear. Both runs
then passed. Without the extra bench, the sign-off scored the release 1.2
RTL on the main bench alone: bench 16 of 16, lines 750 of 750, branches 261
of 261, mutants 30 of 30 and 19 of 20 (the survivor is SQ entry 5's wrap
compare). Two further draws (``--seed 2`` and ``--seed 3``) scored 28 of 30
and 20 of 20, and 29 of 30 and 19 of 20. Each drew one mutant on the write
path of bit 2 (byte strobe 0 inverted, the CONTROL address decode inverted),
and the ``train_disable`` run caught both. No draw left a survivor in the
new logic. These figures come from the probe's scoreboard, not the locked
one, and do not count for the release.
