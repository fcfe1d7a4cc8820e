Ancona-LSQ interface
====================

The top module is ``ancona_lsq`` with one parameter, ``LQ_DEPTH`` (default 44,
legal 40 to 64). The store queue has 48 entries. Every interface is
valid/ready, and a transfer happens at a rising ``clk`` edge at which valid and
ready are both high (``cfg_clk`` for the AXI4-Lite port). Every output, ready
included, comes straight from a flip-flop.

Conventions
-----------

* Edges are rising ``clk`` edges. "The state after edge E" is what the flops
  hold between E and E+1.
* A queue index is 7 bits, ``{wrap, position}``. Positions run from 0 to the
  depth minus 1 (``LQ_DEPTH`` - 1 or 47). A pointer that passes the last
  position goes to 0 and flips ``wrap``. After reset every pointer is 0 with
  wrap 0.
* Index a is older than index b when their wrap bits are equal and
  a.position < b.position, or when they differ and a.position >= b.position.
  The same rule holds in both queues.
* An LQ entry is live from the LQ head up to, but not including, the LQ tail.
  The same holds for the SQ.
* Addresses are compared on ``addr[39:3]``. Address bits 2 to 0 are not used,
  and the 8-bit mask gives the bytes of the 8-byte word.
* The inputs keep the rules of the integration notes. Inputs that break them
  give undefined results.

Ports
-----

Direction is seen from the block. ``N`` is 0 or 1 for the two load pipes.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``cfg_clk``
     - in
     - 1
     - configuration clock, 2.5 ns, divided from ``clk`` outside the block
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, synchronous to ``cfg_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gates' test enable, low in ``func``
   * - ``scan_in``
     - in
     - 16
     - chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs, low in the RTL and driven by the chains after stitching

Load issue and forward result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``ldN_valid``
     - in
     - 1
     - load issue on pipe N
   * - ``ldN_ready``
     - out
     - 1
     -
   * - ``ldN_lq_index``
     - in
     - 7
     - LQ entry of the load, allocated at dispatch
   * - ``ldN_addr``
     - in
     - 40
     - physical address
   * - ``ldN_mask``
     - in
     - 8
     - bytes read
   * - ``fwdN_valid``
     - out
     - 1
     - forward result, one for each load issued on pipe N, in issue order
   * - ``fwdN_ready``
     - in
     - 1
     -
   * - ``fwdN_lq_index``
     - out
     - 7
     - LQ entry of the load
   * - ``fwdN_data``
     - out
     - 64
     - forwarded bytes, lanes outside ``fwdN_mask`` zero
   * - ``fwdN_mask``
     - out
     - 8
     - lanes supplied by the store queue, zero when the cache supplies all
   * - ``fwdN_replay``
     - out
     - 1
     - the load must be issued again, with mask and data zero

Store address and store data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``sta_valid``
     - in
     - 1
     - store address
   * - ``sta_ready``
     - out
     - 1
     - low only in reset
   * - ``sta_sq_index``
     - in
     - 7
     - SQ entry of the store
   * - ``sta_addr``
     - in
     - 40
     - physical address
   * - ``sta_mask``
     - in
     - 8
     - bytes written
   * - ``std_valid``
     - in
     - 1
     - store data
   * - ``std_ready``
     - out
     - 1
     - low only in reset
   * - ``std_sq_index``
     - in
     - 7
     - SQ entry of the store
   * - ``std_data``
     - in
     - 64
     - store data, by byte lane
   * - ``std_mask``
     - in
     - 8
     - lanes that carry data, equal to the store's ``sta_mask``

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``disp_valid``
     - in
     - 1
     - dispatch group of up to four memory operations in program order, slot 0
       oldest
   * - ``disp_ready``
     - out
     - 1
     - see Dispatch below
   * - ``disp_slot_valid``
     - in
     - 4
     - slot holds an operation
   * - ``disp_slot_store``
     - in
     - 4
     - 1 for a store, 0 for a load
   * - ``disp_row``
     - in
     - 8
     - predictor row of the group
   * - ``disp_slot_column``
     - in
     - 12
     - 3 bits per slot, the entry within the row
   * - ``disp_slot_rob_tag``
     - in
     - 32
     - 8 bits per slot
   * - ``disp_resp_valid``
     - out
     - 1
     - one response per accepted group, in order
   * - ``disp_resp_ready``
     - in
     - 1
     -
   * - ``disp_resp_slot_index``
     - out
     - 28
     - 7 bits per slot, the LQ index of a load or the SQ index of a store
   * - ``disp_resp_wait``
     - out
     - 4
     - the load in this slot must wait for a store
   * - ``disp_resp_wait_sq_index``
     - out
     - 28
     - 7 bits per slot, the store it waits for, zero when it need not wait

Slot k of a field with several bits per slot is bits ``[7k+6:7k]``,
``[3k+2:3k]`` or ``[8k+7:8k]``.

Retire, flush and drain
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``ret_valid``
     - in
     - 1
     - retire and squash from the reorder buffer
   * - ``ret_ready``
     - out
     - 1
     - low only in reset
   * - ``ret_loads``
     - in
     - 2
     - number of oldest loads retired, 0 to 2
   * - ``ret_stores``
     - in
     - 2
     - number of oldest unretired stores retired, 0 to 2
   * - ``ret_squash``
     - in
     - 1
     - discard LQ entries from ``ret_squash_lq_index`` to the LQ tail and SQ
       entries from ``ret_squash_sq_index`` to the SQ tail
   * - ``ret_squash_lq_index``
     - in
     - 7
     - first LQ entry discarded (the LQ tail when no load is discarded)
   * - ``ret_squash_sq_index``
     - in
     - 7
     - first SQ entry discarded (the SQ tail when no store is discarded)
   * - ``ret_load_limit``
     - out
     - 7
     - oldest load that may not retire yet, the LQ tail when there is none
   * - ``flush_valid``
     - out
     - 1
     - a load that read stale data must be flushed
   * - ``flush_ready``
     - in
     - 1
     -
   * - ``flush_rob_tag``
     - out
     - 8
     - ROB tag of the load, as given at dispatch
   * - ``flush_lq_index``
     - out
     - 7
     - LQ entry of the load
   * - ``drain_valid``
     - out
     - 1
     - oldest retired store not yet drained
   * - ``drain_ready``
     - in
     - 1
     -
   * - ``drain_addr``
     - out
     - 37
     - ``addr[39:3]`` of the store
   * - ``drain_data``
     - out
     - 64
     - store data, every lane as ``std_data`` carried it
   * - ``drain_mask``
     - out
     - 8
     - bytes written, ``std_mask`` as sent

AXI4-Lite
~~~~~~~~~

The port runs on ``cfg_clk`` and has no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - byte address, bits 1 to 0 ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     -
   * - ``axi_wstrb``
     - in
     - 4
     - a write takes effect only with bit 0 set, the other bits are ignored
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - byte address, bits 1 to 0 ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     -
   * - ``axi_rresp``
     - out
     - 2
     - always OKAY (0)

Dispatch
--------

A group allocates one LQ entry for each valid load slot and one SQ entry for
each valid store slot, in slot order. A load in slot k gets the LQ tail plus the
number of loads in slots below k, and a store the SQ tail plus the number of
stores in slots below k. Each load records its color, which is the SQ tail plus
the stores in the slots below it. The stores older than the load are those from
the SQ head up to its color. A group with no valid slot allocates nothing and
is still answered.

The group transfers at D0 and is allocated at D1. Its response is in the output
register from D4 and can transfer from D5. ``disp_resp_slot_index`` of a slot
with no operation carries the index the slot would have had and is to be
ignored. ``disp_resp_wait`` is zero for store slots and empty slots.

``disp_ready`` is high in the cycle after edge k when all of these hold:

* ``rst_n`` was high at k.
* The LQ and the SQ each have at least four free entries in the state after k,
  where a group that transferred at k counts as four loads and four stores
  until it is allocated.
* At most five groups with D0 <= k have not left the response output
  register by k. The response buffer follows the rule of the forward results
  (output register, five-entry skid buffer, gaps for discarded groups) with
  D0 + 4 in place of E0 + 4.
* No predictor training is pending or running. A flush that starts no
  training (see Store-set prediction) does not lower ``disp_ready``.

With ``disp_resp_ready`` high and free entries, one group transfers every
cycle.

Store-set prediction
~~~~~~~~~~~~~~~~~~~~

The predictor index of a slot is ``{disp_row, column}``, 11 bits. The ID table
holds 2,048 entries, each with a valid bit and a 7-bit store-set ID. Every entry
is invalid after a core reset. The last-fetched-store table holds, for each of the
128 sets, a valid bit and the SQ index of the last dispatched store of that set.

For a load slot with a valid entry:

* If an older store slot of the same group has a valid entry with the same ID,
  the load waits for the youngest such store.
* Otherwise, if the last-fetched-store entry of its set is valid, the load
  waits for the SQ index held there.
* Otherwise it does not wait.

A load slot with an invalid entry does not wait. A group takes
``predictor_enable`` as it stands just before the third ``clk`` edge after
the group transfers (D0+3), and a load takes ``forward_enable`` as it stands
just before E2. When ``predictor_enable`` is 0 no load waits, and ``disp_resp_wait_sq_index`` is zero for every slot that does
not wait.

Each store slot with a valid entry that is the youngest store slot of its set in
the group writes its SQ index into the last-fetched-store entry of its set and
makes it valid. The last-fetched-store table changes at these points:

* A group sees the updates of every group that transferred before it. A
  group writes the table at D0+3.
* A store address that transfers at edge X clears, at X+1, every entry that
  holds its SQ index. A group that transferred at D0 sees the clear when
  X <= D0+1. An update and a clear of one entry at the same edge leave the
  update.
* A squash clears every entry. Groups that transferred at or before the squash
  edge write nothing. A group that transferred at D0 sees the clear when
  R0 <= D0+1.

The table forgets a store when its address transfers, but a group looks it up
only up to D0+1. A store whose address transfers later, or that has drained
since, can still be named in the response. The reorder buffer therefore holds
the load only while the named index holds a store older than the load whose
address had not transferred at the edge at which the response transfers (see
the integration notes). An address that transfers at that same edge counts as
transferred.

Training runs once for every flush transfer while ``train_disable`` (CONTROL
bit 2) is 0, on the ID table entries of the flushed load and of the store whose
check found it. Both entries end up valid with the same ID.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - entries before training
     - ID given to both
   * - both valid
     - the smaller of the two IDs
   * - one valid
     - its ID
   * - neither valid
     - the value of a 7-bit set counter, which then advances. The counter is
       0 after a core reset.

Training reads and writes both rows, holds the macro for four cycles, and runs
whether or not ``predictor_enable`` is set.

A flush that transfers while ``train_disable`` is 1 starts no training. The ID
table and the set counter keep their values, TRAININGS does not count, and
neither ``disp_ready`` nor ``flush_valid`` waits for a training. The flush
itself, its check, VIOLATIONS, the lookups and the waits are unchanged, and
``predictor_enable`` keeps its meaning. A training that is already pending or
running when the bit is set completes, with the usual waits. Which value of the
bit a flush takes is given under Configuration registers.

Load forward
------------

A load searches the SQ entries that are older than its color, have a resolved
address, have the same ``addr[39:3]`` and share a byte with the load's mask. For
each lane of the load's mask, the covering store is the youngest such store that
writes the lane.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 12

   * - condition
     - ``fwdN_mask``
     - ``fwdN_data``
     - ``fwdN_replay``
   * - no lane covered
     - 0
     - 0
     - 0
   * - every covered lane has the same covering store, its data has arrived,
       and ``forward_enable`` is 1
     - covered lanes
     - the store's bytes in those lanes, zero elsewhere
     - 0
   * - covered lanes name different stores, or the store's data has not
       arrived, or ``forward_enable`` is 0
     - 0
     - 0
     - 1

The load transfers at E0 and its result can transfer from E5. The SQ is taken
as of the state after E0, so a store address that transfers at or before E0 is
seen, and a store that drains at or before E0 is not. Store data has arrived
when it transferred at or before E0.

Each pipe returns exactly one result for each load in issue order, except loads
that a squash discards. The LQ entry is marked executed with its address and
mask at E1. The decision is registered at E2, and at E3 the entry takes its
forwarded lanes and forwarding store, or is marked not executed again on a
replay.

``fwdN_ready`` may be low for any number of cycles. Results are held in an
output register and a five-entry skid buffer, and none is lost, repeated or
reordered. A load that a squash kills keeps its place in the order as a gap,
which never transfers but takes one cycle of the output register. For the
loads of one pipe in issue order i = 0, 1, 2 and so on:

* Result i enters the output register at Y(i) = max(E0(i) + 4, L(i-1)), where
  L(i-1) is the edge at which the previous result left it.
* A live result is valid from Y(i) and leaves at L(i), the first edge after
  Y(i) at which ``fwdN_ready`` is high.
* A load killed at or before Y(i) is a gap, with ``fwdN_valid`` low, and leaves
  at L(i) = Y(i) + 1.
* A result killed at edge K after Y(i) leaves at K if it transfers at K, and
  otherwise at K + 1 without a transfer.

A load is outstanding from its E0 until its L. ``ldN_ready`` is high in the
cycle after edge k when ``rst_n`` was high at k and at most five loads of the
pipe with E0 <= k have L > k. With ``fwdN_ready`` held high and no squash,
``ldN_ready`` stays high.

Store address, violation check and flush
----------------------------------------

A store address transfers at S0. Its address and mask are written into the SQ
entry at S0, so loads see it from S0. The check compares it with every live
LQ entry as of the state after S0. A load matches when:

* it is executed and younger than the store (the store lies before its color),
* its ``addr[39:3]`` equals the store's, and
* some lane is in both masks and not protected.

A lane is protected when the load took it from the store queue and its
forwarding store is this store or a younger one. When S0 is the load's E1 or
E2, its forwarding fields are not yet known and no lane is protected.

The match vector is registered at S1 and the oldest match from the LQ head at
S2. At S3 it goes to the flush register, and the flush can transfer from S4. A
match whose load a squash discards on the way is dropped. The flush register
holds one load, pending (with ``flush_valid`` high) or sent.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - flush register at S3
     - outcome for the new match
   * - empty
     - taken, pending
   * - pending, match older
     - taken, the younger pending flush is dropped
   * - pending, match not older
     - merged, no flush
   * - sent, match older
     - taken, pending
   * - sent, match not older
     - merged, no flush

A sent flush stays in the register until a squash discards its load. A squash
that discards the held load empties the register at R1, whether the flush is
still pending, transfers at R0 or R1, or was sent before. From R1 the register
takes any match again, so a load allocated on the new path is flushed like any
other. Each flush transfer that starts a training writes a one-entry training
request, and ``flush_valid`` stays low while that request is waiting.
``sta_ready`` is low only in reset, and a check runs for every store address
whatever the state of the flush port.

A store's check finishes at S3 when it found no match, or its match merged or
was dropped. Otherwise it finishes at the edge at which its flush transfers, at
the S3 edge of an older match that replaces its pending flush, or at R1 of a
squash that discards the flushed load.

Store data
~~~~~~~~~~

Store data transfers at W0. At W0+1 the data and its lane valids are written
and the entry's data is marked as arrived. Data and address can come in either
order or at the same edge. A store without an address is ignored by every
search, and a store with an address but without data makes the loads that hit
it replay.

Retire, squash and the load limit
---------------------------------

A retire transfers at R0 and applies at R1. ``ret_loads`` frees the oldest
loads (the LQ head advances) and ``ret_stores`` marks the oldest unretired
stores as retired. A squash sets the LQ tail to ``ret_squash_lq_index`` and the
SQ tail to ``ret_squash_sq_index`` at R1, and kills every operation of a
discarded entry in every pipe stage, skid buffer and output register. A retire
and a squash in one transfer both apply.

A result of a discarded entry (forward result, flush or dispatch response) can
still transfer at R0 and R1, never later. A killed result leaves the output
buffer without a transfer. A group that transfers at R0 is discarded, allocates
nothing and gets no response, whatever it holds. A group that transfers at R1
or later is allocated from the restored tails and answered, so the front end
must send no group of the discarded path after R0. A group that is allocated
but not yet answered
is discarded when its oldest valid slot is discarded (with no valid slot, when
the LQ tail at its allocation is not older than ``ret_squash_lq_index``, also
when the squash discards no load). A group that is only partly discarded is
answered as usual. The reorder buffer ignores its slots past the squash point
and drops them by tag.

``ret_load_limit`` is the oldest of these, and the LQ tail when there is none:

* the first load younger than the oldest store in the SQ whose address has
  not transferred or whose check is not finished (a store that has drained
  no longer counts, and its pending match is held by the next item),
* the load in the flush register, pending or sent.

A store retires at S0 at the earliest (integration notes), so it drains at
S0+4 at the earliest. Its match is in the flush register from S3, and the
second item holds the flushed load from then until the squash that discards
it, whether or not the store is still in the SQ.

The limit shown just after R1 is still computed from the state before the
squash, so it can name an index past the new LQ tail for that one cycle. A
load allocated after the squash exists only from R2, when the limit already
follows the new tail, so the reorder buffer needs no special case.

It is computed from the state after edge k and shown from edge k+1. It is 0 in
reset.

Drain
-----

Retired stores drain in SQ order, one per cycle, each exactly once. A store
retired at R0 can transfer on ``drain_`` from R4. The SQ head advances at the
drain handshake, and the entry stays visible to load searches until then.
``drain_ready`` may be low for any number of cycles. The SQ then fills and
dispatch stops at the ``disp_ready`` rule.

Configuration registers
-----------------------

Registers are 32 bits at word addresses. Unmapped reads return 0, unmapped
writes are ignored, and every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - contents
   * - 0x000
     - INFO
     - RO
     - [7:0] ``LQ_DEPTH``, [15:8] 48 (SQ depth), [23:16] 128 (store sets),
       [31:24] 0
   * - 0x004
     - CONTROL
     - RW
     - bit 0 ``forward_enable``, bit 1 ``predictor_enable``, both 1 after a
       configuration reset, bit 2 ``train_disable``, 0 after a configuration
       reset, other bits read 0
   * - 0x008
     - COUNTER_CLEAR
     - WO
     - writing 1 to bit n clears counter n, reads 0
   * - 0x010
     - VIOLATIONS (n = 0)
     - RO
     - flush transfers
   * - 0x014
     - REPLAYS (n = 1)
     - RO
     - forward results with ``fwdN_replay`` set, both pipes
   * - 0x018
     - FORWARDS (n = 2)
     - RO
     - forward results with a non-zero mask, both pipes
   * - 0x01C
     - PREDICTOR_WAITS (n = 3)
     - RO
     - loads told to wait
   * - 0x020
     - TRAININGS (n = 4)
     - RO
     - trainings of the predictor

The counters are 32 bits on ``clk``, wrap, and are reset by the core reset. A
read returns every event up to at least eight ``clk`` cycles before its address
transfers, and is exact when no event happened in those eight cycles. VIOLATIONS,
REPLAYS and FORWARDS count transfers, so a result killed by a squash is not
counted. PREDICTOR_WAITS counts the waits of every accepted group, including
groups that a squash discards. A group that transfers at R0 has no lookup and
counts no waits.

A clear written at ``cfg_clk`` edge W removes the events before W, and the
events from W on are counted after it. A transfer is an event at its edge, the
waits of a group at D0+4, and a training at the edge after it starts.

The slave takes one write and one read at a time. AW and W can transfer in
either order or together. The register is written at the ``cfg_clk`` edge after
both have transferred, ``axi_bvalid`` is high from that edge, and
``axi_awready`` and ``axi_wready`` stay low until B transfers. ``axi_rdata`` is
taken at the edge at which AR transfers, ``axi_rvalid`` is high from that edge,
and ``axi_arready`` stays low until R transfers.

A new value of bits 0 and 1 applies to every load and group that transfers at
or after the B transfer. Loads and groups that transfer before the later of
the AW and W transfers use the old value, and for those in between the order
is free.

Bit 2 is taken at one edge. A flush that transfers at ``clk`` edge E takes
bit 2 as CONTROL holds it after ``clk`` edge E-2, where a ``cfg_clk`` edge
counts as the ``clk`` edge it falls on. A write at the ``cfg_clk`` edge on
E-2 therefore applies to the flush, and one on E-1 does not. B transfers at
least two ``clk`` edges after the register is written, so every flush from
the B transfer on takes the new value.

Resets
------

Each reset pin is registered once, and the registered copy resets its domain
from the next edge. Let R be the first edge that samples ``rst_n`` low and X
the first edge that samples it high again.

* The ready outputs and the output valids take the pin and its registered
  copy. They are low from R to X, so no ``clk`` port transfers at any edge
  from R+1 to X. A transfer at R is accepted and then lost with the rest of
  the state. At X they load as from the emptied state, also when X = R+1, so
  after X every output valid stays low until a new request gives a result.
* At R+1 every pointer goes to 0, and every pipe, buffer, flush and training
  register empties. The ID table reads as invalid, the last-fetched-store
  table is empty and the set counter is 0. Data fields are not reset, so data
  outputs can be unknown until their first transfer, while every valid, every
  ready and ``ret_load_limit`` are known from R+1.
* Every ``clk`` port can transfer again at X+1.
* The configuration registers keep their values, CONTROL bit 2 included, and
  AXI transfers go on. A counter read whose address transfers from R+1 to X
  returns 0, and counting restarts from 0.

Let K be the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low and Y the
first that samples it high again. K+1 is the next ``cfg_clk`` edge after K.

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from K to Y.
* A write or read that has not completed by K is lost. A write whose AW and
  W have both transferred before K is applied, at K at the latest.
  ``axi_bvalid`` and ``axi_rvalid`` are low from K to Y, so a response that
  has not transferred by K is lost.
* At K+1 CONTROL returns to its reset value, with bits 0 and 1 at 1 and bit 2
  at 0. The core keeps running and sees bits 0 and 1 at 1 from then on, and
  the counters keep counting. A flush that transfers before K+2 takes the
  value that bit 2 had before the reset, and one that transfers from K+2 on
  takes 0.
* AXI transfers can happen again at the ``cfg_clk`` edge after Y.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - loads on both pipes to one address at one edge
     - independent. Each result is as if the other load were absent.
   * - store address at S0 and an older-colored load at E0 = S0, on one
       or both pipes
     - the load sees the store (forwards when its data has arrived, replays
       otherwise). The store's check does not see the load. No flush.
   * - load at E0 = S0 - 1 or S0 - 2
     - the load did not see the store. Its forwarding fields are unknown to
       the check, so it is flushed on any shared lane, even when it forwarded
       from a younger store or replays.
   * - load at E0 <= S0 - 3
     - flushed only for a shared lane that it took from the cache or from a
       store older than this one
   * - store younger than the load
     - no interaction
   * - forward from a store whose data is missing
     - replay
   * - store data at W0 and a load at E0 = W0
     - the data counts as arrived and is forwarded
   * - store data before its address
     - the store is ignored by searches until its address transfers, then
       forwards
   * - store data after its address
     - loads from S0 up to W0 - 1 replay on it, loads from W0 forward
   * - store address and data of one store at one edge
     - both seen by loads that transfer at that edge
   * - drain handshake at the load's E0
     - the load does not see the drained store and the cache supplies the
       bytes
   * - a check finds a match while the flush register is pending or sent
     - see the flush register table
   * - squash against loads in flight and their results
     - loads of discarded entries are killed, a load that transfers at R0
       included. Their results can transfer at R0 and R1 only.
   * - squash against a store address or store data in flight
     - the check of a discarded store is killed, and its flush can transfer at
       R0 and R1 only. Data written into a discarded entry is never used.
   * - squash against dispatch
     - a group that transfers at R0 gets no response. Allocated groups are
       discarded or answered as described under Retire.
   * - squash with a pending flush
     - dropped when its load is discarded (a transfer at R0 or R1 is still
       possible), kept pending otherwise
   * - squash with a sent flush
     - the fence ends when the squash discards its load, and stays otherwise
   * - squash against retired stores and the drain
     - no effect, retired stores are never discarded
   * - squash against training
     - training goes on
   * - squash and retire in one transfer
     - both apply
   * - ``fwdN_ready`` low
     - results wait in the output register and skid buffer. ``ldN_ready``
       falls at six outstanding loads, gaps included. The LQ is updated as
       usual.
   * - ``flush_ready`` low
     - the flush waits, checks go on and older matches replace it.
       ``ret_load_limit`` stays at or before the flushed load.
   * - ``drain_ready`` low
     - the drain waits, retired stores collect and dispatch stops when the SQ
       has fewer than four free entries
   * - ``disp_resp_ready`` low
     - responses wait, ``disp_ready`` falls at six outstanding groups, gaps
       included
   * - ``axi_bready`` or ``axi_rready`` low
     - the response waits and the channel takes no new request
   * - predictor training
     - ``disp_ready`` is low while a training is pending or running. A
       group that has transferred is never refused.
   * - training request waiting
     - ``flush_valid`` stays low
   * - flush with ``train_disable`` set
     - no training, and no wait on ``disp_ready`` or ``flush_valid``
   * - ``train_disable`` set while a training is pending or running
     - the training completes with its usual waits
   * - queue full
     - ``disp_ready`` is low by its rule. Loads, store addresses, store data,
       retire and drain go on.
   * - CONTROL written during traffic
     - see Configuration registers
   * - counter cleared during traffic
     - events from the writing edge on are counted after the clear
   * - core reset or configuration reset in mid-traffic
     - see Resets

Latency and throughput
----------------------

Latencies are in edges from the request transfer to the first edge at which the
result can transfer, with every ready high and no contention.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - path
     - latency
     - bound
   * - ``ldN_`` to ``fwdN_``
     - 5
     - 5
   * - ``sta_`` to ``flush_``
     - 4
     - 5
   * - ``disp_`` to ``disp_resp_``
     - 5
     -
   * - ``ret_`` (stores) to ``drain_``
     - 4
     -
   * - AXI AW and W to B (``cfg_clk`` edges after the later of the two)
     - 2
     -
   * - AXI AR to R (``cfg_clk`` edges)
     - 1
     -

Every cycle the block sustains two load lookups, one store-address search, one
store-data write, one drain, one dispatch group, and a retire of two loads and
two stores.
