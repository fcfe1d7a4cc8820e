Release 1.5, release run of all three levels
============================================

Release 1.5 holds the reset release at all three levels. The candidate is
commit c678fd4. The run used a clone of it in an empty folder beside the
project's lock, with an empty build folder linked to it; ``signoff lock``
passed. After the platform copy (``make build/platform/asap7.release.txt``),
the three levels ran side by side in that clone, each with its own sign-off
folder::

    make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release
    make signoff-g900 LAYOUT_CPUS=0-6 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release
    make signoff-compact SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release

The derivative started 10 minutes after the other two, once the 800 MHz
level's layout had been built, so that the two layouts did not share the
CPU set. Each layout ran on 8 threads. All three ended in SIGNOFF PASS with
the release bars and nothing pending:

================================ ============== ============ =================================
level                            checks passed  time         not applicable
================================ ============== ============ =================================
``ancona_lsq`` (800 MHz)         31             55 minutes   antenna, levels, faults
``ancona_lsq_g900`` (grade)      30             45 minutes   frozen, antenna, levels, faults
``ancona_lsq_compact``           31             42 minutes   antenna, levels, faults
================================ ============== ============ =================================

Every own check of the three levels passed and failed on its bad input,
the reset release bench and its bad input among them. ``record`` passed on
each level (23 items): every recorded figure of run 27 came out again, so
``runs/signoff.csv`` was not renewed.

Each level's final DEF equals the one that run 27 signed off (sha256
4eb5a7e9... at 800 MHz, 7fd94bb7... for the grade, 5a7f7e22... for the
derivative), so every figure of run 27 stands: setup +75.7, +12.1 and
+69.7 ps at SS, hold +4.0, +6.7 and +8.0 ps at FF.

``make check-release12`` held the release 1.2 layout, the 800 MHz level's
start, to run 19's: DEF sha256 b1f8df47...8067 and netlist
046744a9...3ac7, GDS c04e3265...e76b with the streamer's timestamps
blanked. The base layers' DEF, netlist and GDS, its bad input, failed all
three. ``frozen`` of the 800 MHz level found 10 cells added and 0 removed,
moved or resized against it, and no change to ports, pins, pin order,
outline, placement or clock tree. The grade's and the derivative's starts
came out as in release 1.4.

Excerpt of the 800 MHz level's sign-off::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run`` in another clean clone of commit c678fd4 with an empty
HOME, at a lower priority beside the release run) passed in 2,936 s.

What was not run: the base layers' own sign-off (``make signoff-base``),
which release 1.5 leaves as it was.
