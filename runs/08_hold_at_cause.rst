Hold repair at its cause, scan-enable timing and the routed clock trees
=======================================================================

Run 07 signed off with 7,687 hold buffers, 12.7% of its 60,330 placed cells,
after the flow's hold margin had been doubled from 8 to 16 ps. This run takes
each class of those buffers back to its cause, times ``scan_en`` in shift
mode and makes the two clock trees hold their balance through routing. It was
made at commit caca5b2. Synthesis reads the functional constraints, so the
changed ``cfg_clk`` window also gave a new netlist of the frozen RTL (47,143
cells by the sign-off count, 47,341 before). The layout was built by the
committed make rules, and ``make signoff`` with ``--record`` then ran in a
clone of the same commit on a copy of that build folder.

Hold buffers of run 07
----------------------

``make hold-classes`` reads the final database and classes every hold buffer
by the fastest path through it at FF. It then takes the buffers out and times
the same ends again on placement estimates, which is how the clock-tree stage
first saw them. ``make hold-correlation`` compares the hold slack of each end
within 30 ps at FF on the flow's extraction and on the sign-off command's.

====================================== ======== ========== ========================
class                                  buffers  delay ps   ends below 0 / 8 / 16 ps
====================================== ======== ========== ========================
register to register (``clk``)         6,655    106,952    522 / 2,848 / 6,280
input port to register (``clk``)       577      12,685     261 / 294 / 306
register to memory (``clk``)           309      7,004      37 / 62 / 105
``clk`` to ``cfg_clk``                 64       1,274      31 / 31 / 31
input port to register (``cfg_clk``)   40       1,030      16 / 16 / 16
register to register (``cfg_clk``)     34       425        0 / 0 / 31
``cfg_clk`` to ``clk``                 6        76         1 / 1 / 3
input port to memory (``clk``)         2        96         0 / 0 / 2
====================================== ======== ========== ========================

The worst ends of each class before repair::

    -30.9  store_queue.data_write_data[32]$_DFF_P_/QN -> data0.upper_high.u_macro/wdata_in[0]
    -29.4  ld1_mask[6] -> search1.port_mask[6]$_DFF_P_/D
    -58.4  axi_wstrb[0] -> config_registers.w_byte0$_DFFE_PP_/D
    -22.5  axi_arvalid -> config_registers.axi_rdata[0]$_DFFE_PP_/D
    -11.4  store_queue.entry[0].boundary[1]$_SDFF_PP0_/QN -> violation_check.port_valid$_DFF_P_/SI

What the classes showed:

- 6,562 of the buffers drive a scan input. A scan hop from one flop's ``QN``
  to the next flop's ``SI`` has a few picoseconds of hold by itself, so every
  hop whose capture flop sits on a later leaf than its launch flop fell under
  the 16 ps margin. Only 522 such ends missed hold at all.
- The flow's and the sign-off's extraction differ by 5.3 ps at the worst end
  (``sta_addr[19]`` to ``store_queue.entry[18].addr[16]``, 16.2 ps in the flow
  and 10.9 ps in sign-off). Across the 12,642 ends within 30 ps, 99% differ
  by 2.4 ps or less, and the widest differences are on the memory inputs.
- The memory clock buffers hung at the level of the leaves, so the 32x46
  macros' 50 ps input hold fell on their write data. Setup into the memories
  had 236.8 ps to spare at SS, and out of them 308.6 ps.
- The ``cfg_clk`` window of 0 to 50 ps was a source latency window. Between a
  ``cfg_clk`` port and its own registers it counted in full, although the
  divider's delay is common to both ends.
- The port registers on ``clk`` are clocked up to 30 ps after the mean
  arrival that the port budgets count from, and the inputs have a minimum
  external delay of 0. These paths need their buffers.

Changes
-------

- Hold margin 16 to 8 ps, the measured 5.3 ps gap with 2.7 ps to spare
  (flow/settings.tcl).
- Memory clock buffers two tree levels above the leaves (``memory_clock_lift``
  in flow/settings.tcl, flow/cts.tcl).
- The ``cfg_clk`` window carried as a 25 ps source latency and 25 ps of
  uncertainty between the two clocks, in both modes.
- ``scan_en`` left free in the shift constraints, and freed for hold repair
  and for the ECO stage's hold check (flow/setup.tcl, flow/eco.tcl).
- Clock balance taken up again on extracted wires in the ECO stage.

Scan enable
-----------

Both modes used to hold ``scan_en`` by case analysis. On run 07's layout
with ``scan_en`` free in shift mode, the sign-off command found one miss::

    fail hold/shift/SS: -0.027013 ns (at least 0), scan_en to drain.drain_mask[3]$_DFF_P_/SE

In this run hold repair sees ``scan_en`` free. The sign-off command timed
60,211 endpoints against 48,488 in run 07, the 11,457 scan-enable pins and
the clock gates' test enables among them. Its shift-mode setup is now set by
``scan_en`` itself, and no ``scan_en`` path is among the worst hold paths::

    pass setup/shift/SS 3.9053 ns (at least 0), scan_en to store_queue.entry[40].address_gate.u_gate/SE
    pass hold/shift/FF 0.0069 ns (at least 0), search0.port_lq_index[5]$_DFF_P_/QN to search0.port_valid$_SDFF_PP0_/SI

Clock trees after routing
-------------------------

The flow balances the mean register arrivals of the two clocks at SS, with
the 25 ps source latency of ``cfg_clk`` included, on estimated wires. The
stage reports give ``cfg_clk`` minus ``clk`` at SS:

========================= ========= =========
stage                     run 07    run 08
========================= ========= =========
tree built, estimated     0.0 ps    +4.6 ps
after repair, estimated   +1.3 ps   +6.3 ps
routed, extracted         +5.3 ps   +20.5 ps
after the ECO stage       +5.3 ps   -4.8 ps
========================= ========= =========

The whole drift comes between the estimate and the extraction. In run 08 the
``clk`` mean fell from 299.0 to 279.1 ps and the ``cfg_clk`` mean from 305.3
to 299.6 ps. Neither the hold buffers nor the ECO route moved the trees: run
07's figure stayed at 5.3 ps through the ECO stage and the final extraction.
The ECO stage now takes one delay buffer out of the ``cfg_clk`` root or puts
one in while that brings the means closer (one buffer is about 21 ps at SS).
In run 08 it took one out.

The own check used to compare the trees without the source latency, so it
read run 07's trees 23.3 ps apart where the arrivals were balanced. It now
keeps the source latency and takes the derates off. It reads run 08 9.5 ps
apart at SS and 5.4 ps at FF, and its bad input (the ``cfg_clk`` tree taken
out) still fails. The sign-off command's own mean arrivals put ``cfg_clk``
8.3 ps after ``clk`` at SS in run 07 and 8.6 ps before it in run 08. The
three measures differ by a few picoseconds in how they take derates and
macros, which has not been traced further.

Results
-------

Sign-off figures are the command's own, from run 07's recording run and this
run. Hold buffers and the per-stage figures come from the flow's reports
(``make hold-classes`` for the classes).

========================================= ======================= ==================
figure                                    run 07                  run 08
========================================= ======================= ==================
hold buffers                              7,687                   3,373
placed cells                              60,330                  55,657
standard-cell area                        9,084.1 um2             8,799.8 um2
utilization                               51.3%                   50.0%
power, workload window at TT              86.13 mW                86.15 mW
setup at SS, ``func``                     +66.2 ps                +37.8 ps
setup at SS, ``shift``                    +4,380 ps               +3,905 ps
hold at FF, ``func`` and ``shift``        +10.9 ps                +6.9 ps
``cfg_clk`` less ``clk`` at SS, sign-off  +8.3 ps                 -8.6 ps
clock trees apart at SS, own check        23.3 ps (trees alone)   9.5 ps
static IR drop VDD / VSS                  1.85 / 2.36%            1.84 / 2.36%
DRC, LVS                                  0, 0                    0, 0
========================================= ======================= ==================

The hold buffers of run 08 by class:

====================================== ======== ========== ========
class                                  run 07   run 08     ps added
====================================== ======== ========== ========
register to register (``clk``)         6,655    2,802      41,906
input port to register (``clk``)       577      528        12,191
register to memory (``clk``)           309      5          79
``clk`` to ``cfg_clk``                 64       32         920
input port to register (``cfg_clk``)   40       4          82
register to register (``cfg_clk``)     34       0          0
``cfg_clk`` to ``clk``                 6        2          35
input port to memory (``clk``)         2        0          0
====================================== ======== ========== ========

The register-to-register class is still the largest. Its ends below 8 ps
before repair number 2,421, as the margin predicts, and the 518 below 0 are
scan hops between leaves. The input ports keep their buffers, since the
capture registers are up to 30 ps behind the mean arrival. Hold at FF came
to 8.1 ps in the flow and 6.9 ps in sign-off, where run 07 lost 5.3 ps
between the two. On run 08 the widest extraction gap within 30 ps is 3.5 ps.

Setup at SS fell by 28.4 ps. The worst path, from ``fwd1_ready`` to
``result1.buffer.count[2]``, now passes a 56 ps hold buffer
(``HB3xp67``) that the clock-tree stage put ahead of an AND gate whose other
loads include a short path to a late register. The buffer serves that short
path and delays the long one as well. It was left in place, since setup still
has +37.8 ps.

The sign-off run failed one check, ``rebuilt``, because the committed LEF,
Liberty and SDC views were still run 07's; they were renewed from this
run's set::

    FAIL  rebuilt      1 of 5 items passed, 2 s
    SIGNOFF FAIL ancona_lsq (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, the own checks passed, and each failed on its bad
input.

What failed or went unchecked
-----------------------------

- The own clock check, the flow's stage reports and the sign-off command
  measure the balance of the two trees a few picoseconds apart. The
  difference has not been traced.
- The CTS-stage figures above are the flow's estimates. The own check is not
  comparable there, because it estimates wires another way.
- The scan shift simulation still runs without cell delays. Shift timing,
  ``scan_en`` included, is the sign-off command's.
- No run was made with only one of the changes, so the share of each in the
  saving is read from the classes, not measured.
