Ancona-LSQ integration notes
============================

Ancona-LSQ is one flat hard block per core. It connects to the two load pipes
and the L1 return mux on the west, the store pipes and dispatch on the north,
the reorder buffer and the L1 write port on the east, and the configuration
bus, scan and clocking on the south. The neighbours must keep the rules below
for the port behaviour of the interface document to hold.

Clocks and resets
-----------------

* ``cfg_clk`` is divided by two from the core clock outside the block. Every
  rising edge of ``cfg_clk`` follows a rising edge of ``clk`` by 0 to 50 ps at
  the pins. The SDC puts ``cfg_clk`` 25 ps behind ``clk`` by source latency
  and adds 25 ps of uncertainty to the paths between the two clocks, so a
  divider outside the window breaks the hold margin of the paths from ``clk``
  to ``cfg_clk``.
* ``rst_n`` is synchronous to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. Either
  can be asserted alone. The parent must meet their timing like any other
  input (625 ps external delay).
* ``scan_en`` is low in functional mode. In shift mode both clocks run at
  10 ns, and ``scan_en`` is timed as an input on ``clk`` with the 5 ns external
  delay of every shift-mode port.

Memory ordering
---------------

* The L1 makes a drained write visible to every load issued at or after the
  drain handshake edge. Loads issued before that edge still find the store in
  the store queue.
* Load-to-load order against the stores of other cores is kept by the L1's
  snoop check, outside this block.
* Accesses arrive split at 8-byte boundaries. Address bits 2 to 0 are not
  used, and every load and store has a non-zero mask.
* For each store, ``std_mask`` equals ``sta_mask``.

Load pipes and the return mux
-----------------------------

* A load is issued only for a live LQ entry, on one pipe, and again only
  after the result of its previous issue has transferred with
  ``fwdN_replay`` set.
* The return mux takes the lanes in ``fwdN_mask`` from ``fwdN_data`` and the
  rest from the cache. On a replay it discards the cache data and the load is
  issued again.
* A load told to wait at dispatch is held only while the SQ index it waits
  for holds a store older than the load whose address has not transferred on
  ``sta_``. If the address went before the response or at the edge at which
  the response transfers, the load need not wait. The index can name a store
  that has drained, and its entry can hold a younger store by then.

Store pipes
-----------

* Each store sends one address and one data transfer, only for a live SQ
  entry, in either order.
* A store retires at the edge of the later of the two transfers at the
  earliest.

Reorder buffer
--------------

* The reorder buffer retires no load at or past ``ret_load_limit`` as shown in
  the cycle before the retire transfer. The limit follows the load-buffer
  retire condition in the answer on store-buffer coloring in "Can some of the
  load instructions be never globally visible due to store load forwarding?".
* ``ret_loads`` is at most the number of live loads before the limit, and
  ``ret_stores`` at most the number of unretired stores.
* A squash discards from an instruction to the youngest. Its LQ and SQ
  indices lie between the oldest unretired entry and the tail, and a squash
  never discards a retired load or store.
* After each flush transfer the reorder buffer sends a squash that discards the
  flushed load (or starts at an older instruction). Until it does, the flushed
  load holds ``ret_load_limit``.
* ``ret_ready`` is low only in reset, so a squash is never held back.

Predictor training
------------------

CONTROL bit 2 (``train_disable``) stops the store-set predictor from training
while flushes go on. A flush that transfers with the bit set leaves the ID
table and its set counter as they are, and dispatch is not held for a
training. It has two uses:

* Debug. The table is frozen in a known state, so the waits that dispatch is
  told follow from that state alone while the workload runs and flushes.
* Measurement. When no other training waits, a training holds dispatch for
  the six cycles after its flush, or seven when a dispatch group transfers at
  the flush edge (run ``training`` of the CONTROL bit 2 bench).
  With the bit set a run shows the cost of the flushes without those stalls,
  and VIOLATIONS still counts every flush while TRAININGS stays still.

The bit is independent of ``predictor_enable``. With the predictor off and
training on, the table learns while no load waits, so it can be warmed before
the waits are turned on. The bit is 0 after a configuration reset. A core
reset keeps it but clears the table. A write of the bit applies to every
flush that transfers at or after its B transfer, so software that measures
across the change waits for the write response first. A training that is
already pending or running when the bit is set still completes.

Results of discarded entries
----------------------------

Because every output comes from a flip-flop, a forward result, flush or
dispatch response for an entry that a squash discards can still transfer at the
squash edge (R0) and the edge after it (R1), never later. The return mux, the reorder
buffer and dispatch drop these by LQ index or ROB tag.

* A dispatch group that transfers at the squash edge is discarded and gets no
  response. Groups from the edge after it are allocated and answered, so
  dispatch sends only groups of the new path once the squash has
  transferred.
* A group that is only partly discarded is answered as usual. The reorder
  buffer ignores its slots past the squash point and drops them by tag.
* After a squash, no port sends an operation for a discarded entry.
* A discarded index is allocated again at R1 + 1 at the earliest, so a late
  result never meets a reused index.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - edge
     - interfaces
     - external delay
     - neighbour
   * - west
     - ``ld0_``, ``ld1_``, ``fwd0_``, ``fwd1_``
     - 810 ps
     - address units and the L1 return mux
   * - north
     - ``sta_``, ``std_``
     - 560 ps
     - store pipes
   * - north
     - ``disp_``, ``disp_resp_``
     - 625 ps
     - dispatch
   * - east
     - ``ret_``, ``flush_``
     - 680 ps
     - reorder buffer
   * - east
     - ``drain_``
     - 560 ps
     - L1 write port
   * - south
     - ``axi_``
     - 1.25 ns of ``cfg_clk``
     - configuration bus
   * - south
     - ``scan_``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - 625 ps (5 ns in shift)
     - DFT and clocking

External delays are against the mean clock arrival at the block's registers.
Each input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded
with 5 fF. The minimum external delay of every input is 0, so the block meets
hold at its inputs on its own and the parent needs no hold delay on the paths
into the block. Signal pins are on M4 to M7 and the supply pins on M9, and the
block uses M8 and M9 for power only.

The block takes the whole static IR-drop limit of 3% on its own rails,
measured from its M9 pins. The parent grid's drop adds to it, so at the chip
level the limit must be shared out between the levels.

Hand-off
--------

``make handoff``, which ``make all`` includes, writes the hand-off set into
build/handoff from the final database of the layout, the one that the sign-off
run judges. Its ``manifest.txt`` lists each file with its size in bytes and
SHA-256 sum, the commit of the checkout that wrote the set, and whether that
work tree was clean. LEF, Liberty and SDC are also committed in views/ as
generated files, and the sign-off run compares them with the ones that make
has just built. The GDS, netlist and SPEF are not committed.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - view
     - file
     - made by
     - contents
   * - GDS
     - ``ancona_lsq.gds``
     - GDS merge of the final DEF with the cell layouts (``scripts/stream_gds.py``)
     - the routed block. The 13 memory cells are empty, because the kit has no
       layout for its memories.
   * - LEF
     - ``ancona_lsq.lef``
     - final stage (``flow/finish.tcl``)
     - abstract with the signal pins, obstructions over the routed layers and
       the supply pins on M9
   * - Liberty
     - ``ancona_lsq_ss.lib``, ``ancona_lsq_ff.lib``
     - view step (``flow/views.tcl``), one session for each corner
     - timing of the routed block in ``func`` mode at SS (0.63 V, 100 C) and
       FF (0.77 V, 0 C)
   * - netlist
     - ``ancona_lsq.v``
     - final stage
     - routed netlist with the scan chains, clock trees and repair buffers,
       without fill and tap cells
   * - SPEF
     - ``ancona_lsq.spef``
     - extraction in the final stage
     - parasitics of every routed net, for both corners
   * - SDC
     - ``ancona_lsq_func.sdc``, ``ancona_lsq_shift.sdc``
     - view step, from each mode's constraints as read after the clock tree
     - clocks, the ``cfg_clk`` window, derates, the ``scan_en`` case in
       ``func``, loads,
       driving cells and port delays against the register at the mean clock
       arrival (``-reference_pin``)
   * - release set-up
     - ``release_setup.py``, ``asap7.release.txt``
     - copied from scripts/ and the platform copy
     - see `Release set-up script`_
   * - notes
     - ``integration.rst``, ``rebank.rst``
     - copied from doc/
     - these notes and the rebank note

The kit's extraction rules hold a single model, so there is one extraction
corner and one SPEF. The flow reads the same file at SS and at FF, and the
sign-off command also extracts ASAP7 with its one set of rules. A parent that
wants RC corners must extract them from the GDS with its own rules.

The Liberty views are made without the slow library's driving cells, whose
delay would otherwise be counted into every arc of the clock port. For the
most accurate timing the parent reads the netlist and SPEF flat, and then
replaces the SDC's ``cfg_clk`` latency and uncertainty with its own divider
timing. ``make flat-read`` reads the set that way in OpenSTA, one corner per
session, with the functional SDC view. On the set of run 12 (commit b2df376)
it gave +65.1 ps of setup at SS, on the sign-off command's worst endpoint
(``result0.buffer.skid_count[2]``, +67.9 ps there), and +8.1 ps of hold at
FF against the command's +6.5 ps. The SPEF of the set is the flow's own
extraction, which reads hold up to 4.5 ps more generously than the sign-off's
(run 12). The set of run 07 read +63.4 ps and +10.8 ps in the same way, and
the set of run 08 was not read.

Estimates
~~~~~~~~~

Both memory types have typical-only Liberty views. Every figure that passes a
memory uses that view with a 10% derate, at FF as well as at SS, and is an
estimate. This covers the block's own sign-off slack and, in the Liberty views,
one input: ``drain_ready`` reaches the read enables of the four drain-copy
macros and their read clock gates, so its setup and hold arcs are taken
against those pins and carry their estimates.
No output is timed through a memory, because every output comes from a
flip-flop. A timing session on the routed netlist of run 07 showed this.

Pins and supplies
~~~~~~~~~~~~~~~~~

The LEF holds the 839 signal pins on the edges and layers that the plan gives
(section Pins), and the budgets of each edge are in `Pins and budgets`_ above.
The supply pins are vertical straps on M9, 1.6 um wide, 17 of ``VDD`` and 18
of ``VSS`` with one strap of each net every 10.8 um, running from y = 2.151 um
to 117.729 um. The parent's grid connects to these straps.

What the parent provides
~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks and the ``cfg_clk`` window are given in `Clocks and resets`_
above. Beyond those, the parent must keep the following.

* Both resets are synchronous, so both clocks must run while a reset is
  asserted.
* At power-up, assert ``rst_n`` and ``cfg_rst_n`` together. Keep ``rst_n`` low
  until ``cfg_clk`` has passed the edge after the first one that sampled
  ``cfg_rst_n`` low. CONTROL takes its reset value (forwarding and the
  predictor on, training on) at that edge, so the core never starts on an
  unknown CONTROL. The order in which the two
  resets are released is then free. The testbench holds both low for six
  ``clk`` cycles, releases ``cfg_rst_n`` and releases ``rst_n`` two cycles
  later. After that either reset can be asserted alone, as the interface
  document describes under Resets.
* ``scan_in`` and ``scan_out`` carry 16 chains, which shift while
  ``scan_en`` is high. Chains 0 to 14 shift on ``clk`` and chain 15 on
  ``cfg_clk``. The scan flops have only an inverted output, so whether a
  chain delivers its data inverted at ``scan_out`` depends on the flops and
  inverters along it. The table below gives it chain by chain.

The chains of the release 1.2 netlist (run 16, commit 1b82252), which the
release 1.5 patch leaves as they are (run 27), as the scan
shift check traces them, are below. Each chain 0 to 14 holds two spare flops
of an island or more, which shift like the others, and chain 15 holds the
six ``cfg_clk`` spare flops, one of which carries CONTROL bit 2 since the
ECO. The chains are stitched again along the clock tree, so which chains
invert differs from release 1.1.

======================== ============= ======= =====================
chains                   clock         flops   ``scan_out`` inverted
======================== ============= ======= =====================
0, 5                     ``clk``       764     no
10                       ``clk``       764     yes
3, 7 to 9, 12            ``clk``       765     no
1, 2, 4, 6, 11, 13, 14   ``clk``       765     yes
15                       ``cfg_clk``   61      yes
======================== ============= ======= =====================

900 MHz grade
~~~~~~~~~~~~~

The block comes in two speed grades, for a core binned at 800 MHz or
900 MHz. The 900 MHz grade (level ``ancona_lsq_g900``) is the block laid
out afresh and closed at a 1.111 ns core clock, with the reset release
patch of release 1.5 on that layout. To the parent it is
the same block: outline, pins, pin order, pin layers and shapes, supply
straps and the obstructions on M8 and M9 are those of release 1.2, so it
goes in the same place, and ``make check-lef-boundary`` holds its LEF to
release 1.2's. Port behaviour, latencies in cycles, throughput, the register
map and the rules above are the same.

Clocks and budgets of the grade:

* ``clk`` 1.111 ns and ``cfg_clk`` 2.222 ns, divided by two outside the
  block with edges aligned; the 0 to 50 ps window of ``cfg_clk`` behind
  ``clk`` and its constraints are unchanged. Scan shift stays at 10 ns, with
  the same shift constraints.
* External delays keep their share of the period: ``ld*`` and ``fwd*``
  723 ps, ``sta*``, ``std*`` and ``drain*`` 498 ps, ``ret*`` and ``flush*``
  605 ps, ``disp*``, ``rst_n``, ``scan_en``, the ``clk`` scan chains,
  ``cfg_rst_n`` and ``scan_in[15]`` 556 ps, ``axi*`` 1.111 ns of
  ``cfg_clk``. Minimum external delays stay 0, drivers and loads as above.

What differs in the grade's timing views, which stand in ``views/g900``
(the 800 MHz level's stay in ``views/``):

* The SDC views carry the grade's periods and budgets. Their
  ``-reference_pin`` registers are those of the grade's own tree, picked by
  the view step on the extracted layout.
* The Liberty views (``ancona_lsq_ss.lib``, ``ancona_lsq_ff.lib``) time the
  grade's layout: its own synthesis, placement, tree and repair, so every
  arc and the clock latency differ from the 800 MHz level's. They are
  written one corner a session, from constraints without driving cells, as
  at 800 MHz.
* The netlist, SPEF and GDS are the grade's own. Cell names inside the block
  differ from the 800 MHz level's, and the scan chains are stitched afresh,
  so chain lengths and which chains invert at ``scan_out`` follow the table
  below, not the one above.
* The grade has no spare-cell ECO behind it: its 35 spare islands are in
  place and unused, and CONTROL bit 2's register is an ordinary flop of
  chain 15.

The chains of the grade's netlist (run 22), as the scan shift check traces
them:

======================== ============= ======= =====================
chains                   clock         flops   ``scan_out`` inverted
======================== ============= ======= =====================
0, 7                     ``clk``       764     no
5, 8, 9, 11, 12          ``clk``       765     no
1 to 4, 6, 10, 13, 14    ``clk``       765     yes
15                       ``cfg_clk``   62      no
======================== ============= ======= =====================

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (level ``ancona_lsq_compact``) is the 800 MHz block
in a smaller outline for a later die: the block laid out afresh at the same
clocks and budgets in 80% of the die area, with the reset release patch of
release 1.5 on that layout. Port behaviour,
latencies in cycles, throughput, the register map, the clocks, the external
delays, drivers and loads, and the rules above are the 800 MHz level's.

The die is 171.504 x 107.190 um (18,383.5 um\ :sup:`2`, 1.6:1), against
191.916 x 119.880 um for release 1.2, with the same 2.16 um margin between
die and core. Every pin keeps its edge, its place in that edge's order, its
layer and its shape, so the parent's slot changes in size and pin places,
not in order. Pins stand evenly along each edge between 6 um corner
keep-outs. West and east edges run from north to south, north and south
edges from west to east, and layers alternate from pin to pin as in the
release. Positions are the pin centres along the edge (run 25):

======= ====== ========================================= ========================================= ========== ==========
edge    pins   first pin                                 last pin                                  pitch      layers
======= ====== ========================================= ========================================= ========== ==========
west    278    ``fwd0_data[0]`` at y = 101.004           ``fwd1_valid`` at y = 6.160               0.342 um   M4, M6
north   262    ``sta_addr[0]`` at x = 6.300              ``disp_resp_wait_sq_index[27]``           0.609 um   M5, M7
                                                         at x = 165.200
east    156    ``flush_lq_index[0]`` at y = 100.908      ``drain_valid`` at y = 6.288              0.610 um   M4, M6
south   143    ``axi_awaddr[0]`` at x = 6.540            ``scan_out[15]`` at x = 164.940           1.115 um   M5, M7
======= ====== ========================================= ========================================= ========== ==========

The release's pitches are 0.388, 0.687, 0.692 and 1.258 um. The supply pins
are the M9 straps, as in the release, and M8 and M9 carry nothing else.

What differs in the derivative's views, which stand in ``views/compact``:

* The LEF has the smaller outline, the pins at the positions above and the
  derivative's own supply straps and obstructions.
* The Liberty views time the derivative's own layout, so every arc and the
  clock latency differ from the release's. The SDC views carry the 800 MHz
  periods and budgets, with ``-reference_pin`` registers of the derivative's
  own tree.
* The netlist, SPEF and GDS are the derivative's own. Cell names inside the
  block differ from the release's, and the scan chains are stitched afresh.
* As in the grade, the 35 spare islands are in place and unused, and
  CONTROL bit 2's register is an ordinary flop of chain 15.

The chains of the derivative's netlist (run 25), as the scan shift check
traces them:

======================== ============= ======= =====================
chains                   clock         flops   ``scan_out`` inverted
======================== ============= ======= =====================
0, 7                     ``clk``       764     yes
1, 2, 13                 ``clk``       765     yes
3 to 6, 8 to 12, 14      ``clk``       765     no
15                       ``cfg_clk``   62      no
======================== ============= ======= =====================

Release set-up script
~~~~~~~~~~~~~~~~~~~~~

The current memory release withdraws the two-port 64x64 macro
(``fakeregfile_64x64``). ``scripts/release_setup.py`` builds the project's
copy of the ASAP7 platform without it, and every step from synthesis to
sign-off reads that copy. It is run by ``make platform``, on which synthesis
and every layout stage depend:

::

    python3 scripts/release_setup.py --source $FLOW_HOME/platforms/asap7 \
        --dest build/platform/asap7

The script copies the installed platform file by file. A view named after
the macro (LEF, Liberty, Verilog or GDS, gzipped or not) is left out. Any
other file that names the macro loses its Liberty cell group, LEF macro,
Verilog module or GDS cell, and then every remaining line that names it. If
any trace is left in the copy, the script stops and the previous copy stays
in place. The new copy is built beside the old one and swapped in by renames.
Gzipped files are written with a fixed header time, so the copy is the same
from one build to the next.

From the installed platform it removes three files, the LEF, Liberty and
Verilog views of the macro. The kit has no GDS for its memories, and no other
file names the macro, so nothing is edited. Beside the copy it writes the
record ``build/platform/asap7.release.txt``, which is part of the hand-off
set:

::

    source   /opt/orfs/flow/platforms/asap7
    removed  lef/fakeregfile_64x64.lef
    removed  lib/NLDM/fakeregfile_64x64.lib
    removed  verilog/fakeregfile_64x64.v

The parent's flow should read a copy made by the same script, so that the
withdrawn macro cannot be instanced at the chip level either.
