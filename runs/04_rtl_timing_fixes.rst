Synthesis paths at LQ_DEPTH 44 and the RTL fixes before freeze
==============================================================

At depth 44 the synthesis report missed 1,250 ps by 18.6 ps (ideal clocks,
wires by fan-out). Three paths were read, each with a cause in the RTL:

* The load search's select stage began at the 6-bit boundary register (fan
  out 33, 210 ps clock to output) and ran a 48-way less-than chain of about
  460 ps before the youngest-writer select and the forward decision.
* ``disp_ready`` came through adder chains of the slot counts, and at larger
  depths from the ``drain_ready`` input after its 560 ps budget.
* ``ret_load_limit`` ran through the wrap arithmetic of the store-queue
  pointers, worst at depths that are not a power of two (-48 ps at 40).

Each fix keeps the port behaviour cycle for cycle (commits 9cf0ccd, d9f7137,
8dda741): the compare stage registers the older-than-load hits beside the
address hits (84 flops), occupancy is kept in two 7-bit registers with the
compares made ahead of the transfer, and the store queue keeps registered
head and tail masks for the limit (97 flops). In the same round the skid
buffer's head read got a full mux (the equivalence check could not close
pointer values 5 to 7), the counters a carry-select increment, and the
control fields of the output registers a reset.

================================ ============ ============
path (report slack, ps)          before       after
================================ ============ ============
load search decision             -18.6        +39.1
load search compare stage        +6.8         +41.5
dispatch.disp_ready              +1.4         +176.0
retire.ret_load_limit            +15.5        +13.2
config counter carry             +32.8        not in the worst 6,000
================================ ============ ============

================================ ============ ============
figure at LQ_DEPTH 44            before       after
================================ ============ ============
cells                            46,857       47,354
registers                        11,262       11,457
area um2 (with macros)           8,804.0      8,888.9
worst slack / TNS (report)       -18.6 / -149 +13.2 / 0
================================ ============ ============

Single report paths moved by up to 100 ps between runs from unrelated edits,
so the per-path figures carry that much noise. All twelve bench runs passed
after each change, at depths 40, 44 and 48. The four-state reset simulation
(``make xcheck``) passed, and the synthesized netlist proved equal to the RTL
(``make equivalence``).
