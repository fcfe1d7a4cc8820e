Release 1.2 layout, whole sign-off run
======================================

Release 1.2 is the base layers of run 14 with CONTROL bit 2
(``train_disable``) wired onto their spare cells by the metal-only ECO of
run 15. This run judged that layout with every check of the sign-off
command and renewed ``runs/signoff.csv``. It used a clone of commit 1b82252
beside the project's lock, with an empty build folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

The run built the platform copy, both syntheses (the base RTL and the new
RTL), the base layout, the ECO, the hand-off set, the own checks with their
bad inputs, and the sign-off run. It took 54 minutes. Every check of the
layout passed, the frozen table among them. The verdict is SIGNOFF FAIL,
for two reasons that were known before the run:

- ``rebuilt`` failed on all five committed views, which were still those of
  release 1.1. The Liberty and SDC views were renewed from this run with
  ``make handoff-update`` (commit 6cfc49a). The LEF of this run carried the
  supply pins, because the ECO's final stage reads the layout back from
  DEF. The abstract is now written from the ECO's edited database
  (commit 68f13fa), which gives the release 1.1 LEF unchanged.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` are open, as
  ``signoff/pending`` lists: the locked ``axi`` case writes 0xFFFFFFFE to
  CONTROL and expects 0x2 back, and bit 2 now reads back 1 (review row R25).

::

    PASS  frozen       15 of 15 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 499 s
            pass registers 11525 of 11525 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed, 1052 s
    PASS  slack        36 of 36 items passed, 471 s
            pass setup/func/SS 0.094801 ns (at least 0), fwd1_ready to result1.buffer.count[2]$_DFF_P_/D
            pass hold/func/SS 0.003778 ns (at least 0), scan_in[6] to store_queue.entry[20].boundary[5]$_SDFF_PP0_/SI
            pass hold/func/FF 0.004228 ns (at least 0), ret_loads[1] to retire.port_loads[1]$_DFF_P_/D
            pass hold/shift/FF 0.004228 ns (at least 0), ret_loads[1] to retire.port_loads[1]$_DFF_P_/D
    PASS  power        4 of 4 items passed, 1364 s
            pass total 53.46 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            pass drop/VDD 1.1836 % (at most 3), 8.28 mV at drain_data_copy.lower_high.u_macro (170.494, 10.704)
            pass drop/VSS 1.2547 % (at most 3), 8.78 mV at data0.lower_low.u_macro (21.4, 91.872)
    PASS  lvs          7 of 7 items passed, 895 s
    PASS  drc          3 of 3 items passed, 1897 s
    OPEN  bench        15 of 16 items passed, 1358 s
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=axi and final/test=axi: BENCH FAIL: 4 errors, after: ERROR edge 81: AXI read of 004 returned 00000006, expected 2 to 2
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    FAIL  rebuilt      0 of 5 items passed, 2 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ancona_lsq (not signed off): 25 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

The frozen check compared the final layout with the base's final DEF: no
cell added, removed, moved or resized, 21 nets rerouted, and no change of
the base layers, ports, pins, pin order, outline, clock tree or of M6 to
M9 and V5 to V9. The equivalence and RTL checks proved the layout against
the synthesis of the release 1.2 RTL and against that RTL, register by
register. The gate-level runs of the locked bench passed on both netlists
apart from ``axi``, which fails with the same four read-back errors as on
the RTL.

Results against release 1.1
---------------------------

============================== ================ =================
figure                         release 1.1      release 1.2
                               (run 13)         (this run)
============================== ================ =================
placed cells                   53,185           53,508, 531 spares
synthesized cells              47,138           47,326
standard-cell area             8,641.1 um2      8,657.5 um2
power at TT, workload window   53.69 mW         53.46 mW
setup at SS, ``func``          +67.9 ps         +94.8 ps
hold at FF, both modes         +6.5 ps          +4.2 ps
hold at SS, both modes         +20.9 ps         +3.8 ps
hold buffers                   784              731
IR drop, VDD and VSS           1.18%, 1.25%     1.18%, 1.25%
clock trees (own check)        3.0 ps apart at  2.7 ps apart at
                               SS, 12.4 at FF,  SS, 8.1 at FF,
                               skew 53.0 ps     skew 62.8 ps
scan chains 0 to 14, 15        760-761, 55      764-765, 61
frozen: added, removed,        n/a              0, 0, 0, 0
moved, resized
============================== ================ =================

The hold and setup figures are those of the base layers, whose worst paths
lie outside the patch (run 14 and run 15). Hold at SS fell from +20.9 to
+3.8 ps on a scan input path at the head of chain 6, which the flow read
7.7 ps better than the sign-off does (review row R30).

The own checks passed in the same run, and each failed on its bad input:

==================== =================================================== ====================================
check                result                                              bad input
==================== =================================================== ====================================
withdrawn macro      none in 195 platform files, netlist, DEF and GDS    refused
scan shift           16 chains, 26,528 bits, 764 to 765 and 61 flops     refused
SLVT share           0.47% of 53,508 cells                               refused
clock trees          8.1 ps apart at FF, 2.7 ps at SS, skew 62.8 ps      refused
four-state reset     RESET X CHECK PASS                                  refused
clock-gate rule      12 of 12 bench runs, ``axi`` as the listed miss     12 of 12 runs fail
memory clock gates   12 bench runs and 3 CONTROL bit 2 runs              every run fails; bit 2 ignored: 16
                                                                         mismatches
CONTROL bit 2 bench  3 of 3 runs                                         refused
hold buffers         731 (limit 1,500)                                   1,501 refused
spare cells          35 islands, 531 cells, 9 used, 0 broken rules       refused (reach 23.1 um, no XOR2)
listed bench miss    ``axi`` passes only with its four errors            an extra error refused
==================== =================================================== ====================================

What went unchecked
-------------------

- No coverage or mutant score exists for the release 1.2 RTL, because the
  sign-off scores neither while a bench run fails. The CONTROL bit 2 bench
  counts for both once they run.
- The base's sign-off was not part of this run. It ran separately, below.

The base under its own name
---------------------------

The base configuration now goes by the name ``ancona_lsq_base``, because
the open rows above are keyed by the block's name and fail a run in which
nothing fails under them (review row R29). A clean clone of commit d2acfc4
ran ``make signoff-base SIGNOFF_FLAGS=--record`` from an empty build folder,
which also wrote the base's rows of ``runs/signoff.csv``. It built the same
base layout as run 14 and ended in SIGNOFF PASS with 28 checks (the lock
judged two items, not the included limits; ``rebuilt`` does not apply to the
base, which is not handed off)::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS ancona_lsq_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 14's: power 53.46 mW, setup +92.2 ps at SS, hold
+4.4 ps at FF and +1.2 ps at SS, 731 hold buffers, and the base's own checks
passed with each bad input refused.
