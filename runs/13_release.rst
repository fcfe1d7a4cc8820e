Release 1.1
===========

Release 1.1 is commit 4db75de. It holds the memory clock gates, the scan
order, the setup floor in hold repair, the views of run 12 and the documents
of the release. The run used a clone of that commit in an empty folder
beside the project's lock, with an empty build folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

The run built the platform copy, synthesis, every layout stage, the hand-off
set with its manifest, the own checks and their bad inputs, and the whole
sign-off run with the release bars. It took 43 minutes and ended in
SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        36 of 36 items passed, 591 s
            pass setup/func/SS 0.067945 ns (at least 0), fwd0_ready to result0.buffer.skid_count[2]$_DFF_P_/D
            pass hold/func/FF 0.006453 ns (at least 0), store_queue.entry[14].boundary[2]$_SDFF_PP0_/QN to load_queue.entry[1].rob_tag[5]$_SDFF_PP0_/SI
            pass setup/shift/SS 3.81 ns (at least 0), scan_en to data0.upper_low.read_gate.u_gate/SE
    PASS  power        4 of 4 items passed, 1104 s
            pass total 53.69 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1442 s
            pass drop/VSS 1.2543 % (at most 3), 8.78 mV at data0.lower_low.u_macro (21.4, 91.872)
    PASS  mutants      2 of 2 items passed, 1701 s
            pass all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  goals        9 of 9 items passed, 0 s
            pass power_mw 53.692 (at most 65)
            pass setup_slack_ns 0.067945 (at least 0.06)
            pass die_area_um2 23007 (at most 23007)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check compared the project's locked copies, the testbench and the
bench's cases among them, and found them equal. No check of the block
applies to frozen, antenna, levels or faults. The record check found every
figure equal to ``runs/signoff.csv``, which run 12 wrote.

The layout came out equal to run 12's: the DEF, netlist, SPEF and LEF have
the same checksums, and the GDS differs only in the header records that
carry the write time. The hand-off set holds 784 hold buffers in 53,185
placed cells.

The own checks passed in the same run, and each failed on its bad input:

==================== =================================================== ====================================
check                result                                              bad input
==================== =================================================== ====================================
withdrawn macro      none in 195 platform files, netlist, DEF and GDS    refused
scan shift           16 chains, 26,400 bits, 760 to 761 and 55 flops     3 of 16 chains wrong
SLVT share           0.43% of 53,185 cells                               50% of 6 cells
clock trees          12.4 ps apart at FF, 3.0 ps at SS, skew 53.0 ps     136.8 ps apart
four-state reset     RESET X CHECK PASS                                  39 unknown samples
clock-gate rule      12 of 12 bench runs                                 12 of 12 runs fail
memory clock gates   12 of 12 bench runs                                 12 of 12 runs fail (14 to 6,578
                                                                         mismatches)
hold buffers         784 (limit 1,500)                                   1,501 refused
==================== =================================================== ====================================

CI (``.ci/run`` in a second clean clone of the same commit, with an empty
HOME) passed in 13 minutes.

The Murphi models ran on the same model files at commit 4db75de, outside
this run: ``make model`` passed (ports 379 s, pipeline 408 s, slower than at
commit 5be69e4 because the release run shared the machine) and
``make model-bad`` failed its copy on the flush register, as it must. A flat
read of the hand-off set was not made for this release.

Release 1.0 was built again after this run, from commit ad1aaff in a clean
clone beside the lock with an empty build folder and the same command. It
ended in SIGNOFF PASS with 30 checks passed, the lock among them, and its
recorded figures (86.15 mW, setup +37.8 ps at SS, hold +6.9 ps at FF), so
it still builds from its commit::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 30 passed; not applicable: frozen, antenna, levels, faults
