Ancona-LSQ
==========

Ancona-LSQ is the load-store queue of the server core. It sits behind two load
pipes and one store-address pipe, forwards store data to loads, checks every
resolving store address against the younger loads that have already executed,
drains retired stores to the L1 in program order and tells dispatch which loads
must wait for a store. The core keeps total store order. The block is built in
ASAP7 at 800 MHz with about 47,000 cells and 13 SRAM macros, and is placed and
routed flat as one hard block.

Design
------

The queue follows the model of a strongly ordered core with store-buffer
coloring, partial forwarding and a late store-address check. Each load records,
at dispatch, the store-queue tail as it stands at the load's slot (its color).
The stores older than the load are exactly those between the store-queue head
and that color. A load retires only when every older store has a resolved
address and a finished check, which is the load-buffer retire condition in the answer on store-buffer
coloring in "Can some of the load instructions be never globally visible due to
store load forwarding?". The same document, in the answer that works through
where load data comes from, describes a narrow store merged with cache bytes
into a wider load. The block forwards in that way, and the cache supplies the lanes that
no store covers. Stores leave the queue in program order only after they retire,
as the opening of "how are barriers/fences and acquire, release semantics
implemented microarchitecturally?" describes for store ordering. Fences are
handled by the core and have no port here.

The main operations are:

* Two load lookups per cycle. Each load searches the store queue for the
  youngest older store per byte lane. When every covered lane names one store
  and that store's data has arrived, those lanes are forwarded from the pipe's
  own copy of the store data. A load that needs bytes of two stores, or of a
  store without data, is sent back as a replay.
* One store-address check per cycle. The store address is written into the
  store queue and compared against every load-queue entry. The oldest younger
  load that took an overlapping byte from the cache or from an older store is
  flushed.
* One store-data write and one drain per cycle.
* One dispatch group of up to four memory operations per cycle, with a
  store-set lookup that returns, for each load, the store it must wait for.
  Each flush trains the predictor.
* Retire of up to two loads and two stores per cycle, and squash.

Configuration and event counters sit behind an AXI4-Lite port on the slower
``cfg_clk``.

Sizing
~~~~~~

The sizing parameter is ``LQ_DEPTH`` (legal 40 to 64, default 44). The store
queue stays at 48 entries because the store-data buffer is 48 entries deep.
Queue indices carry a wrap bit, so an LQ or SQ index is 7 bits wide.

Units
-----

The figures are plan estimates for ``LQ_DEPTH = 48``. The first synthesis
replaces them.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 10

   * - unit
     - contents
     - flops
     - cells
   * - ``lsq_store_queue``
     - 48 entries in flops: address valid, ``addr[39:3]``, mask, data valid,
       retired, check pending, predictor index, LQ boundary. Head, tail,
       retire and drain pointers.
     - 3,300
     - 7,500
   * - ``lsq_load_search`` (two)
     - per load pipe: 48 address comparators with byte overlap and age mask,
       youngest older store per lane, forward or replay decision
     - 400
     - 11,000
   * - ``lsq_load_queue``
     - ``LQ_DEPTH`` entries in flops: executed, ``addr[39:3]``, mask, color,
       forwarded lanes, forwarding store index, ROB tag, predictor index
     - 4,300
     - 10,500
   * - ``lsq_violation_check``
     - store-address search of the load queue, oldest-match select, flush
       register, ``ret_load_limit``
     - 200
     - 5,500
   * - ``lsq_store_data`` (three)
     - one store-data copy each: four 32x46 macros, write fan-out, bank mux
     - 300
     - 1,000
   * - ``lsq_forward_result`` (two)
     - byte merge, output register, five-entry skid buffer
     - 1,000
     - 2,000
   * - ``lsq_drain``
     - head store read, 45-bit 48:1 address and mask select, drain output
     - 250
     - 2,000
   * - ``lsq_store_set``
     - 256x64 predictor macro, 256 row valid flops, last-fetched-store table
       (128 sets), training
     - 1,500
     - 6,500
   * - ``lsq_dispatch``, ``lsq_retire``
     - allocation, response buffer, retire, squash and pointer recovery
     - 100
     - 800
   * - ``lsq_config``
     - AXI4-Lite slave and control register on ``cfg_clk``, five event
       counters on ``clk``
     - 500
     - 2,000
   * - total
     -
     - 11,850
     - 48,800

Each load-queue entry costs about 330 cells and 55 um\ :sup:`2` (flops, write
muxes and its violation comparator). Moving ``LQ_DEPTH`` to 40 saves about
2,700 cells, and 64 adds about 5,300. The estimate at 48 entries lies above
47,000, so the first synthesis may set ``LQ_DEPTH`` lower. The architects accept
any depth from 40 to 64.

SRAMs, clock gates and the cells of the two clock trees sit behind wrappers
(``lsq_sram_2p_32x46``, ``lsq_sram_1p_256x64``, ``lsq_clock_gate``). Every
reset is synchronous, because the ASAP7 scan flops have no asynchronous reset.

Pipelines
---------

Edges are rising ``clk`` edges. A stage named by an edge is the state held by
the flops after that edge. Latency is counted from the edge at which the request
transfers to the first edge at which its result can transfer, with every ready
high and no contention.

Load forward
~~~~~~~~~~~~

One load per pipe per cycle, five edges. The compare and the select take a
cycle each, which leaves a whole cycle for the 48 address comparators and puts
the latency at its bound.

.. list-table::
   :header-rows: 1
   :widths: 8 80

   * - edge
     - work
   * - E0
     - load transfers into the pipe's port register near the west edge
   * - E1
     - hit vector of the compare against every SQ entry (older than the
       load's color, address resolved, ``addr[39:3]`` equal, masks overlap).
       The LQ entry is marked executed with address and mask.
   * - E2
     - youngest hit and forward or replay decision registered
   * - E3
     - the pipe's store-data copy samples the read address. The LQ entry
       takes its forwarded lanes and forwarding store index, or is marked not
       executed on a replay.
   * - E4
     - macro data (240 ps with derate), bank mux and byte merge into the
       output register
   * - E5
     - first possible transfer on ``fwdN_``

``fwdN_ready`` drives the output register enable and the skid read pointer
directly. ``ldN_ready`` falls when six loads of the pipe are between transfer
and leaving the output register. A load killed by a squash stays in the order
as a gap for one cycle, which saves a compacting skid buffer of about 1,000
cells per port. The pipe itself never stalls.

Store-address check
~~~~~~~~~~~~~~~~~~~

One store address per cycle, four edges. The oldest-match select and the
flush register update take a cycle each, which keeps margin in both.

.. list-table::
   :header-rows: 1
   :widths: 8 80

   * - edge
     - work
   * - S0
     - address and mask written into the SQ entry straight from the pins, and
       into the port register. Loads compare against it from this edge.
   * - S1
     - match vector of the compare against every LQ entry as of S0 (executed,
       younger than the store, ``addr[39:3]`` equal, an overlapping byte not
       taken from this store or a younger one)
   * - S2
     - oldest match from the LQ head, with its ROB tag and predictor index
   * - S3
     - the flush register takes the match when it is empty or when the match
       is older than its load
   * - S4
     - first possible transfer on ``flush_``

The store-set unit sees the resolved store in the cycle after S0. Each flush
transfer writes a one-entry training register, which is marked full unless
CONTROL bit 2 is set, and ``flush_valid`` is held low while that register is
full.

Dispatch and predictor
~~~~~~~~~~~~~~~~~~~~~~

One group per cycle, five edges.

.. list-table::
   :header-rows: 1
   :widths: 8 80

   * - edge
     - work
   * - D0
     - group transfers into the dispatch port register
   * - D1
     - LQ and SQ entries allocated, store-set lookup accepted (the macro reads
       the row)
   * - D2
     - row entries selected, same-set compare within the group
   * - D3
     - wait decision from the group and the last-fetched-store table
   * - D4
     - result in the response output register
   * - D5
     - first possible transfer on ``disp_resp_``

The predictor holds 2,048 entries of 8 bits (valid and a 7-bit store-set ID),
eight to a row of the 256x64 macro. Rows that were never written read as
invalid through 256 row valid flops, so the macro needs no initialization.
Training is a read-modify-write of the load's row and the store's row. It holds
the macro for four cycles, and dispatch is held while it is pending or running.
A flush always empties the front end, so this cost is hidden.

CONTROL bit 2 (``train_disable``) turns training off while flushes go on, for
debug and for measurements without the training stalls. A flush that
transfers while it is set asks for no training, so the ID table and the set
counter keep their values and neither dispatch nor the flush port waits. A
training already asked for completes. The bit is 0 after a configuration
reset and is kept over a core reset. It is held on ``cfg_clk`` in
``lsq_config`` and registered once on ``clk`` in ``lsq_violation_check``,
beside the training register, where it gates the training request and nothing
else.

Store data, retire and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Store data transfers at W0 into the north port register. At W0+1 the six
macros of the entry's bank are written (two in each copy) and the entry's data
valid flag is set. The register sits at the north centre and reaches all three
copies within a full cycle.

Retire transfers at R0 into the east port register. At R1 the LQ head and the
SQ retire pointer advance, and a squash moves the tails back and kills every
operation of a discarded entry. The drain reads the oldest retired store from
its own copy. Its first transfer is at R4, and the SQ head advances at each
drain handshake.

Memories and the rebank
-----------------------

The current memory release withdraws the two-port 64x64 macro
(``fakeregfile_64x64``) that the store-data buffer was planned on. The release
set-up script removes it from the LEF, Liberty, GDS and Verilog lists of the
platform copy that the flow uses, so synthesis, layout and sign-off cannot
instance it. Each store-data copy now sits on 32-word by 46-bit two-port macros,
two deep and two wide.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 44

   * - use
     - macro
     - count
     - arrangement
   * - store-data copy for load pipe 0, load pipe 1 and the drain
     - ``fakeregfile_32x46`` (1R1W, 6.080 x 16.800 um)
     - 3 x 4
     - entry positions 0 to 31 in the lower bank and 32 to 47 in the upper,
       addressed by position bits 4 to 0. Lanes 0 to 3 with their four byte
       valids in the left macro, lanes 4 to 7 in the right (36 of 46 bits
       used).
   * - store-set table, 2,048 x 8 bits
     - ``fakeram_256x64`` (single port, 16.720 x 42.000 um)
     - 1
     - one row holds eight entries

A write enables only the bank that holds the entry (position bit 5), which is
six macros in all. A read enables the bank that holds the entry, and position
bit 5 travels with the read to drive the bank mux. Writing all twelve would also overwrite the word of the
other bank that shares the low address bits (entry 5 and entry 37). Each copy
holds 48 x 72 = 3,456 bits in 5,888 bits of macro, and the upper bank uses only
words 0 to 15.

Both macro types have a single typical Liberty view. Sign-off applies a 10%
derate to them, which takes the read clock-to-output from 218 ps to 240 ps and
the address setup from 50 ps to 55 ps. Every figure that rests on them is an
estimate. The shipped Verilog models OR a write into the old word, so the
testbench uses its own models of both macros.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - period
     - use
   * - ``clk``
     - 1.25 ns
     - every unit except the AXI4-Lite slave and the control register
   * - ``cfg_clk``
     - 2.5 ns
     - AXI4-Lite slave and control register

``cfg_clk`` is divided from the core clock outside the block and enters on its
own pin. Its rising edges follow the ``clk`` rising edges by 0 to 50 ps at the
pins. The SDC carries the middle of this window as a 25 ps source latency on
``cfg_clk`` and its half width as 25 ps of extra uncertainty on the paths
between the two clocks. A window of source latency would also lie between a
``cfg_clk`` port and its own registers, where the divider's delay is common to
both ends. Paths between the two clocks are timed as synchronous and no
synchronizer is needed. The clock-to-configuration paths are the hold risk,
because a ``cfg_clk`` edge can come 50 ps after the ``clk`` edge that launched
the data. Each such path needs at least 50 ps plus the hold uncertainty and the
register's hold time at the fast corner, and the flow repairs hold against
this. The clock tree stage makes the mean register arrivals of the two clocks
equal with the 25 ps included, and the ECO stage restores that on the extracted
wires.

The counters run on ``clk``, so no one-cycle event is lost, and the AXI side
reads them straight from their flops. That is safe because every ``cfg_clk``
edge coincides with a ``clk`` edge. ``forward_enable`` and ``predictor_enable``
come from ``cfg_clk`` flops and are read by ``clk`` logic as ordinary
synchronous signals. ``train_disable`` passes through one ``clk`` register
before it gates the training request, which moves its application point one
``clk`` edge later, inside the rule of the interface document.

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
synchronous to their own clocks. Each is registered once, and the registered
copy resets its domain from the next edge. The ready flops and the output
valid flops take the pin, so no port accepts a transfer while the logic
behind it is in reset. The ``clk`` ones also take the registered copy, so
that at the edge that ends a reset of one cycle they load from the emptied
state and not from the state that the reset discards. A reset of one domain
leaves the other running.

Modes, scan and clock gating
----------------------------

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns and every port has a 5 ns external delay. ``func`` holds ``scan_en`` at 0
by case analysis. ``shift`` leaves it free, so its tree to every scan flop and
to every clock gate's test enable is timed there, and the flow repairs hold
with ``scan_en`` free.

The design is full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops
and are balanced within 1%. Chain 15 holds the ``cfg_clk`` flops, so no chain
mixes clocks. With the planned 11,850 flops and about 100 of them on
``cfg_clk``, chains 0 to 14 hold about 784 flops each, which allows a spread of
7 flops, and one shift load takes about 7.8 us at 100 MHz. Flops are swapped for
scan flops after the floorplan and stitched by location after global placement.
``scan_out`` is tied low in the RTL and is driven by the chains after
stitching. Once the clock tree is built, each chain keeps its flops and is
stitched again along the tree, latest subtree first. Below each net that drives
leaf buffers the next flop is the nearest of those clocked within 3 ps at FF of
the latest one left. A scan hop's capture flop is then clocked at most 3 ps
after its launch flop, except where the chain passes from one subtree to
another. A hop between two flops on one clock leaf keeps at least 13.5 ps of
hold at FF without padding (run 10), above the 8 ps margin.

Clock gates (``ICGx1``) sit on each group of LQ and SQ entry registers, on
the registers of idle pipe stages and in the memory wrappers. Each 32x46 macro
has a read gate on ``rclk`` and a write gate on ``wclk``, and the 256x64 macro
has one gate on ``clk``. A memory gate takes the same enable as the macro's own
enable pin, so it opens exactly at the edges that access the macro. ``scan_en``
is the test enable of every gate, so every flop shifts and every macro is
clocked in ``shift`` mode.

The memory gates are taken off the clock while the tree is built and hung
on it afterwards beside their macros' clock pins, two levels above the leaf
buffer nearest the pins. A macro clock pin loads its net like about fifty
registers, so each memory gate is placed as the library's x5 gate and drives
its pin directly. The macros are
then clocked 17 to 43 ps at SS (23 to 40 ps at FF) ahead of the registers'
mean arrival (run 12), the gates' clock slew is 50 to 100 ps at SS, and 19
hold buffers mend the memory inputs, where run 08 needed 5 with its clock
buffers at the pins and no gates.

A gate is clocked about 75 ps at SS before its macro, so its enable must be
ready that much earlier than the macro's enable pin. The enables are the ones
that the macros already took. The pipe copies' read enable comes from the decision register and the squash
compare and the drain copy's from ``drain_ready``, and none of them lies on the
forwarding chain. They keep at least 191 ps of setup at SS, the least on the
drain copy's read gates (run 12).

Clock gates
~~~~~~~~~~~

A gate opens at an edge when its enable is high in the cycle before that edge,
and its registers then take a new value at that edge. In ``func`` mode every
gate opens at exactly the edges given below and at no other, so a register
group is clocked only when a named event gives it a new value. A gate that
opens at any other edge is a fault, even when no port shows it.

Edges are named as under Pipelines. A load, store address or group opens the
gate of each stage of its pipe as it passes, also after a squash has killed
it, because it travels on as a gap. The load queue entry
gates open only for a live load. A squash discards a load at its R1 edge when
the load's LQ index is at or after ``ret_squash_lq_index``. A core reset
empties every pipe at R+1 (R and X as the interface defines them under
Resets), so nothing that transferred at or before R opens a gate after R+1.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - gate
     - registers
     - opens at
   * - SQ entry k, allocation
     - predictor index, LQ tail at the store
     - D1 of a group that allocates a store to entry k
   * - SQ entry k, address
     - ``addr[39:3]``, mask
     - S0 of a store address whose ``sta_sq_index`` has position k
   * - LQ entry k, allocation
     - ROB tag, predictor index, color
     - D1 of a group that allocates a load to entry k
   * - LQ entry k, execute
     - ``addr[39:3]``, mask
     - E1 of a load whose LQ index has position k, unless a squash discards
       it at that edge
   * - LQ entry k, forward
     - forwarded lanes, forwarding store
     - E3 of a load whose LQ index has position k, unless a squash discards
       it at E1, E2 or E3
   * - store-data port register
     - entry, data, lanes
     - W0
   * - SQ head mask
     - live entries at the head side
     - each drain handshake, and every edge from R+1 to X
   * - load port register, per pipe
     - LQ index, address, mask
     - E0
   * - compare stage
     - hit vectors, covered lanes
     - E1 of every load of the pipe
   * - decision stage
     - forward or replay, lanes, store
     - E2 of every load of the pipe
   * - result stage
     - LQ index, lanes, replay
     - E3 of every load of the pipe
   * - result skid buffer
     - five entries
     - one entry at E4 of every load of the pipe
   * - result output register
     - the ``fwdN_`` fields
     - each edge at which a result or gap enters it, and every edge from
       R+1 to X
   * - store-address port register
     - SQ index, address, mask
     - S0
   * - check stage
     - match vector
     - S1 of every store address
   * - select stage
     - oldest match
     - S2 of every store address
   * - flush register
     - load, ROB tag, predictor indices, store
     - S3 of a check whose match it takes, and every edge from R+1 to X
   * - training register
     - predictor indices
     - each flush transfer
   * - dispatch port register
     - slots, row, columns, ROB tags
     - D0
   * - lookup stages 1 to 3
     - group tag, slot indices
     - D1, D2 and D3 of every group
   * - response skid buffer and output register
     - one entry, and the ``disp_resp_`` fields
     - as for the results, with D4 and ``disp_resp_``
   * - drain output register
     - the ``drain_`` fields
     - each edge at which a retired store enters it
   * - store-data read, load pipe N copy, one per bank
     - ``rclk`` of the bank's two macros in the pipe's copy
     - E3 of a load of pipe N whose decision at E2 forwards from an SQ entry
       in the bank, unless a squash discards the load at E1, E2 or E3
   * - store-data read, drain copy, one per bank
     - ``rclk`` of the bank's two macros in the drain's copy
     - each drain read of a store whose SQ position is in the bank
   * - store-data write, one per bank of each copy
     - ``wclk`` of the bank's two macros
     - W0+1 of store data whose ``std_sq_index`` position is in the bank, in
       all three copies
   * - predictor RAM
     - ``clk`` of the 256x64 macro
     - D1 of every group that allocates, and T+1 to T+4 of every training

A result or gap enters the output register at an edge at which the register is
empty or its content leaves (``fwdN_valid`` low or ``fwdN_ready`` high) and a
result waits in the skid buffer or arrives at E4. Every arrival writes one skid
entry, also when it goes straight on into the output register.

A retired store enters the drain output register at an edge at which the
register is empty or ``drain_ready`` is high and the read stage holds the
store, so ``drain_valid`` is high after that edge. A store read just before a
core reset can still be clocked in at R or R+1 and is then lost.

The lower bank of a store-data copy holds SQ positions 0 to 31 and the upper
bank positions 32 to 47, so position bit 5 selects the bank. A bank's two
macros always open together. A load that replays or takes no store bytes
opens no read gate.

The drain reads each retired store once, in program order, from the edge after
the R1 that retires it. It reads at every edge at which a retired store is
still unread and the read stage is empty or its store enters the drain output
register at that edge. The read stage then holds the store until it enters the
register.

A group allocates at D1 unless that edge is the R1 of a squash, and its lookup
reads one predictor row at that edge. A training starts at the edge T at which
the predictor takes the training register, and its four accesses are at T+1
to T+4 (load row read, store row read, store row write, load row write). A
training starts only while the training register is full, the dispatch port
register is empty and ``disp_ready`` is low, so no lookup meets it. A new
training can start at T+4 of the last one.

Threshold voltages
------------------

Flops, the clock trees and most logic use LVT cells. SLVT cells go only on the
paths that need them, at most 32% of all cells. The share is counted on the
synthesized netlist and again after the last timing repair.

Floorplan
---------

The outline is a rectangle of 1.6:1, the long side east to west, sized for 46%
starting utilization. Utilization counts the standard cells after synthesis,
scan flops included, plus the macros, over the core area. The outline is fixed
at RTL freeze from the measured synthesis area.

The macro area is 12 x 6.080 x 16.800 = 1,225.7 um\ :sup:`2` for the store-data
copies plus 16.720 x 42.000 = 702.2 um\ :sup:`2` for the predictor, 1,928.0
um\ :sup:`2` in all. The core area is A = (cell area + 1,928.0) / 0.46, and the
core is sqrt(1.6 A) wide and sqrt(A / 1.6) high. With the plan estimates of cell
area:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 24 18

   * - ``LQ_DEPTH``
     - cells (um\ :sup:`2`)
     - core area (um\ :sup:`2`)
     - core (um)
     - macro share
   * - 40
     - 7,160
     - 19,756
     - 177.8 x 111.1
     - 9.8%
   * - 48
     - 7,600
     - 20,713
     - 182.0 x 113.8
     - 9.3%
   * - 64
     - 8,480
     - 22,626
     - 190.3 x 118.9
     - 8.5%

These are plan figures. The first synthesis gives the cell area, and the
outline that freezes with the RTL is derived from it by the same formula,
rounded up to the 0.054 um site and the 0.270 um row.

The RTL was frozen at ``LQ_DEPTH`` 44, the depth nearest 47,000 cells (47,354
cells and 8,888.9 um\ :sup:`2` with the macros in synthesis). The standard
cells with scan-flop area take 8,047.1 um\ :sup:`2`, so the frozen core is
3474 sites by 428 rows, 187.596 x 115.560 um (21,678.6 um\ :sup:`2`, 46.0%),
inside a die of 191.916 x 119.880 um (1.601:1) with a 2.16 um margin.

::

                      north: sta_, std_, disp_, disp_resp_
       +------------------------------------------------------------+
       | [pipe 0 copy]  search 0      store queue      [predictor]  |
     w |  2 x 2 macros  ld0/fwd0 regs                  LFST         | e
     e |                search 1      load queue       violation    | a
     s | [pipe 1 copy]  ld1/fwd1 regs                  check, flush | s
     t |                                              [drain copy]  | t
       |                  config, AXI        retire, drain regs     |
       +------------------------------------------------------------+
                  south: axi_, scan_, clk, cfg_clk, resets

* Each store-data copy is a 2 x 2 cluster. The left column is mirrored
  (``MY``) and the right is not (``R0``), so the signal pins of all four macros
  face a central channel that holds the copy's write buffers and bank mux.
  Macros keep ``R0`` or ``MY`` only, because their pins are on M4. The channel
  is about 5 um wide (plan figure), which makes a cluster about 17.2 x 33.6 um.
* The two load-pipe copies are placed at the west edge, one above the other,
  so that their data reaches the forward output registers over a short wire.
  Together they take 67.2 um of the 114 um edge.
* The drain copy is placed at the east edge near the drain pins.
* The predictor macro is placed at the north edge near the dispatch pins.
* The store-data port register sits at the north centre and feeds all three
  copies within one cycle.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 56 12 20

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - ``ld0_``, ``ld1_``, ``fwd0_``, ``fwd1_``
     - 278
     - M4, M6
   * - north
     - ``sta_``, ``std_``, ``disp_``, ``disp_resp_``
     - 262
     - M5, M7
   * - east
     - ``ret_``, ``flush_``, ``drain_``
     - 156
     - M4, M6
   * - south
     - ``axi_``, ``scan_``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - 143
     - M5, M7

There are 839 signal pins. Each edge takes its pins grouped by interface,
spread evenly between 6 um keep-outs at the corners, and the layers alternate
from pin to pin. The pitch is 0.388 um on the west edge, 0.687 um on the north,
0.692 um on the east and 1.258 um on the south. The supply pins are on M9.

Spare cells
~~~~~~~~~~~

The base layers carry islands of spare cells, so that a functional change
can go in on metal only, as release 1.2's did. Every point of the standard-cell rows
must lie within 20 um of an island, and the spares take about 1% of the cells.

The islands stand on a grid of 7 columns by 5 rows over the core. Each grid
cell is 187.596 / 7 = 26.80 um by 115.560 / 5 = 23.11 um, so no point of the
core is more than half its diagonal, 17.7 um, from a grid point. An island
whose grid point falls on a macro or its halo is moved to the nearest point of
the rows, which costs part of the remaining 2.3 um. The rows' farthest point
from an island is 18.8 um, at the south edge just east of the pipe 1 copy,
whose column has its island in the copy's channel (run 14).

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - kind
     - cell
     - count
     - connections in the base
   * - ``flop``
     - ``SDFHx1``
     - 2
     - ``clk`` tree, D tied, in chains 0 to 14
   * - ``cfgflop``
     - ``SDFHx1``
     - 2
     - ``cfg_clk`` tree, D tied, in chain 15; islands next to the
       configuration unit only
   * - ``tie``
     - ``TIELOx1``
     - 1
     - drives every tied input of the island
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs tied, output open
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2``
     - 2 each
     - inputs tied, output open
   * - ``aoi``, ``oai``, ``xor``
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - inputs tied, output open
   * - ``mux``
     - ``AO22x1``
     - 1
     - inputs tied, output open

The kit has no two-input multiplexer, so a multiplexer is made from the
``AO22x1`` with one of the island's inverters on its select pair. The cells
are LVT and of the x1 class, because the router reaches their pins more
easily than those of the smaller sizes. An island that is the nearest island
of any ``cfg_clk`` register also carries the two ``cfgflop`` cells, so that
a new configuration register has a spare flop on its own clock close by.

Cells are named ``spare_ROW_COLUMN_KINDn``, with row 0 at the south, column 0
at the west and n from 0, and the island is ``spare_ROW_COLUMN``. The islands
are placed after the first global placement and fixed, and the later
placement, legalization and repair leave them where they are. Gates and tie
cells are dont_touch from the start, so repair can neither resize nor remove
them. The flops are marked in the final stage, because the database refuses
any change to the pins of a dont_touch cell, and until then the stitching,
the tree builder, the scan order and repair connect them. Every spare of the
base's final database is therefore fixed and dont_touch, and the metal-only
ECO lifts the mark on the spares that it takes and sets it again after the
edit. The spare flops are stitched with the others by location, which keeps
chains 0 to 14 within one flop of each other.

The spare check (``make check-spares``) lists the islands and fails on any
island that breaks these rules, or on a point of the rows beyond 20 um. DEF
carries no dont_touch mark, so the check also reads a list of every spare's
master, placement status and mark, written from the base's final database,
and fails on a spare that is not fixed (FIRM or LOCKED) or not dont_touch.
After an ECO it takes the list of spares used, which count as used and are no
longer held to the tie rules.

The release database is held to the base database and to the patch by its
own check (``make check-spares-release``). Every spare of both databases is
listed with its master, placement, mark, location, orientation and the net
of each pin, and each output with the pins that it drives. The nets that
the patch gives the nine spares it takes are written from the ECO script,
and the spares themselves come from the edit's patch table. All 531 spares
must stay fixed, dont_touch and in place. Each pin of a used spare must be
on its patch net, and each output must drive exactly the pins that the patch
connects. The 522 unused spares must be connected pin by pin as in the base,
with gate inputs and flop D on the island's tie net, gate outputs open and
each flop's QN driving only the next element of its scan chain. Its bad
input (``make check-spares-release-bad``) is a copy of the release database
in which an unused NAND2 drives a signal net and an input of a used OAI22 is
back on its tie, and the check must refuse both. Both checks read the routed
databases, so they run among the own checks of ``make signoff`` and not in
CI.

Power grid and IR drop
----------------------

* M1 rails along the standard-cell rows.
* M5 and M6 straps over the whole core. M5 crosses every macro, at least two
  straps of each net per macro, and connects to the macros' M4 supply stripes.
* M8 and M9 straps, with the block's supply pins on M9.
* Signals route on M1 to M7 only. M8 and M9 carry power.

The static IR drop must stay within 3% of the supply on each rail, which is
21 mV at the nominal 0.7 V. The block is one level, so the whole budget is its
own. The macro load is 1.2 mW per 32x46 macro and 2.5 mW for the 256x64 macro,
16.9 mW in all, or 24.1 mA at 0.7 V. One store-data cluster draws 6.9 mA and
the predictor 3.6 mA, and these are the local peaks that the M5 straps over the
macros must carry. The logic's power is taken from the activity of the
workload run at sign-off. The drop is a plan target until the sign-off IR check
reports it.

Timing budgets
--------------

This section gives the 800 MHz level's budgets and margins; those of the
900 MHz grade are in the section 900 MHz grade. The clock is 1.25 ns with
40 ps setup uncertainty and 5% OCV. Hold is checked
at the slow and fast corners with 8 ps uncertainty. External delays are taken
against the mean clock arrival at the registers, with a driver of
``BUFx2_ASAP7_75t_R`` and a load of 5 fF on every port.

The time left inside the block for a port path is the period, minus the
external delay, minus the setup uncertainty, minus 30 ps for the port
register's clock offset from the mean and its clock derate, minus the register
itself (about 30 ps setup on an input, 70 ps clock-to-output on an output, SS
LVT scan flop). The 5% derate on the rest divides it by 1.05. Every input is
captured in a port register before it fans out, except the ready of each output
port and the ``sta_`` fields.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 14 22

   * - interface
     - external
     - period less external
     - input path
     - output path
     - heaviest path
   * - ``ld*``, ``fwd*``
     - 810 ps
     - 440 ps
     - 324 ps
     - 286 ps
     - ``fwdN_ready`` to about 84 enables, 270 ps
   * - ``sta*``, ``std*``
     - 560 ps
     - 690 ps
     - 562 ps
     - 524 ps
     - ``sta_`` into the SQ entry, 385 ps
   * - ``drain*``
     - 560 ps
     - 690 ps
     - 562 ps
     - 524 ps
     - ``drain_ready`` to about 110 enables
   * - ``ret*``, ``flush*``
     - 680 ps
     - 570 ps
     - 448 ps
     - 410 ps
     - ``flush_ready`` to the flush register
   * - ``disp*``
     - 625 ps
     - 625 ps
     - 500 ps
     - 462 ps
     - ``disp_valid`` into the ``disp_ready`` flop
   * - ``axi*`` (``cfg_clk``)
     - 1,250 ps
     - 1,250 ps
     - 1,095 ps
     - 1,057 ps
     - ready to the write and read holding registers
   * - others (``rst_n``, ``cfg_rst_n``, ``scan_en``)
     - 625 ps
     - 625 ps
     - 500 ps
     - 462 ps
     - ``rst_n`` to every ready and output valid flop

The forward ports are the tightest. The ready path has about 54 ps left at the
slow corner, and the forward outputs leave no room for logic between the output
register and the pin. Inside the block the tightest stage is E3 to E4 (macro
read, bank mux, byte merge), which has 1,250 - 40 - 240 - 30 = 940 ps, or
895 ps after derate.

The inputs have a minimum external delay of 0. At FF an input then changes on
the reference register's early clock and is sampled on the port register's
late clock. The 5% derates on about 160 ps of clock latency put these two
about 24 ps apart for a register at the mean, because no common-path credit
applies between a reference pin and another register. Every input path must
be longer than that gap, plus the port register's own offset from the mean,
the 8 ps hold uncertainty and the register's hold time (about 6 ps). The flow
repairs this at the fast corner.

The flow repairs hold to 8 ps beyond each check. The margin covers the gap
between the flow's extraction and the sign-off command's, which was 5.3 ps at
the worst end of run 07 and 3.5 ps at the widest end of run 08, with 99% of
the ends within 30 ps of their limit under 2.5 ps apart. It is not meant to
cover anything else, so the sign-off hold slack sits a few picoseconds above
zero.

At least 60 ps of setup at SS is kept at sign-off, about 5% of the period, and
hold repair may not spend it. A hold buffer that would take the worst setup
slack below 60 ps is not placed, and the repair goes on to the next pin of the
path. The delay that a short branch needs then lands on the branch's own pins,
not on a net that it shares with a long path. The floor is the target itself.
The flow's extracted setup slack has been at most 0.9 ps above the sign-off
command's (runs 03, 08 and 10), and on estimated wires the repair keeps more
than its floor (the flow ended 6.9 ps above it in run 11).

The AXI4-Lite port has 1.25 ns of its 2.5 ns period, and ``cfg_clk`` arrives 0
to 50 ps after ``clk``. ``clk`` to ``cfg_clk`` paths get a full ``clk`` period
(the timer takes the ``cfg_clk`` edge that follows the launching ``clk`` edge
by 1.25 ns), and ``cfg_clk`` to ``clk`` paths lose up to 50 ps of it.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 16 16

   * - path
     - planned
     - bound
   * - load issue to forward result
     - 5 edges
     - 5 edges
   * - store address to flush
     - 4 edges
     - 5 edges
   * - dispatch to dispatch response
     - 5 edges
     -
   * - retire to drain
     - 4 edges
     -

The block sustains two load lookups, one store-address search, one store-data
write and one drain every cycle. The forward latency sits at its bound, so any
stage added to the forward path later must come out of another stage.

Metal-only ECO
--------------

From release 1.2 on, a functional change after release goes in on the metals
alone, on spare cells that the base layers carry. The base layers are built
once, from the release 1.1 RTL, which is ``rtl/`` with the release 1.2 patch
(``eco/train_disable.patch``) taken back out. Their spare islands are set
out under Spare cells: a 7 by 5 grid, every row point within 20 um of an
island, two ``clk`` scan flops and twelve gates in each island, ``cfg_clk``
scan flops on chain 15 beside the configuration unit, and about 1% of the
cells. The spare flops are in the chains, so chains 0 to 14 stay within one
flop of each other. The base is signed off on its own, in a configuration
of its own name with the block's limits and the release 1.1 bars.

The ECO stage (``make metal-eco``) starts from the base's final database and
runs in four steps:

#. The edit (``eco/train_disable.tcl``) maps the patch onto the nearest
   spares of the right kind by reconnecting pins. It adds, removes, moves
   and resizes no cell. It taps only nets whose wires in the base lie on M5
   and below, and stops on any other.
#. The touched nets lose their wires and are routed again on M2 to M5, in a
   session where every other net is held as fixed wiring.
#. Only the touched nets' routes are spliced into the edited layout, and
   only if they lie on M1 to M5 and the vias between them.
#. The final stage extracts and writes the views, and the GDS is streamed
   as for the base. The fill cells are those of the base.

The ECO's masks are therefore M1 to M5 and V0 to V4 at most. M6 to M9 and V5
to V9 stay as the base has them, and the sign-off's ``[frozen]`` table holds
the release layout to that: its start is the base's final DEF, it keeps the
base layers, ports, pins, pin order, outline and clock tree, and it lists M6
to M9 and V5 to V9. The reference of the equivalence and RTL checks is the
synthesis of the new RTL, so the patched layout is proved against the
release 1.2 RTL.

Timing repair in an ECO uses spare cells too: an island's buffers serve as
delay, and its inverters as drivers. The CONTROL bit 2 patch needed none
(run 15). A tap whose net runs above M5 is mapped again at another point of
the same logic, at the cost of more spare gates: the bit's patch taps the
output of the base's training gate rather than the flush transfer, whose
nets run on M6 and M7.

Reset release patch
-------------------

Release 1.5 mends the end of a one-cycle core reset and the AXI B and R
valids in a configuration reset (interface document, Resets). The RTL change
puts a gate in front of the D pin of ten registers: the three result
buffers' output valids, ``drain_valid`` and ``flush_valid`` take ``~rst``,
the two load pipes' ready and ``disp_ready`` take ``rst & rst_n`` beside
their own term, and ``axi_bvalid`` and ``axi_rvalid`` take ``cfg_rst_n``.
Each of these registers already takes ``rst_n`` or the room of its queue,
so every gate sits on a path that ends at a port register.

We tried the change three ways on the 800 MHz level (run 27):

* On the spare cells, by the metal-only ECO above. The nearest spare AO22
  of each register lay 8 to 42 um away, and the load pipes' ready paths,
  which start at the ``fwd`` and ``ld`` inputs, lost up to 132 ps at SS
  (``search0.ld_ready`` at -18.3 ps).
* Laid out afresh from the new RTL, with the base's settings and then with
  the derivative's. Timed one corner at a time, as the sign-off times it,
  setup came out at +8.1 ps at SS on the same ready paths, behind hold
  buffers (the flow read +41.9 ps). The tree stage found 2,022 hold ends
  against the base's 635 and placed 1,332 hold buffers, with the latest
  registers clocked 48 ps later than in the base. The grade, laid out
  afresh the same way, missed setup by 7.5 ps.
* As a placement patch on the release layout, which is what the release
  uses.

The patch (``flow/patch.tcl``, the gates listed in ``eco/reset_release.tcl``)
starts from a level's signed-off layout of release 1.4: for the 800 MHz
level the release 1.2 layout, for the grade and the derivative their own
layouts, which are built from the release 1.2 RTL (``rtl/`` with
``eco/reset_release.patch`` taken back out) as in release 1.4. Each gate is
put at its register, and the legalizer moves it to the nearest free site
with every other cell locked. Each reset input comes from the net of the
right polarity, in the tree of the registered core reset or of the reset
pin, whose driver lies nearest to the gate. Only the nets whose pins
changed are routed again. The level's own ECO stage then repairs where its
setup goal or hold margin fails, and changes nothing otherwise.

On the 800 MHz level the gates land within 0.6 um of their registers and
31 nets are routed again, so every other cell, the clock tree, the pins and
the macros stay as release 1.2 has them, and the sign-off's ``[frozen]``
table holds the layout to that: its start is the release 1.2 final DEF, and
it keeps ports, pins, pin order, outline, placement and clock tree. The
abstract is release 1.2's, since the patch changes no pin, outline or layer
use. The grade and the derivative are held to their boundaries as before.

900 MHz grade
-------------

The block is also closed at a faster speed grade, so that the core can be
binned at 900 MHz as well as 800 MHz. The grade is level
``ancona_lsq_g900``: the release 1.2 RTL (with CONTROL bit 2 in the RTL, not
by ECO), its bench, cases and latency and throughput goals, laid out afresh
from RTL in its own build folder (``make g900``, build/g900). In release
1.5 the reset release patch goes onto that layout (build/g900/release). The
800 MHz level ``ancona_lsq`` and its base stay as they are, and ``make all``
still rebuilds them.

To the parent the grade is the same block: the same outline (191.916 x
119.880 um), pins, pin order, pin layers and shapes, 13 macros, power grid
and M8 and M9 obstructions, so that its LEF is interchangeable with release
1.2's (``make check-lef-boundary``, under the grade's own checks). Only the
timing views differ. The structure of the release stays: 16 scan chains (0
to 14 on ``clk`` within one flop, 15 on ``cfg_clk``), the clock gates with
the memory clock gates, one balanced tree per clock, the power grid, and the
35 spare islands at about 1% with every row point within 20 um.

Clocks: ``clk`` 1.111 ns and ``cfg_clk`` 2.222 ns (divided by two outside
the block, edges aligned, the same 0 to 50 ps window), scan shift at 10 ns.
Uncertainty (40 ps setup, 8 ps hold), 5% OCV, the corners and the modes are
the release's. Every port budget keeps its share of the period, rounded up
to the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - ports
     - share
     - 800 MHz
     - 900 MHz
     - period less external
   * - ``ld*``, ``fwd*``
     - 65%
     - 810 ps
     - 723 ps
     - 388 ps
   * - ``sta*``, ``std*``, ``drain*``
     - 44.8%
     - 560 ps
     - 498 ps
     - 613 ps
   * - ``ret*``, ``flush*``
     - 54.4%
     - 680 ps
     - 605 ps
     - 506 ps
   * - ``disp*`` and the rest of ``clk``
     - 50%
     - 625 ps
     - 556 ps
     - 555 ps
   * - ``axi*`` (``cfg_clk``)
     - 50% of ``cfg_clk``
     - 1,250 ps
     - 1,111 ps
     - 1,111 ps

The share of the load and forward ports is the 65% that the requirements
state, though 810 ps is 64.8% of 1.25 ns; 65% gives 723 ps where 64.8%
gives 720, which is 3 ps stricter on the block. ``cfg_rst_n`` and
``scan_in[15]``, on ``cfg_clk``, keep the 50% of ``clk`` that the rest take,
as at 800 MHz.

Both levels read one set of constraints. ``constraints/ancona_lsq_func.sdc``
holds a table of each level's periods and budgets, and the variable
``LSQ_LEVEL`` names the level for synthesis, layout, views and sign-off. The
shift constraints are the same at both levels. The 800 MHz constraints as
read are those of release 1.2.

The macros' power figures are stated for 800 MHz. At the same accesses per
cycle they grow with the clock, so the grade's limits scale them by 9/8,
rounded up: 1.35 mW for each 32x46 macro and 2.82 mW for the 256x64 macro.
Power (at most 65 mW in the workload window at TT) and static IR drop (at
most 3% per rail) are judged on them.

Each level carries its own goals. The +60 ps setup goal of release 1.1
belongs to the 800 MHz level (its configuration and its base's include it);
the grade's goal is setup at SS of at least 0 in ``func``. The flow's hold
repair keeps the setup goal of the level that it builds: 60 ps at 800 MHz
and 0 in the grade, since a 60 ps floor would skip every end that the grade
closes between 0 and 60 ps. The grade repairs hold to 10 ps, from the gap
between the flow's and the sign-off's hold at SS: the base read its worst
hold end at SS (``scan_in[6]``) 7.7 ps better in the flow than the sign-off
did, which the 800 MHz level's 8 ps margin barely covered. The grade's first
layout showed that most of such a gap comes from the constraints, not the
extraction: each port budget's reference register is picked when the
constraints are read, and the flow read them before any parasitics while
the sign-off reads them on its extraction. The grade's flow reads them
again once estimated or extracted parasitics are in place (review row G6),
and the extractions alone then differ by at most 4.3 ps at FF.
Hold must reach at least 0 at SS and FF in both modes, with at most 1,500
hold buffers, and SLVT at most 32% of the cells on the final netlist.

The grade's closure draws, in this order, on the means that leave the RTL
alone: synthesis at the grade's clock, SLVT on the paths that need it (the
release used 0.47% of the 32% allowed), sizing and buffering, register and
macro placement inside the fixed outline, and useful skew inside the block
where the port registers keep the sign-off's clock limits. A path that
these can't close is reported with its stages as an RTL proposal, and not
built.

The grade's hand-off views (Liberty at SS and FF at 1.111 ns, the SDC of
both modes, LEF, netlist, SPEF, GDS) are built by ``make g900`` into
build/g900/handoff and committed in ``views/g900``, a folder of their own,
so that neither level's view comparison matches the other's views.

Compact derivative
------------------

The die carries 96 of these queues, so a later die takes a compact
derivative of the 800 MHz block: the same function, clocks, port budgets,
macros and boundary signals in 80% of the release's die area. The
derivative is level ``ancona_lsq_compact``. It is the release 1.2 RTL,
bench and cases, laid out afresh from RTL in its own build folder
(``make compact``, build/compact). Its synthesis reads the same RTL and
constraint values as the 800 MHz level's and gives the same netlist. In
release 1.5 the reset release patch goes onto that layout
(build/compact/release). The 800 MHz level and the grade stay as they are.

Outline
~~~~~~~

The outline keeps 1.6:1 and the release's 2.16 um margin. The largest core
of whole sites and rows inside 18,405 um\ :sup:`2` at that ratio is 3,096
sites by 381 rows:

============================== ===================== =====================
figure                         release 1.2           derivative
============================== ===================== =====================
core (sites x rows)            3,474 x 428           3,096 x 381
core (um)                      187.596 x 115.560     167.184 x 102.870
die (um)                       191.916 x 119.880     171.504 x 107.190
die area (um\ :sup:`2`)        23,006.9              18,383.5 (79.9%)
aspect ratio                   1.601                 1.600
utilization at the floorplan   46.0%                 58.1%
============================== ===================== =====================

Utilization counts the cells after synthesis at their scan-flop area
(8,056.2 um\ :sup:`2`) plus the 13 macros (1,928.0 um\ :sup:`2`) over the
17,198.2 um\ :sup:`2` core. For 96 queues the derivative saves 96 x 4,623.4
um\ :sup:`2`, or 0.444 mm\ :sup:`2` of the die (2.209 against 1.765
mm\ :sup:`2`).

The macros and their halos take about 3,080 um\ :sup:`2` of the core, so
the rows hold 14,110.4 um\ :sup:`2` with 96.7 um\ :sup:`2` of taps in them.
The cells that global placement moves fill 57.5% of that, against 43.5% in
the release, whose fixed placement density of 0.60 would leave only 2.5
points. The derivative therefore derives its density from its own rows:
the fill plus 8 points of headroom, rounded up to the hundredth, which gives
0.66. Padding around the search fabric's cells costs about 2.3 points a site
on each side and must fit inside the same headroom. The first floorplan
routed without it.

Floorplan and structure
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan rules are the release's, applied to the smaller core by the
same scripts:

* The load-pipe copies stand at the west edge, pipe 0's at the top and
  pipe 1's at the bottom, with a 14.04 um strip of rows for the forward
  result registers between them and the west pins. Between the copies
  33.5 um of rows remain.
* Each copy is two stacked columns, ``MY`` on the left and ``R0`` on the
  right, their pins facing an 18.36 um channel (the 14.04 um minimum row
  piece that gets taps, plus a halo on each side).
* The predictor stands at the north edge, centred under the dispatch pins,
  and the drain copy at the south-east near the drain pins, with 25.1 um
  of rows between them.
* Every pin keeps its edge, its place in its edge's order, its layer and
  its shape. Pins spread evenly along each edge between 6 um corner
  keep-outs, so they stand closer than in the release (0.342 against 0.388 um on the west
  edge). M8 and M9 carry only the supply straps and pins.
* The power grid keeps the release's straps, widths and pitches (M5 and
  M6 at 5.4 um, M7 to M9 at 10.8 um, 2 um from the core's lower left) and
  the memory grids over each macro, laid out again by the grid script for
  the new core and macro places. The 10.8 um pitch leaves 1.6 to 2.1 um at
  the far ends of the core, as 2 um at the near ends.
* The 35 spare islands keep the 7 by 5 grid over the smaller core. Each grid
  cell is 23.9 x 20.6 um, and the farthest row point lies 16.0 um from an
  island (531 spares, 0.98% of the cells).
* Scan has 16 chains, 0 to 14 on ``clk`` within 1% and 15 on ``cfg_clk``,
  with the clock gates and memory clock gates, and one balanced tree per
  clock.

The floorplan check holds each level to its own targets: 46.0% at 3,474 by
428 for the 800 MHz level and the grade, 58.0% at 3,096 by 381 for the
derivative, each within half a point. It reads each level's settings from
the level table of the flow settings.

Timing and repair
~~~~~~~~~~~~~~~~~

Clocks, budgets, uncertainties, OCV, corners and macro powers are the 800
MHz level's, and so is the setup goal (at least +60 ps at SS in ``func``).
The derivative reads the constraints again once parasitics are in place, as
the grade does. Hold repair keeps the 60 ps setup floor of the 800 MHz level
with a 10 ps hold margin. Setup repair aims at the goal plus 10 ps. At the
800 MHz level's 10 ps target, the first layout kept two ``fwd1_ready`` ends
at +52.5 and +59.2 ps after extraction, each behind three hold buffers that
were placed on estimated wires. The ECO stage on the routed database repairs
wherever setup is below the level's goal (60 ps here and at 800 MHz, 0 in
the grade).

Hand-off
~~~~~~~~

The derivative's views (Liberty at SS and FF, the SDC of both modes, LEF,
netlist, SPEF and GDS) are built by ``make compact`` into
build/compact/handoff and committed in ``views/compact``, a folder of their
own. Its LEF differs from the release's in the outline, the pin positions
and the supply straps. The sign-off's frozen table holds its ports and each
edge's pin order to release 1.2's pins, which ``views/compact`` also holds as
written from the release's final DEF together with the release's 13 macros
(the sign-off reads that start as a netlist and refuses one without cells). An own check holds each pin's layer
and shape size to the release LEF.

Verification
------------

The testbench is self-checking and is written from the interface document by
someone other than the RTL's author, against a Python reference model. It uses
its own models of both macros. Its runs, all under 40 s together in Verilator,
are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it exercises
   * - ``+test=forward``
     - full and partial forwarding, replays on two stores and on missing
       data, same-edge store address and load on both pipes, entries 5 and 37
   * - ``+test=violation``
     - store-address checks against loads at every edge offset, oldest-match
       select, the flush register
   * - ``+test=predictor``
     - waits from the table and from within a group, training, disable
   * - ``+test=squash``
     - squashes against every operation in flight, pending and sent flushes,
       an unresolved wrong-path store
   * - ``+test=backpressure``
     - random ready on every output port, ``flush_ready`` low while retiring
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, and an access in the first cycle
       after it
   * - ``+test=cfg_reset``
     - configuration reset alone in mid-traffic, and an access in the first
       cycle after it
   * - ``+test=axi``
     - every register, counters with single-cycle events, clears
   * - ``+test=latency``
     - the latency figures against their bounds
   * - ``+test=workload``
     - sustained traffic for the throughput figures and the power activity
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random legal traffic on every port
   * - ``+test=predictor +case=tests/cases/train_disable.hex``
     - CONTROL bit 2 around flushes, described below

The bench prints the throughput as load lookups, store-address searches,
store-data writes and drains per thousand cycles (at least 2,000, 1,000, 1,000
and 1,000) and the largest latencies (at most 5 each).

CONTROL bit 2 (``train_disable``) came after the bench, which is locked, so
the bit has a bench of its own, ``train_disable_tb``. It drives only the ports
and checks every outcome from them, the ID table through the waits of later
probe groups. The sign-off counts it for coverage and mutants as an extra
bench, and ``make train-disable`` runs it. Its three runs take about a second
together in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it exercises
   * - ``+test=apply``
     - a write that sets or clears bit 2, with a held flush released at each
       of 21 edges around it, for three timings of AW, W and B. A flush
       before the later of AW and W must take the old value and one at or
       after B the new value. For every flush, ``disp_ready``, TRAININGS and
       the table must agree on whether it trained.
   * - ``+test=training``
     - training off for a new set, for two valid entries and for one, with
       the table and TRAININGS kept and VIOLATIONS counting. Two flushes on
       consecutive edges with no wait on ``disp_ready`` or ``flush_valid``,
       and with both waits once training is on again. Chains of three
       flushes around a write of the bit, so that it lands while a training
       is pending or running. The bit against ``predictor_enable``. A whole
       lap of the set counter, which shows that no flush without training
       moved it, and the same-set compare within a group on each ID bit.
   * - ``+test=reset``
     - read-back, and a write without strobe bit 0. A core reset with a flush
       pending keeps the bit, and dispatch transfers at X+1. A configuration
       reset with a flush released at eight edges around K, where flushes
       from K+2 on must train, and an AXI read at Y+1.

``make train-disable-bad`` runs the bench on a copy of the RTL whose flushes
ignore the bit, and requires it to fail.

The directed cases of the bench are written by the reference model
(``make cases``), which carries all three CONTROL bits. The ``axi`` case was
regenerated for bit 2. It differs from its release 1.1 copy only in the two
CONTROL read-backs that follow a write setting bit 2 (0x6 in place of 0x2),
and every other case is unchanged byte for byte.

The main bench also plays a case of the bit, ``+test=predictor
+case=tests/cases/train_disable.hex``, which ``make bench-case`` runs. The
sign-off takes at most twelve runs, so its list holds this case in place of
``+test=random +seed=2``, which ``make bench`` still runs. The case:

* reads the bit back after reset and after each write;
* lets a violation flush transfer with the bit set while a one-load group
  transfers on every edge across it, so that a held ``disp_ready`` would
  delay one of them;
* shows through the waits of later groups, in one group and across two, that
  the ID table kept its state, and through TRAININGS that nothing counted;
* clears the bit and repeats the violation, which now trains the pair, holds
  dispatch and makes the next load of the pair wait;
* sets the bit just after a flush that started a training, which then
  completes, and shows that lookups still give waits while the bit is set;
* sets the bit at the ``cfg_clk`` edge two ``clk`` edges ahead of a flush,
  which must not train, and then one edge ahead, which must. The player
  finishes each AXI write before its next step, so the write can only be
  issued after the last store address. Three violations 3 edges apart
  therefore hold the last flush back behind two trainings, and a read of
  CONTROL ahead of them fixes the ``cfg_clk`` phase. The player checks the
  three flush edges, TRAININGS and whether the pair of the last flush
  waits afterwards.

On the base RTL, where the bit does nothing, the case fails its own checks
and the scoreboard (``make bench-case-bad``: the read-back, a group held
eight edges, TRAININGS and the waits, 5 errors from the player and 15 from
the scoreboard before the bench stops at 20).

The scoreboard checks bit 2 as follows:

* CONTROL is three bits, 0b011 after a configuration reset, and every read
  must return it exactly, bit 2 included;
* a flush that transfers at ``clk`` edge E takes bit 2 as CONTROL held it
  after edge E-2, through a model of the block's one ``clk`` register on the
  bit (the edge of the interface document's application rule);
* a flush that takes the bit set trains nothing in the scoreboard's
  predictor model, and TRAININGS must not count it;
* ``disp_ready`` must be low at the edge of a flush that trains, and is
  left free for the 16 edges after it, only after a flush that trains. A
  lookup whose group transferred up to three edges before such a flush has
  no known wait, and those windows follow the last training, so a training
  started earlier completes with its own waits. After a flush that trains
  nothing, ``disp_ready`` and every wait are held to their exact values.

The scoreboard of release 1.1 held CONTROL to two bits and trained at every
flush. ``eco/scoreboard.patch`` is the change, and everything else in it is
unchanged. ``make bench-control-bad`` builds the main bench on three copies
of the RTL that get the bit wrong, each of which must fail the bit's case in
the scoreboard's own errors: training that stops while the bit is 0 (which
also fails the locked ``violation`` and ``predictor`` runs), a flush that
takes the bit without its ``clk`` register (a write on E-1 then counts), and
one that takes it through two registers (a write on E-2 then no longer
counts).

The base carries the release 1.1 register map, so its sign-off and its
checker runs take the twelve runs of release 1.1, the scoreboard of release
1.1 (the bench's with ``eco/scoreboard.patch`` taken back out) and an
``axi`` case that the model writes with two CONTROL bits
(``--control-bits 2``). That copy equals release 1.1's case byte for byte.

``make gate-check`` and ``make memory-gate-check`` judge each run from its
log. A run may fail only as a listed miss (``tests/known/bench_misses.txt``,
which lists none), with exactly the listed error lines in order. The
checkers themselves must pass on every run.

The random runs of the locked bench write only bits 0 and 1 of CONTROL, so
bit 2 is set only by the ``axi`` and ``train_disable`` cases and by the
bit's own bench.

The ordering rules and the port protocol are model-checked in Murphi before the
queue RTL is written, by ``make model`` outside CI. Model ``lsq_ports`` covers
the messages at the ports, and model ``lsq_pipeline`` covers the pipeline
cycle by cycle with two LQ and two SQ entries and two addresses. Each
counterexample becomes a bench case.

Sign-off adds coverage, mutants, gate-level runs, equivalence, timing in both
modes at both corners, the power grid and IR drop, DRC and LVS. The project's own scripts
cover a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, the clock-gate rule and
the spare islands.

The sign-off command does not let the testbench reach inside the block, and
the same testbench runs on netlists that have no RTL hierarchy. The clock-gate
rule is therefore checked by an own simulation (``make gate-check``), which
repeats all twelve runs with a checker bound into the block. The checker
follows the port events, predicts every gate of the table under Clock gates
and compares them at every edge. The flush register is held only to its bound
(S3 of some check, or a reset edge), since whether it takes a match depends on
the search. The check must fail on a copy of the RTL in which the allocation
gate of SQ entry 5 also opens while the entry is free, which the testbench
passes because no port shows it.

The memory gates have a checker of their own (``make memory-gate-check``),
bound in the same way. It counts the rising edges on each of the 25 gated
macro clock pins between two falling edges of ``clk``, so it sees what the
macro sees, a second pulse included. The write gates, the drain copy's reads
and the predictor lookups are predicted from the port events alone. A pipe
copy's read takes the forward decision and the forwarding store from the
pipe's decision register, because finding them would repeat the search. A
training is taken from the edge at which the predictor accepts the training
register, and that edge is held to its conditions above. A flush asks for a
training only while CONTROL bit 2 is clear, so the checker reads the bit from
its register in ``lsq_config`` and carries it one ``clk`` edge as the block
does. It runs on the three runs of the bit's own bench as well. The check
must fail on a copy of the RTL in which every write gate also opens at a read of its
macro, which the testbench passes, and on a copy whose flushes ask for a
training with bit 2 set, which the checker's earlier rule passed.

One control mutant of the sign-off command survives and stays counted as a
survivor. It holds the wrap compare of the allocation range of SQ entry 5
true, so the range is read as a plain interval. A group of at most four
stores passes the last entry only from a tail at position 44 or more and ends
at position 3 or less, and entry 5 lies outside the range in both readings.
The enable of that gate is therefore the same in every state reachable after
a reset, and neither the testbench nor the gate check can see the mutant. The
command's proof does not settle this within its time limit.

Since the memory gates went in, the draw also holds a mutant that sticks the
reset condition of ``retire.port_valid`` at 0. ``ret_ready`` and ``rst`` are
both registered from ``rst_n``, so ``ret_ready`` is low whenever ``rst`` is
high, and the register takes 0 at that edge with or without its reset. No
input sequence tells the two apart, and the command's proof does not settle it
within its time limit either (run 12).

Figures still to be measured
----------------------------

Every figure above that is not a requirement is a plan figure until a run gives
it.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - run that gives it
   * - cells, cell area, flop count, ``LQ_DEPTH``, SLVT share
     - the first synthesis
   * - outline and utilization
     - the floorplan after the first synthesis, fixed at RTL freeze
   * - port budgets, slack, clock skew and port register offsets
     - sign-off timing at the slow and fast corners, in ``func`` and
       ``shift``
   * - IR drop
     - sign-off IR check with the workload activity
   * - chain lengths
     - scan stitching after global placement
   * - latencies
     - bench run ``+test=latency``
   * - throughput
     - bench run ``+test=workload``
