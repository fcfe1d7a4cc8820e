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
  the pins. The SDC carries this window as source latency on ``cfg_clk``, so a
  divider outside the window breaks the hold margin of the paths from ``clk``
  to ``cfg_clk``.
* ``rst_n`` is synchronous to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. Either
  can be asserted alone. The parent must meet their timing like any other
  input (625 ps external delay).
* ``scan_en`` is low in functional mode. In shift mode both clocks run at
  10 ns.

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
with 5 fF. Signal pins are on M4 to M7 and the supply pins on M9, and the block
uses M8 and M9 for power only.

The block takes the whole static IR-drop limit of 3% on its own rails,
measured from its M9 pins. The parent grid's drop adds to it, so at the chip
level the limit must be shared out between the levels.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - use
   * - GDS
     - ``build/views/ancona_lsq.gds``
     - the routed block with the macros merged
   * - LEF
     - ``views/ancona_lsq.lef``
     - abstract with pins, obstructions on M1 to M7 and supply pins on M9
   * - Liberty
     - ``views/ancona_lsq_ss.lib``, ``ancona_lsq_ff.lib``
     - block timing at the slow and fast corners, for the parent's timing
   * - netlist
     - ``views/ancona_lsq.v``
     - routed netlist with scan chains stitched
   * - SPEF
     - ``build/views/ancona_lsq.spef``
     - parasitics of the routed block, for flat timing at the parent
   * - SDC
     - ``views/ancona_lsq_func.sdc``, ``ancona_lsq_shift.sdc``
     - one file per mode (``func``, ``shift``) with clocks, the ``cfg_clk``
       source latency and the port delays

The LEF, Liberty, netlist and SDC views are committed in views/ from the
signed-off layout. The GDS and SPEF (about 100 MB and 80 MB) are not, and
``make all`` builds every view from a clean checkout into build/views. The
sign-off run compares the committed views with the ones it has just built. The
release set-up script (``scripts/release_setup.py``) makes the platform copy
without the withdrawn 64x64 macro, and the parent's flow should read the same
copy. The Liberty view is made from the block's own constraints without the
driving cells of the slow library. For the most accurate timing, the parent
reads the netlist and SPEF flat. The SDC's ``cfg_clk`` latency must then be
replaced by the parent's own divider timing.