Memory clock gates, with the scan order and the setup floor
===========================================================

The release 1.0 sign-off gave 86.15 mW in the workload window at TT, and
72.4 mW of it in the macros. The Liberty view of ``fakeregfile_32x46``
charges 1.345 pJ on every rise and fall of ``rclk`` and ``wclk``, whatever
the enables, which makes about 52 mW for the twelve 32x46 macros with both
clocks running. A store-data write uses one bank of each copy and a read one
bank of one copy, so at least half of those edges do no work.

This run gates each memory port's clock with its enable (commit 3c8570b),
hangs the gates on the register tree (commit c263e37), and adds the scan
order of run 10 and the setup floor of run 11. The layout was built at
commit 65db5c5 with ``make all``, and ``make signoff`` with ``--record`` ran
in a clean clone of commit b2df376, which adds the views of that layout, with
an empty build folder. It rebuilt the same layout.

Memory clock gates
------------------

Each 32x46 wrapper has a read gate on ``read_enable`` and a write gate on
``write_enable``, and the 256x64 wrapper one gate on its enable. The enables
are those that the macros already took. The gates are instances of the
block's clock-gate wrapper, with ``scan_en`` as test enable. The bench passed
on all twelve runs unchanged, and the new memory clock-gate check holds each
gate to its rule in the specification on all twelve runs.

The tree stage used to take the macro clock pins off the clock and hang them,
behind a buffer, two levels above the nearest leaf. It now does that with the
gates. Three layouts at four threads decided how:

============================================ ================= ================ ===========
gate at the pin                              memory lead at SS gate clock slew   hold buffers
                                                                                 to memories
============================================ ================= ================ ===========
ICGx1, buffer behind it, two levels up       -3 to +22 ps      not read         42
x5 gate, no buffer, three levels up          not kept          191 to 227 ps    not read
x5 gate, no buffer, two levels up            +17 to +43 ps     50 to 97 ps      17
============================================ ================= ================ ===========

The lead is the registers' mean arrival less the macro pin's. With a buffer
behind the gate the pins came about 85 ps after the gate at SS, at the mean.
Three levels up reached a net two levels below the root, which then carried
all 25 gates across the die. The x5 gate at two levels was kept. The gates'
enables keep at least 191 ps of setup at SS, the least on the drain copy's
read gates, whose enable comes from ``drain_ready``.

Results
-------

Sign-off figures are from the ``--record`` run, flow figures from the stage
logs. Run 08 is the release 1.0 layout.

========================================= ======================= ==================
figure                                    run 08 (release 1.0)    run 12
========================================= ======================= ==================
power, workload window at TT              86.15 mW                53.69 mW
macros (Liberty and 1.2 or 2.5 mW each)   72.4 mW (84%)           40.04 mW (75%)
clock tree                                3.5 mW                  3.34 mW
sequential                                5.2 mW                  5.26 mW
combinational                             5.0 mW                  5.05 mW
leakage, whole block                      1.76 mW                 1.76 mW
hold buffers                              3,373                   784
setup at SS, ``func``                     +37.8 ps                +67.9 ps
setup at SS, ``shift``                    +3,905 ps               +3,810 ps
hold at FF, ``func`` and ``shift``        +6.9 ps                 +6.5 ps
hold at SS, ``func`` and ``shift``        +16.4 ps                +20.9 ps
standard-cell area                        8,799.8 um2             8,641.1 um2
placed cells                              55,657                  53,185
static IR drop VDD / VSS                  1.84 / 2.36%            1.18 / 1.25%
``cfg_clk`` less ``clk`` at SS, sign-off  -8.6 ps                 +4.3 ps
clock trees apart, own check              9.5 ps at SS            3.0 ps at SS, 12.4 ps at FF
DRC, LVS                                  0, 0                    0, 0
========================================= ======================= ==================

The groups are the sign-off's own breakdown, and they add up to the total
with the leakage inside them.

Hold buffers by class (``make hold-classes``):

====================================== ======== ======== ========
class                                  run 08   run 12   ps added
====================================== ======== ======== ========
register to register (``clk``)         2,802    167      2,760
input port to register (``clk``)       528      557      12,376
``clk`` to ``cfg_clk``                 32       34       765
register to memory (``clk``)           5        19       433
input port to register (``cfg_clk``)   4        5        81
``cfg_clk`` to ``clk``                 2        2        22
total                                  3,373    784
====================================== ======== ======== ========

The own hold-buffer check counts the same 784 (limit 1,500) and fails on its
bad input of 1,501.

The sign-off run (``make signoff SIGNOFF_FLAGS=--record``, 8 cores, 47 min
with the layout) ended::

    PASS  gatesim      24 of 24 items passed, 1299 s
    PASS  power        4 of 4 items passed, 1313 s
    PASS  clocks       16 of 16 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1590 s
            note: survivor 13 (all): rtl/lsq_retire.sv:46: rst stuck at 0 as the condition of 'port_valid <= 1'b0;', in the logic of retire.port_valid
            note: survivor 106 (control): rtl/lsq_pkg.sv:47: 'from[6] == to[6]' stuck at 1 as the condition of 'result = at_or_after_from & before_to;', in the logic of store_queue.entry[5].alloc_gate.enable
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst setup path at SS runs from ``fwd0_ready`` to
``result0.buffer.skid_count[2]``, and the worst hold at FF is a scan hop
into ``load_queue.entry[1].rob_tag[5]``. Shift setup is now set by
``scan_en`` to a memory gate's test enable. The clone had no lock to compare
with, so the lock check was not applicable here.

``make hold-correlation``, on the sign-off's FF parasitics of this run, gave
the flow's extraction at most 4.5 ps above the sign-off's over the 12,556
ends within 30 ps of hold at FF, and 2.2 ps or less at 99% of them, so the
8 ps hold margin still covers the gap. The widest gaps are on ``cfg_clk``
registers, and the tightest end by the sign-off is the scan hop into
``load_queue.entry[1].rob_tag[5]`` (flow 10.0 ps, sign-off 6.5 ps).

What failed or went unchecked
-----------------------------

- The input class did not shrink. The port registers lie within 13 ps of the
  mean arrival, and the padding pays for the derates between an input's
  reference register and its port register (run 11). The limits allow no
  minimum input delay above 0.
- Synthesis warns (new with the gates) that the drain copy's bank-select flop
  gives an unknown ``drain_mask`` from power-up. The four-state check passes,
  since it judges control outputs.
- The memory lead is a few picoseconds smaller than run 08's, and the memory
  inputs took 19 hold buffers where run 08 took 5.
- The three gate layouts ran at four threads and were not signed off, except
  that the first passed the power and slack checks (53.7 mW, setup +41.7 ps,
  hold +3.4 ps).
- A new mutant survives in the draw: the reset condition of
  ``retire.port_valid`` stuck at 0. ``ret_ready`` and ``rst`` are both
  registered from ``rst_n``, so ``ret_ready`` is low whenever ``rst`` is high
  and the port register clears without its reset. No input sequence can tell
  the two apart, so no test can catch it; the sign-off's proof did not end
  within its time. The bar (26 of 30) holds at 29.
