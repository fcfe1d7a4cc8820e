900 MHz grade, first layout: hold at FF read 14 ps apart
========================================================

The grade's first layout, from RTL in build/g900 (``make g900`` at commit
0a9faf5, 8 threads), as run 20 planned it: synthesis at 1.111 ns, the
release's floorplan, macros, pins, power grid, spare islands, scan and tree
scripts, the grade's hold repair (10 ps margin, setup floor 0). The layout
took 4 minutes. Then ``signoff run signoff/ancona_lsq_g900.toml --only
slack,clocks,electrical`` on it.

Synthesis
---------

47,185 cells, 11,459 of them registers, 8,894.1 um2; the synthesis estimate
met 1.111 ns with 0 ps to spare. At 1.25 ns the same RTL gave 47,339 cells.

Stages
------

Flow figures (``build/g900/reports/STAGE/summary.rpt``), worst slack at SS
(setup) and SS and FF (hold):

============ ========= ========= ========= ===================================
stage        setup SS  hold SS   hold FF   notes
============ ========= ========= ========= ===================================
placement    +72.0     n/a       n/a       ideal clocks; SLVT 2.3% of 52,144
                                           cells; global route 0 overflow
tree, before +33.2     -68.6     -52.9     ``clk`` register arrival 212 to
repair                                     378 ps at SS, mean 322.7
tree         +5.6      +11.0     +8.2      repair: setup to 10 ps, then hold
                                           with the setup floor at 0
route        +34.7     +18.1     +3.2      0 overflow after repair, 0
                                           router violations
ECO stage    +34.7     +18.1     +10.0     hold repaired to the margin
============ ========= ========= ========= ===================================

Sign-off
--------

================== ======================================================
item               result
================== ======================================================
setup SS ``func``  +54.4 ps
hold SS            +4.5 ps, both modes
hold FF            -3.9 ps in ``func`` and ``shift``: 10 of 23,934 ends
                   miss, 18 ps in all, ``sta_addr[7]`` to
                   ``store_queue.entry[14].addr[4]`` and other store
                   address inputs into SQ entries
electrical         13 of 13 passed
hold buffers       1,101 (own check)
SLVT               0.55% of 53,961 cells (own check)
================== ======================================================

The LEF boundary check passed on the first try: 841 pins, 874 pin shapes
and the M8 and M9 obstructions as in release 1.2.

The hold miss and its cause
---------------------------

The flow read +10.0 ps of hold at FF on ``store_queue.entry[14].addr[4]``,
the sign-off -3.9 ps, a gap of 13.9 ps where the plan allowed 7.7. Sessions
on the same layout told the parts apart (``scripts/hold_correlation.tcl``
and a session that reads the constraints again):

Hold at FF on ``store_queue.entry[14].addr[4]``, first layout:

=============================================================== ==========
session                                                         hold FF
=============================================================== ==========
flow: both corners, constraints read before the parasitics      +10.0 ps
same, sign-off extraction read in place of the flow's           +7.3 ps
flow: both corners, constraints read again after the parasitics -1.5 ps
FF alone, sign-off extraction, constraints read before it       -15.7 ps
FF alone, sign-off extraction, constraints read again after it  -5.3 ps
sign-off command                                                -3.9 ps
=============================================================== ==========

The extraction accounts for 2.7 ps on this end, and for at most 4.3 ps on
any of the 12,869 ends within 30 ps at FF. The rest comes from the
constraints: each port budget counts from a reference register at the mean
clock arrival, picked when the constraints are read, and the flow read them
at the start of each session, before any wire was estimated or extracted.
The register that it picked was not the sign-off's, which reads the
constraints on its own extraction. Input hold at FF moved by about 11 ps
with that choice. The same effect is most of the 7.7 ps "extraction" gap of
R30 at 800 MHz (review row G6).

Fix for run 22: in the grade's flow the constraints are read again once
estimated or extracted parasitics are in place, in the tree, route, ECO,
final and view stages (``reread_constraints`` in ``flow/setup.tcl``,
``constraints_on_parasitics`` in the level's settings). The 800 MHz level
keeps its flow as built.
