Runs
====

Each row is one run of the flow or of the sign-off command. WNS and hold are
the worst setup slack at SS and the worst hold slack at FF, from the flow's
reports or, where marked, from the sign-off command. Overflow is the global
router's after repair. Area is the standard-cell area without fill and taps.

==== ================================ ========= ========== ======== ======== ========== ========= ===== ===================
run  what                             LQ_DEPTH  stage      WNS ps   TNS ps   hold ps    overflow  DRC   area um2 (cells)
==== ================================ ========= ========== ======== ======== ========== ========= ===== ===================
01   synthesis depth sweep            40 to 64  synthesis  -18.6 *  -149 *   n/a        n/a       n/a   8,804 at 44 (46,857)
02   first placement                  48        placement  +76.7    0        n/a        0 t       n/a   10,487 incl. macros
03   first routed pass                48        GDS        +63.3 s  0        +9.2 s     0         0     9,030 (59,867)
04   RTL timing fixes                 44        synthesis  +13.2 *  0 *      n/a        n/a       n/a   8,889 (47,354)
05   freeze layout, full sign-off     44        GDS        +62.0 s  0        +4.4 s     0         0     8,827 (56,330)
06   power grid above the memories    44        GDS        +51.4 s  0        +3.5 s     0         0     8,829 (56,469)
07   hold margin, release run         44        GDS        +66.2 s  0        +10.9 s    0         0     9,084 (60,330)
08   hold at its cause, scan enable   44        GDS        +37.8 s  0        +6.9 s     0         0     8,800 (55,657)
09   release 1.0                      44        GDS        +37.8 s  0        +6.9 s     0         0     8,800 (55,657)
10   scan chains along the clock tree 44        GDS        +29.5 s  0        +4.7 s     0         0 r   8,638 (53,003)
11   setup floor in hold repair       44        GDS        +66.0 s  0        +7.3 s     0         0 r   8,799 (55,646)
12   memory gates, scan order, floor  44        GDS        +67.9 s  0        +6.5 s     0         0     8,641 (53,185)
13   release 1.1                      44        GDS        +67.9 s  0        +6.5 s     0         0     8,641 (53,185)
14   spare islands, base layers       44        GDS        +92.2 s  0        +4.4 s     0         0     8,658 (53,508)
15   metal-only ECO, release 1.2      44        GDS        +94.8 s  0        +4.2 s     0         0     8,658 (53,508)
16   release 1.2 layout, sign-off     44        GDS        +94.8 s  0        +4.2 s     0         0     8,658 (53,508)
17   release 1.2, release run         44        GDS        +94.8 s  0        +4.2 s     0         0     8,658 (53,508)
18   release 1.2, second release run  44        GDS        +94.8 s  0        +4.2 s     0         0     8,658 (53,508)
19   release 1.2, signed off          44        GDS        +94.8 s  0        +4.2 s     0         0     8,658 (53,508)
20   release 1.2 layout at 1.111 ns   44        timing     -22.8 s  -79 s    +3.8 s     n/a       n/a   8,658 (53,508)
21   900 MHz grade, first layout      44        GDS        +54.4 s  0        -3.9 s     0         0 r   (53,961)
22   900 MHz grade, signed off        44        GDS        +26.1 s  0        +6.6 s     0         0     8,768 (54,021)
23   release 1.3: grade, 800 as 19    44        GDS        +26.1 s  0        +6.6 s     0         0     8,768 (54,021)
24   compact derivative, first layout 44        GDS        +52.5    0        +10.1      0         0 r   not kept
25   compact derivative, signed off   44        GDS        +69.8 s  0        +8.1 s     0         0     8,717 (54,247)
26   release 1.4, derivative shown    44        GDS        +69.8 s  0        +8.1 s     0         0     8,717 (54,247)
27   reset release on spare cells     44        timing     -18.3    0        +8.2       n/a       n/a   not kept
27   reset release, layout afresh     44        GDS        +8.1 c   0        +10.1      0         0 r   not kept
27   reset release patch, 800 MHz     44        GDS        +75.7 s  0        +4.0 s     0         0     8,658 (53,518)
27   reset release patch, 900 MHz     44        GDS        +12.1 s  0        +6.7 s     0         0     8,769 (54,031)
27   reset release patch, compact     44        GDS        +69.7 s  0        +8.0 s     0         0     8,719 (54,260)
28   release 1.5, all three levels    44        GDS        +75.7 s  0        +4.0 s     0         0     8,658 (53,518)
==== ================================ ========= ========== ======== ======== ========== ========= ===== ===================

``*`` synthesis report with ideal clocks and wires by fan-out, before repair.
``s`` from the sign-off command (extracted parasitics, propagated clocks,
5% OCV, 10% on the macros). ``t`` from a trial global route after placement.
``c`` timed one corner at a time by the flow's scripts on the flow's
extraction. DRC is the router's count and the sign-off deck's, which agreed, and ``r`` the
router's count alone. Run 24's cells were not counted before its database was
replaced by run 25's.

Records
-------

* `01_depth_sweep.rst`: the depth nearest 47,000 cells is 44.
* `02_placement_lq48.rst`: the floorplan and the first placed timing.
* `03_first_routed_lq48.rst`: clock trees, routing, ECO and the first
  sign-off groups; unlisted ports and unbuffered inputs.
* `04_rtl_timing_fixes.rst`: the paths read at depth 44 and the RTL fixes.
* `05_freeze_lq44.rst`: the frozen RTL and outline through the whole sign-off
  run; static IR drop at the memories over the limit.
* `06_power_grid.rst`: the grid change for the IR drop and its result.
* `07_hold_margin.rst`: the wider hold margin, judged by ``make signoff`` in a
  clean clone.
* `08_hold_at_cause.rst`: hold buffers classed by path and repaired at their
  causes, ``scan_en`` timed in shift mode, the clock trees balanced again on
  extracted wires.

* `09_release.rst`: ``make signoff`` with the release bars in a clean clone
  of the release commit.
* `10_scan_order.rst`: the scan chains stitched again along the clock tree,
  and the hold buffers that remain.
* `11_hold_repair_setup.rst`: a setup floor for hold repair, and the hold
  paths from the inputs read by interface; a minimum input delay tried and
  refused by the constraint check.
* `12_memory_clock_gates.rst`: the memory clocks gated with their enables,
  the gates on the register tree, with the scan order and the setup floor;
  power, hold buffers and setup before and after.
* `13_release.rst`: ``make signoff`` with the release bars in a clean clone
  of the release 1.1 commit.
* `14_spare_base.rst`: the base layers of release 1.2, built from the
  release 1.1 RTL with 35 spare islands, signed off with the release bars in
  a clean clone.
* `15_metal_eco.rst`: CONTROL bit 2 of release 1.2 on the spare cells of the
  base layers, routed on M5 and below with every other net held; frozen,
  equivalence, DRC, LVS and slack of the sign-off command.
* `16_release12_signoff.rst`: the release 1.2 layout through every check of
  the sign-off command, with the figures recorded; the open rows of the
  locked ``axi`` case and the views renewed after it.
* `17_release.rst`: ``make signoff`` with the release bars in a clean clone
  of the release 1.2 candidate, which fails on the locked ``axi`` case alone.
* `18_release.rst`: the release run again, with the ``axi`` case regenerated
  and the bit's case in the main bench; both fail in the locked scoreboard.
* `19_release.rst`: the release run of release 1.2 with the scoreboard
  carrying CONTROL bit 2, its diff hunk by hunk, the bit written on both
  sides of the edge that decides it, and the scoreboard's bad inputs;
  SIGNOFF PASS.

* `20_g900_release_paths.rst`: the release 1.2 layout timed at the 900 MHz
  grade's clock without a new layout; the failing path classes with their
  stages, and the plan for the grade's first layout.
* `21_g900_first_layout.rst`: the grade laid out from RTL; hold at FF read
  14 ps apart by the flow and the sign-off, and the constraints' reference
  registers as its cause.
* `22_g900_signoff.rst`: the grade's second layout through the whole
  sign-off (SIGNOFF PASS), with what each measure served, hold by class and
  the grade's first recorded figures.
* `23_release13.rst`: the release run of release 1.3, both levels with the
  release bars in one clean clone; the 800 MHz level's layout held to run
  19's, the grade's rebuilt as run 22's; SIGNOFF PASS for both.
* `24_compact_floorplan.rst`: the compact derivative's first floorplan at
  global route against the release, its congestion map and hot spots, and
  its first layout, which missed the setup goal on two ``fwd1_ready`` ends
  behind hold buffers.
* `25_compact_signoff.rst`: the derivative's second layout, with setup
  repair aimed at its goal, through the whole sign-off (SIGNOFF PASS), the
  other two levels rebuilt unchanged, and the derivative's first recorded
  figures.
* `26_release14.rst`: the release run of release 1.4, all three levels with
  the release bars in one clean clone; the 800 MHz level held to run 19's,
  the grade rebuilt as run 22's and the derivative as run 25's; SIGNOFF
  PASS for all three.

* `27_reset_release.rst`: the reset release on each level: the spare-cell
  mapping and the layout afresh, which missed setup, and the placement
  patch on each level's release 1.4 layout, signed off at all three levels.
* `28_release15.rst`: the release run of release 1.5, all three levels with
  the release bars in one clean clone; SIGNOFF PASS for all three, each
  layout equal to run 27's.

The pictures ``ancona_lsq.png``, ``ancona_lsq_g900.png`` and
``ancona_lsq_compact.png`` are the routed blocks of run 27 at the three
levels. ``ancona_lsq_compact_congestion.png`` is the congestion map of the
derivative's placement's global route (runs 24 and 25 share the placement), and
``ancona_lsq_compact_route_congestion.png`` that of run 25's route stage, the
last global route before detailed routing.
