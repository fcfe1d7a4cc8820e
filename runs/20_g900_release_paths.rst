900 MHz grade: the release 1.2 layout at 1.111 ns
=================================================

Before any layout of the grade, the release 1.2 layout (build/eco/final,
the layout of runs 16 to 19) was timed at the grade's clock, 1.111 ns, with
the grade's port budgets and nothing else changed. No cell or wire was
touched. Two readings were taken at commit 0a9faf5:

* the sign-off command's timing (``signoff run
  signoff/ancona_lsq_g900.toml --only slack,clocks -D
  layout=<run 19's build>/eco/final``), on its own extraction;
* ``make g900-release-paths`` (``scripts/setup_classes.tcl``), which times the
  same layout on the flow's extraction at SS and classes every end within
  30 ps by the units at its two ends, with the stages of each class's worst
  path. Its report is ``build/eco/final/setup_classes_ancona_lsq_g900.rpt``.

Sign-off
--------

============================== ==================================================
item                           release 1.2 layout at 1.111 ns
============================== ==================================================
setup, ``func``, SS            -22.8 ps, 12 of 23,932 ends miss, 78.6 ps in all
worst end                      ``search1.compare_hit[47]`` to
                               ``search1.decision_replay``
hold, both modes, SS and FF    +3.8 ps (met)
clocks (skew, slew, port       16 of 16 items passed
registers)
============================== ==================================================

No port path fails: every budget shrank with the period, so the port paths
kept the share of margin that they had at 800 MHz. The misses are all
inside the block.

Path classes
------------

The flow's extraction reads the same ends 12 ps worse than the sign-off
(-35.1 ps on the worst), and the same classes fail.

================================== ===== ======= ======== ====== =============================================
class (start unit to end unit)     ends  failing worst ps stages worst path's stages
================================== ===== ======= ======== ====== =============================================
search1 to search1                 18    12      -35.1    26     compare hit to the forward/replay decision:
                                                                 a chain of 16 x1 AND gates (AND3 to AND5),
                                                                 30 to 50 ps each, all LVT
store_set to store_set             14    9       -21.0    21     set ID compare to the wait SQ index: OR/AO
                                                                 chains, one 98 ps inverter on a wide net
dispatch to load_queue             12    2       -18.0    17     slot valid through two full adders (slot
                                                                 count) to the LQ entry's allocation gate
search0 to search0                 17    2       -11.1    22     as search1, lower half of the compare
load_queue to violation_check      5     1       -8.0     23     LQ head through the age mask to
                                                                 ``select_found``
store_queue to retire              7     0       +2.6     23     SQ valid bits to ``ret_load_limit``
================================== ===== ======= ======== ====== =============================================

Each worst path starts 374 to 423 ps into the cycle (clock latency and the
flop's clock to output) and then runs 17 to 26 gates of x1 and x2 LVT cells,
the logic that synthesis built for 1.25 ns. The memories' read stages are
not among them (at least 107 ps of setup into and out of the memories).

Plan for the first layout
-------------------------

Every failing class is logic inside one unit, built for the 800 MHz clock,
on a layout whose placement and tree were not made for it. The misses are
small (35 ps at most in the flow, 23 ps at sign-off) against 40 to 50 ps per
gate stage, so the plan keeps the floorplan, the macros, the pins and the
RTL, and closes the grade from RTL in its own build:

#. synthesis at the grade's clock, which may restructure and size the long
   AND and OR chains of the five classes (the synthesis estimate met
   1.111 ns with 0 ps to spare at 47,185 cells, against 47,339 at
   1.25 ns);
#. placement, tree and repair at the grade's clock, with SLVT cells open to
   repair on the paths that need them;
#. hold repair that keeps the grade's own setup goal (0, G1), to a 10 ps
   margin (G2).

Useful skew and register placement stay in reserve for what this leaves.
The result is run 21.
