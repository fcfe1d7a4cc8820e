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

Timing
------

The macro's read clock-to-output is 218 ps in the kit's Liberty view of
``fakeregfile_32x46``, which is typical only (0.7 V, 25 C), and 240 ps with
the 10% derate that the constraints and the sign-off command apply. The read
stage is therefore an estimate. The bank mux adds one 2:1 level to the read
path. With the derate in, the routed block met 1.25 ns at SS with +66.0 ps of
setup slack in run 11 (commit ad42431), whose worst path runs from
``fwd0_ready`` and not through the macros.

Measured latencies
------------------

Latency is counted in clock edges from the edge at which the request
transfers to the edge at which the result transfers, with every ready high
and no contention. The bench's latency run, as the sign-off command runs it
on the RTL, measured these figures in run 08 at commit caca5b2, with the
same values as in run 07 (commit 4f29bf7). The run fails above five edges,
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
