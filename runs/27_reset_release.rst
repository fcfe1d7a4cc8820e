Reset release: the patch on each level's release layout
=======================================================

Release 1.5 mends two faults at the ports (review rows E1 and E2): after a
core reset of one cycle the output valid and ready flops loaded from the
state that the reset discards, and ``axi_bvalid`` and ``axi_rvalid`` stayed
high in the cycle after a configuration reset started. The RTL change
(commit 4569289, ``eco/reset_release.patch``) puts a gate in front of the D
pin of ten registers. The reset release bench fails on the RTL before the
change and passes after it:

============== ============================ ============================
run            RTL of release 1.4           RTL of release 1.5
============== ============================ ============================
core_reset     BENCH FAIL: 19 errors        BENCH PASS
core_reset_long BENCH PASS                  BENCH PASS
cfg_reset      BENCH FAIL: 4 errors         BENCH PASS
============== ============================ ============================

On the old RTL, ``core_reset`` reads at X+1 (edge 68) ``fwd0_valid``,
``fwd1_valid``, ``disp_resp_valid``, ``flush_valid`` and ``drain_valid``
high with their old content and ``disp_ready`` low, and ``cfg_reset``
reads ``axi_bvalid`` and ``axi_rvalid`` high at K+1 with both handshakes
taken. The bench could not show ``ld0_ready`` low at X+1: with six loads
outstanding, the pin drops the result buffer's output valid at R, so the
buffer counts one result as leaving at X and has room again. A pipe cannot
hold six loads without that register full, so the case of the fault's
description cannot be built, and ``reset-release-bad`` does not look for it.

Three ways to the layout
------------------------

All figures below are at SS on the flow's extraction unless marked.
"One corner" marks timing with one corner loaded in the session, as the
sign-off times it; the flow loads both.

**On the spare cells (metal only).** The table of the release 1.2 ECO was
extended with eleven AO22 spares (as AND2, OR2 and A | B & C), taps on leaf
nets of the reset trees and the reset pins' input buffers, and the edit,
route and splice of ``make metal-eco`` on the release 1.2 layout. The
nearest free AO22 of each register lay 8.2 to 42.4 um away, and every gate
is an x1 on two long nets:

======================================== ========== ==========
end                                      before     after
======================================== ========== ==========
``search0.ld_ready`` (``fwd0_ready``)    +114.0     -18.3
``search1.ld_ready``                     +114.9     +14.6
``dispatch.disp_ready``                  +141.3     +8.8
``result1.buffer.out_valid``             +192.8     +77.6
======================================== ========== ==========

The ``ld0_ready`` path's full adder (x1) then drove 4 fF to the spare,
with 145 ps of slew and 133 ps of delay, and the AO22 90 ps. No spare kind
can take the reset term inside the AOI21 that computes the ready, so no
mapping of the spares meets the goal.

**Afresh from the RTL.** The 800 MHz level laid out from the new RTL's
synthesis in the base's floorplan and pins, first with the base's settings
and then with the derivative's (setup repair at the goal plus 10 ps, a
10 ps hold margin, the constraints read again on parasitics):

================ ========== ========== =================================
layout           flow       one corner notes
================ ========== ========== =================================
base settings    +40.8      not timed  hold +10.2 SS, +8.1 FF
derivative's     +41.9      +8.1       ``search0.ld_ready`` from
                                       ``ld0_valid``, behind two hold
                                       buffers (117 ps)
base (run 19)    +93.8      +85.8      for comparison
================ ========== ========== =================================

The tree stage of the fresh layout found 2,022 hold ends at -92.7 ps
(``store_queue.data_write_data[35]``) and placed 1,332 hold buffers, where
the base's found 635 at -54.2 ps and placed 543. Its latest register was
clocked at 377.0 ps at SS against the base's 328.6 ps. One corner at a
time, ``result0.buffer.count[2]`` was clocked 79 ps after the input
budgets' reference at FF (233.1 against 153.8 ps), so the ``ld`` and
``fwd`` inputs needed hold padding on the same nets that carry their setup
paths. With both corners loaded, the flow read that register's clock at
305 ps at SS and the reference at 349 ps, where one corner gives 374 and
314 ps, so the flow's own setup figure was no guide here. The grade laid
out afresh from the new RTL read -7.5 ps of setup at SS one corner at a
time, on the same register.

**As a placement patch.** ``flow/patch.tcl`` adds the ten gates (AND2x2 for
the valids, AO21x1 for the readies) beside their registers on the release
layout of release 1.4, takes each reset input from the nearest net of the
right polarity in the reset trees, legalizes the gates with every other
cell locked, and routes the touched nets again. The level's ECO stage then
repairs only where the level's setup goal or hold margin fails:

============= ========= ========= ========= ============== ==========================
level         nets      setup SS  hold FF   ECO stage      after the ECO stage
============= ========= ========= ========= ============== ==========================
800 MHz       31        +74.6     +8.2      nothing to do  +74.6, hold +8.9 SS
900 MHz       32        +6.7      +10.1     1 cell resized +10.8, hold +10.1 FF
compact       30        +59.2     -4.7      1 hold buffer, +65.9, hold +10.0 FF
                                            7 cells resized
============= ========= ========= ========= ============== ==========================

On the 800 MHz level, one corner at a time, setup is +85.7 ps at SS
(``result1.buffer.count[2]``, not a patched end) and hold +13.7 ps at SS and
+8.3 ps at FF. The grade's and the derivative's starts came out byte for
byte as in release 1.4 (the grade's DEF 89b29278..., netlist fc386b4d...,
SPEF b856a22d..., LEF 93ecb705...; the derivative's DEF e6470f60..., netlist
fab63548...).

Sign-off
--------

Each level was judged at commit 1d51a29 by its own checks and the whole
sign-off (``make signoff``, ``make signoff-g900`` and ``make
signoff-compact``, each with ``SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record``, side
by side). Each wrote its rows of ``runs/signoff.csv``, and no other rows
changed:

==================================== ============= ============= =============
figure                               800 MHz       900 MHz       compact
==================================== ============= ============= =============
verdict                              PASS, 30      PASS, 29      PASS, 30
setup at SS, release 1.4 (run 26)    +94.8         +26.1         +69.8
setup at SS                          +75.7         +12.1         +69.7
hold at FF, at SS                    +4.0, +3.5    +6.7, +14.6   +8.0, +19.8
power in the window (mW)             53.46         60.27         53.53
IR drop                              1.25%         1.41%         1.29%
hold buffers (own check)             731           1,164         1,217
routed cells                         53,518        54,031        54,260
clock skew, port registers (ps)      63.5, 32.4    45.0, 24.5    58.6, 33.3
frozen                               6 of 6        n/a           2 of 2
mutants (all, control)               30/30, 19/20  29/30, 19/20  29/30, 19/20
==================================== ============= ============= =============

``frozen`` of the 800 MHz level against the release 1.2 final DEF: 10 cells
added, 0 removed, 0 moved, 0 resized; ports, pins, pin order, outline,
placement and clock tree unchanged. ``equiv`` proved each layout equal to
the synthesis of the new RTL at the level's clock. Lines 750 of 750 and
branches 261 of 261 at every level. The mutant draw held two of the new
terms: ``'rst_n & (rst | room_next)'`` stuck at 0 in ``search0.ld_ready``,
caught by the ``latency`` run, and ``'~rst'`` stuck at 1 in the hold branch
of ``drain_valid``, proved equivalent, because at the edge that ends a
reset that register is already low and its load branch is taken. The
reset of ``retire.port_valid``, one of release 1.1's two equivalent mutants,
was set aside at the 800 MHz level and counted as surviving at the other
two. The scan shift check traced the same 16 chains at every level, with
the same inversions as release 1.4.

CI (``.ci/run`` in a clean clone of commit 67e74e1 with an empty HOME)
passed in 2,440 s beside the three sign-off runs.

What was not run: the fresh layouts were not taken through the sign-off,
since one corner at a time they missed the goal already; the spare-cell
mapping was not signed off either. The release run is run 28.

Excerpt of the 800 MHz level's sign-off (``build/signoff/ancona_lsq``)::

    PASS  frozen       6 of 6 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 542 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 2225 s
    PASS  mutants      2 of 2 items passed, 2377 s
    SIGNOFF PASS ancona_lsq: 30 passed; not applicable: antenna, levels, faults, record
