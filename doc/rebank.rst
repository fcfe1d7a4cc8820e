Store-data rebank onto 32x46 macros
===================================

The memory release withdrew the two-port 64x64 macro that each store-data
copy was planned on. Each of the three copies (load pipe 0, load pipe 1 and
the drain) now sits on four ``fakeregfile_32x46`` two-port macros, which
with the 256x64 predictor macro makes 13 macros in the block.

Arrangement
-----------

* Two deep: entries 0 to 31 live in the lower bank and entries 32 to 47 in
  the upper bank, both addressed by index bits 4 to 0. A write enables only
  the bank that index bit 5 selects, so a store-data write touches six
  macros (two in each copy) and never the word of the other bank.
* Two wide: byte lanes 0 to 3 with their four byte valids go in one macro
  and lanes 4 to 7 with theirs in the other, 36 of the 46 bits. The ten
  spare bits are written as zero and not read.
* A read also enables only the bank of its entry. The other bank holds its
  last word, so a flop of the last read's bank bit drives the 2:1 bank mux
  after the macros, ahead of the byte merge into the output register.
* Each copy is placed as a 2x2 cluster whose left column is mirrored, so the
  pins of all four macros face the channel that holds the write buffers and
  the bank mux. The load-pipe copies are at the west edge beside the forward
  result registers and the drain copy is at the south-east corner.
* The release set-up script removes the withdrawn macro from every view of
  the platform copy that synthesis, layout and sign-off read, and an own
  check shows that the netlist, DEF and GDS hold none.

Clocking
--------

The Liberty view of ``fakeregfile_32x46`` charges 1.345 pJ on every rise and
every fall of ``rclk`` and of ``wclk``, whatever the enables. With both clocks
running that is about 4.3 mW a macro at 800 MHz, and in the release 1.0
sign-off the twelve macros took about 52 of the block's 86.15 mW. Each port
of each macro therefore has a clock gate of its own in the wrapper, opened by
the port's enable, and the 256x64 macro has one on its enable. A store-data
write now clocks the write ports of the six macros of its bank, and a read
the read ports of the two macros of its bank in one copy.

The gates hang on the register tree beside the macro pins, two levels above
the nearest leaf buffer, and drive the pins directly. The macros are clocked
17 to 43 ps ahead of the registers' mean arrival at SS. In run 12 (layout at
commit 65db5c5, sign-off at b2df376) the sign-off's workload window gave the
power below.

.. list-table::
   :header-rows: 1

   * - group
     - run 08, free memory clocks
     - run 12, gated memory clocks
   * - macros (Liberty and the specified 1.2 or 2.5 mW each)
     - 72.4 mW
     - 40.04 mW
   * - clock tree
     - 3.5 mW
     - 3.34 mW
   * - sequential
     - 5.2 mW
     - 5.26 mW
   * - combinational
     - 5.0 mW
     - 5.05 mW
   * - total, leakage included
     - 86.15 mW
     - 53.69 mW

Timing
------

The macro's read clock-to-output is 218 ps in the kit's Liberty view of
``fakeregfile_32x46``, which is typical only (0.7 V, 25 C), and 240 ps with
the 10% derate that the constraints and the sign-off command apply. The read
stage is therefore an estimate. The bank mux adds one 2:1 level to the read
path. With the derate in, the routed block met 1.25 ns at SS with +67.9 ps of
setup slack in run 12 (commit 65db5c5), whose worst path runs from
``fwd0_ready`` and not through the macros.

Measured latencies
------------------

Latency is counted in clock edges from the edge at which the request
transfers to the edge at which the result transfers, with every ready high
and no contention. The bench's latency run, as the sign-off command runs it
on the RTL, measured these figures in run 12 at commit b2df376, with the
same values as in runs 07 and 08. The run fails above five edges,
and it also passed on the synthesized and routed netlists in the gate-level
check of the same sign-off run.

=========================================== ======= =====
path                                        bound   edges
=========================================== ======= =====
load address in to forwarded data out       5       5
store address in to flush out               5       4
=========================================== ======= =====

The load path takes one edge more than the plan's four because the search
registers its compare ahead of the youngest-writer select, which did not fit
one cycle at SS. The store path takes one edge more than the plan's three
because the oldest-match select is registered ahead of the flush register.
Both stay within their bounds.
