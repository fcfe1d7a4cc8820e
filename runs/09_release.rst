Release 1.0
===========

Release 1.0 is commit ad1aaff. The repository holds no tag, so the release
is named by its commit. It holds the layout rules
of run 08, the committed views of that run and the documents of the release.
The run used a clone of that commit in an empty folder, with an empty build
folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

The run built the platform copy, synthesis, every layout stage, the hand-off
set with its manifest, the own checks and their bad inputs, and the whole
sign-off run with the release bars. It took 47 minutes and ended in
SIGNOFF PASS::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  slack        36 of 36 items passed, 881 s
            pass setup/func/SS 0.037812 ns (at least 0), fwd1_ready to result1.buffer.count[2]$_DFF_P_/D
            pass hold/func/FF 0.0069 ns (at least 0), search0.port_lq_index[5]$_DFF_P_/QN to search0.port_valid$_SDFF_PP0_/SI
            pass setup/shift/SS 3.9053 ns (at least 0), scan_en to store_queue.entry[40].address_gate.u_gate/SE
    PASS  ir           2 of 2 items passed, 1706 s
            pass drop/VSS 2.3563 % (at most 3), 16.5 mV at data0.lower_low.u_macro (21.4, 91.872)
    PASS  mutants      2 of 2 items passed, 1705 s
            pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
            pass die_area_um2 23007 (at most 23007)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check has no locked original to compare with in a clean clone, and
no check of the block applies to frozen, antenna, levels or faults. The
record check found every figure within its bounds of ``runs/signoff.csv``,
which run 08 wrote, so no figure moved and the file was not renewed.

The layout came out equal to run 08's: 55,657 placed cells, +37.8 ps of
setup at SS and +8.1 ps of hold at FF in the flow's final report. Every file
of the hand-off set has the checksum of run 08's except the GDS, whose 142
differing records are the library and cell headers that carry the write
time.

The own checks passed in the same run, and each failed on its bad input:

==================== =================================================== ====================================
check                result                                              bad input
==================== =================================================== ====================================
withdrawn macro      none in 195 platform files, netlist, DEF and GDS    refused
scan shift           16 chains, 26,400 bits, 760 to 761 and 55 flops     3 of 16 chains wrong
SLVT share           0.45% of 55,657 cells                               50% of 6 cells
clock trees          9.5 ps apart at SS, skew 24.0 ps                    156.8 ps apart
four-state reset     RESET X CHECK PASS                                  39 unknown samples
clock-gate rule      12 of 12 bench runs                                 12 of 12 runs fail (430 to 40,811
                                                                         mismatches)
==================== =================================================== ====================================

CI (``.ci/run`` in a second clean clone of the same commit, with an empty
HOME) passed in 13 minutes 26 seconds.

Not run in this release run: the Murphi models (``make model`` and
``make model-bad`` ran at commit 5be69e4, whose model files are those of the
release), and a flat read of the hand-off set, which was last made on run
07's set.
