Scan chains ordered along the clock tree
========================================

Run 08 closed with 3,373 hold buffers, and 2,802 of them were register to
register on ``clk``. Run 08 rebuilt at commit 18adb98 gave the same
figures. Of those buffers 2,774 end on a scan input. The chains were
stitched by location after global placement, before the clock tree existed,
so more than half of the hops ran from one clock leaf to another, and many
hops whose capture flop sat on a later leaf than its launch flop fell under
the 8 ps margin. This run stitches each chain again once the tree is built. It
was made at commit 9f0c3f2 with ``make final``, on a build folder that
already held run 08's synthesis and stages 1 to 4, which the change does not
touch.

Cause
-----

A hop between two flops on one clock leaf needs no padding. On this run's
final layout the 8,446 such hops keep at least 13.5 ps of hold at FF on the
flow's extraction (median 19.4 ps). The launch flop's clock-to-QN of 29 to
38 ps covers the scan input's hold time of 7 to 9 ps and the 8 ps
uncertainty.

A hop between two leaves loses more than their difference in arrival. The
early derate is applied on the launch side and the late derate on the
capture side, below the last net that both clock paths share. Two leaves
that part at the root have about 150 ps of unshared tree at FF each, and
5% on each side costs about 15 ps. Sorting a chain by clock arrival alone would
change subtree at almost every hop, since the tree is balanced and the
leaves of one chain fall within about 20 ps at FF. Each chain is
therefore walked down the tree, so that it changes subtree as seldom as its flops
allow.

Change
------

flow/scan_order.tcl runs in the clock-tree stage after the constraints are
read behind the tree and before the first repair:

- It traces each chain from ``scan_in`` through the buffers and inverter
  pairs that placement repair left on the scan hops, and checks that the
  chains hold every scan flop.
- It reads each scan flop's clock arrival at FF, halfway between early and
  late, and walks the chain's part of the clock tree, latest subtree first.
  Below each net that drives leaf buffers the next flop is the nearest of
  those clocked within 3 ps of the latest one left (``scan_order_window``).
  Sibling clock gates under one leaf buffer differ by up to 7 ps, and
  without the window (commit 344541e) 163 register-to-register buffers
  remained where 111 remain now.
- It moves every scan input to the QN net of its new previous flop, moves
  the buffers in front of each ``scan_out`` to the new last flop, and
  removes buffers that then drive nothing.

Chain membership is kept, so the lengths stay 760 or 761 flops on chains 0
to 14 and 55 on chain 15. The stage log gives the scan inputs under the
margin before and after::

    scan order: before, 2412 scan inputs under the 8 ps hold margin, worst -56.5 ps
    scan order: after, 56 scan inputs under the 8 ps hold margin, worst -56.5 ps

The worst of both is ``scan_in[14]`` into its first flop, an input port
path that the order does not change.

Results
-------

Flow figures are from the stage logs and the final reports. Sign-off
figures are from ``signoff run --only slack`` on the final DEF, and for run
08 from its record.

============================================== ================ ================
figure                                         run 08           run 10
============================================== ================ ================
hold buffers                                   3,373            662
hold repair at the clock tree, main pass       2,951 ends,      579 ends,
                                               2,877 buffers    511 buffers
setup at SS, flow after the ECO stage          +37.8 ps         +28.7 ps
hold at FF, flow after the ECO stage           +8.1 ps          +8.1 ps
setup at SS, sign-off                          +37.8 ps         +29.5 ps
hold at FF, sign-off                           +6.9 ps          +4.7 ps
placed cells                                   55,657           53,003
standard-cell area                             8,799.8 um2      8,638.2 um2
scan hops, flop to flop                        24.7 mm          41.4 mm
global route wirelength                        586.6 mm         609.6 mm
detailed route wirelength                      458.4 mm         480.6 mm
first global route overflow                    9,645 tracks     9,774 tracks
overflow after repair, router DRC              0, 0             0, 0
============================================== ================ ================

The hold buffers by class (``make hold-classes``):

====================================== ======== ======== ========
class                                  run 08   run 10   ps added
====================================== ======== ======== ========
register to register (``clk``)         2,802    111      1,573
input port to register (``clk``)       528      510      11,671
``clk`` to ``cfg_clk``                 32       33       884
register to memory (``clk``)           5        2        31
input port to register (``cfg_clk``)   4        3        66
``cfg_clk`` to ``clk``                 2        3        49
====================================== ======== ======== ========

Of the 111 register-to-register buffers, 81 pad scan hops and about 30 pad
functional inputs (``violation_check.held_load_pred_index[10]`` to
``violation_check.train_load_pred_index[10]``, -3.8 ps before repair). The
81 scan hops are of two kinds:

- 22 run between sibling clock gates, most of them on load queue entries,
  which the repair sized differently. For example ``load_queue.entry[28].alloc_gate``
  (``ICGx8DC``, SLVT) gives 15.5 ps at FF and ``load_queue.entry[30]``'s
  (``ICGx8DC``, LVT) 22.1 ps.
- 59 are hops where the chain passes from one subtree to the next higher up.
  The worst before repair, ``result0.buffer.skid_alive[1]`` to
  ``result0.stage_valid``, parts at ``clknet_1_0_0_clk`` two levels below
  the root, and the capture side has one buffer level more. Its capture
  flop is clocked 28.3 ps later than its launch flop on the routed tree,
  6.8 ps of which the common path gives back.

The scan shift simulation passed and its bad input failed as before::

    scan chains: PASS, 11457 flops, chains 0 to 14 of 760 to 761 (0.13% apart, limit 1%), chain 15 of 55 on cfg_clk
    SCAN SHIFT PASS, 16 chains, 26400 bits through 55 to 761 flops, 2411 cycles

The floorplan check passed and failed on its bad input, also as before.

What failed or went unchecked
-----------------------------

- The order is made on estimated wires at the tree stage. After routing the
  ``clk`` tree comes out about 19 ps earlier at SS, not evenly, and the
  route stage added 114 hold buffers in all.
- The floorplan check reads the chains of the placed DEF, before the order.
  The chains of the final netlist are checked by the scan trace alone.
- Setup at SS fell by 9.1 ps in the flow on run 08's worst path
  (``fwd1_ready`` to ``result1.buffer.count[2]``). The path has no scan hop.
  Its port buffer came out one size smaller, and the mean clock arrival that
  the port budget counts from moved by 1.9 ps.
- Sign-off hold fell from 6.9 to 4.7 ps, on ``config_registers.clear_request[2]``
  to ``config_registers.clear_seen[2]``, a ``cfg_clk`` to ``clk`` path.
- Only the sign-off command's slack check was run. The committed views are
  still run 08's, so its ``rebuilt`` check would fail until they are renewed.
