Protocol models
===============

The queue's ordering and replay rules are checked in two Murphi models before
the queue RTL is written. Both run at two LQ and two SQ entries with 2-bit
indices (wrap bit and entry), which is the smallest size at which a store
meets two younger loads and a load meets two older stores. They run in
rumur outside CI::

   make model

The target generates a C verifier per model, compiles it with
``-std=c11 -O2 -mcx16`` and runs it on two threads. It installs nothing and
stops with a message when ``rumur`` is not on the path. Logs go to
``build/model/``.

Message model
-------------

``model/murphi/lsq_ports.m`` describes the block and its neighbours as atomic
actions on the ports: dispatch and dispatch response, load issue on either
pipe and the forward result, store address with its violation check, store
data, flush, retire, squash and drain. A load search and a store check each
happen in one step, and each output port holds one message. The reorder
buffer marks a branch as mispredicted at dispatch. Every operation after it is
on the wrong path, and a wrong-path store never sends its address. The
reorder buffer retires no wrong-path operation and squashes at the branch
whenever it likes.

A squash opens a window of two steps, R0 and R1, in which results and
flushes for discarded entries can still transfer. A group sent at R0 is
dropped by the core and discarded by the block. A group sent at R1 is
allocated at R2, after the last of those results could transfer, so in the
model it closes the window and is then allocated from the restored tails.

The neighbours check every message against their own state, so a message
that a state does not expect stops the run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - how it is checked
   * - data
     - At issue, each lane the load reads is marked stale when a live older
       store writes that lane and is younger than the store it forwarded from,
       or when it came from the cache while such a store exists. A load that
       retires must not be stale. Because the design never looks at data
       values, this is the same check as comparing values with the youngest
       older store or memory.
   * - order
     - The L1 counts drained stores and accepts only the next one in program
       order. An invariant holds that every store older than a retired store
       has retired.
   * - ownership
     - Every message names an index with its wrap bit, and the receiver
       compares it with the index that the entry holds now. Results and
       flushes for discarded entries must leave before the squash window
       closes. The core keeps its own count of the LQ and SQ tails, and an
       invariant holds it equal to the block's.
   * - flush
     - After a flush the next one must name an older load until the squash
       arrives. A flushed load never passes ``ret_load_limit``.
   * - deadlock
     - Stuttering deadlock detection. ``ret_ready`` is high outside reset,
       so the squash for a wrong-path store that never sends its address is
       always taken (R4).

Pipeline model
--------------

``model/murphi/lsq_pipeline.m`` advances every register of the plan's load and
store pipelines at one clock edge rule, with the LQ, the SQ, the flush
register, the store data valid bits and the data macro word of each entry as
tables. The edge rule takes the inputs of that edge (load issue, store
address, store data, retire or squash, ``flush_ready``) and computes every
register from the values before the edge. A dispatch group is sent between
edges, which stands for a transfer at the edge before, and is allocated at
the next edge from the dispatch register. A group sent at the squash edge is
dropped there, and one sent at R1 is allocated at R2 from the restored tails.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - register
     - loaded at
     - contents
   * - L0 port register
     - issue edge E0
     - load index
   * - compare
     - E1
     - youngest older writer per lane, and the LQ entry is marked executed
       with its forwarding fields cleared
   * - select
     - E2
     - forward or replay, with the forwarding fields written to the LQ entry
       (a replay clears executed)
   * - macro data
     - E3
     - macro word read at this edge, before a write at the same edge
   * - fwd outputs
     - E4
     - result transfers at E5
   * - S0 port register
     - ``sta_`` edge S
     - SQ entry written at S and searched by loads from S
   * - S1 match
     - S+1
     - LQ entries as of S that are executed, younger, and have an
       overlapping lane not taken from this store or a younger one
   * - flush register
     - S+2
     - older of the oldest match and the pending flush, with the store whose
       check found it
   * - dispatch register
     - group transfer
     - allocated at the next edge unless a squash applies there
   * - std port register
     - ``std_`` edge D
     - macro word and data valid written at D+1
   * - retire port register
     - ``ret_`` edge R
     - retire and squash applied at R+1
   * - ``ret_load_limit``
     - every edge
     - computed from the registers before the edge

Until the forwarding fields arrive the check treats every lane as taken from
the cache. A store's check is pending while it sits in S0 or S1 and while
its match waits in the flush register. It finishes when that flush
transfers, when an older match replaces it, at R1 of a squash that discards
the flushed load, or when the store drains. ``ret_load_limit`` stops at the
oldest load behind an unresolved or pending store and at the load in the
flush register. Squash kills every stage that holds a discarded operation at
the edge after the squash transfer, and a squash that discards the load in
the flush register empties it there, whether the flush is pending, transfers
at R0 or R1, or was sent before.

The data check uses the same stale marking as the message model. In addition,
the macro word carries the index of the store that wrote it, and a forwarding
load whose read returns another store's word is marked stale. The reorder
buffer checks results, flushes and retires as in the message model. At every
flush it also checks that each older stale load still has an unresolved
store or a check in S0 or S1 ahead of it, which shows that the flush named
the oldest offending load. Every retiring load is checked against the state
before the retire edge: no older store may be unresolved or have a pending
check. The core counts the LQ and SQ tails it expects, and each allocation
must match them. Stuttering detection still runs, but the quiesce rule below
leaves every state without a group in the dispatch register, so a state that
cannot move shows up as a quiesce that does not finish.

Progress
--------

Safety invariants and deadlock detection do not see a stall of retirement in
the pipeline model. The front end can always dispatch, and a squash at a
branch can discard any live load, which frees every stall. A copy of the
model that keeps the flush register set after its flush transfers at R1 of a
squash that discards the load therefore ran without an error until it was
stopped.

The pipeline model now carries a bounded progress check. From every state
with no group in the dispatch register, the rule ``dispatch stops`` starts a
quiesce. From then on no group is sent, no branch mispredicts, and the
neighbours follow one schedule:

* every edge issues the oldest load that waits to issue, and sends the
  address and the data of the oldest stores that have not sent them;
* ``flush_ready`` is high whenever a flush is pending;
* the reorder buffer retires as much as it may, and squashes at the flushed
  load at the edge after the flush arrives.

The occupancy counts the LQ and SQ entries, a held flush and a group in the
dispatch register. It must fall at least every 12 edges (``STALL_LIMIT``)
until the queues and the flush register are empty, and the state then joins
the normal search. When it stays flat for 12 edges, an invariant named after
what is left fails:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - invariant
     - still held after 12 flat edges
   * - every load retires or is discarded
     - a load in the LQ
   * - the flush register empties
     - a pending or sent flush
   * - every store drains
     - a store in the SQ

The longest flat stretch in the passing model is 11 edges. In the model a
load whose forwarding store drains between its compare and its select
replays, and it makes a second trip through the pipe before it can retire.
The block forwards such a load. A state with a group in the dispatch register
is covered by the state after the next edge, which allocates the group
whatever the inputs, so its quiesce takes one edge more. The stale marks are
cleared when a quiesce starts, because the normal search checks data on the
same edges.

Rumur's own ``liveness`` properties were tried first. A branch squash
always leads to a state that satisfies them, so they need a flag for "no
mispredicted branch from here on", which doubles the state space. With that flag the model explored
about 2.96 million states in 564 s, and its single-threaded final pass then
proved about 3,300 of 5.37 million open properties per second, so it was
stopped. The quiesce check follows one schedule instead of all of them. It
adds 216,898 states to the 1,483,607 of the normal search and reports a
stall as soon as the search reaches it.

``make model-bad`` applies a one-line patch kept in ``tests/cases/`` to a
copy of the pipeline model, so that the flush register stays set when its
flush transfers at R1 of a squash that discards the load, and runs the copy.
The target passes only when the verifier stops on one of the three
invariants above. The copy is made from the current model at every run, so
it keeps every later change, and the target stops when the lines around the
patched one are edited.

The message model has no quiesce check. There a branch squash discards only
operations that were marked as wrong-path at dispatch, and the core can fill
both queues with correct-path operations. A load that can never retire
therefore leads to a state in which nothing can move, and stuttering
detection reports a deadlock. Two broken copies under Results show this. A
quiesce there would need every atomic rule in one fixed order, and the 7.7
million states of the model already take most of the five minutes.

Keeping the state space small
-----------------------------

* Idle fields are undefined: free entries, empty pipeline registers, the
  macro word of a free entry once no selected load reads it.
* Byte lanes and addresses are scalarsets.
* Every index is compared modulo four, so after each edge or head move both
  queues are rotated to head 0, together with every index into them. This
  removes up to 16 copies of each state.
* Data values are replaced by the stale marking above.

Without these cuts, and with a second load pipe, the pipeline model had
explored 3.6 million states in 15 minutes with 1.7 million still queued.

What the models leave out
-------------------------

Message model:

* Loads read both lanes. Stores write one lane or both, at one of two
  addresses.
* One operation per dispatch group. The predictor is abstract: a load may be
  told to wait for the youngest unresolved store at dispatch. The response
  then holds the load only while that full index holds an older store whose
  address has not transferred, so the store may have resolved or drained in
  between. Training and its ``disp_ready`` stall are not modelled.
* The flush register does not record the store whose check found the load,
  so a check ends at its address transfer and only the flushed load holds
  ``ret_load_limit``. The pipeline model carries the specified rule.
* Output ports are one deep, so skid buffers and their order are not checked.
* No reset, no ``forward_enable``, no other cores.
* Progress is checked only through deadlock detection. A livelock in which
  some rule can always fire is not found.

Pipeline model:

* One load pipe. The second pipe only adds a second load marked executed at
  the same edge.
* One address. Stores write one lane and loads read both, so every store
  overlaps every load of its word.
* ``fwd_ready`` and ``drain_ready`` are held high, and only ``flush_ready``
  varies.
* The reorder buffer retires as much as it may at every edge. This covers
  later retires because a load that has passed ``ret_load_limit`` stays
  past it, which the model checks at every edge.
* Squashes happen at the flushed load and at any live load that has not
  retired (a mispredicted branch just before it). A branch squash takes no
  load issue or store data at its own edge, to keep the run under five
  minutes. The squash at a flushed load takes every input.
* The progress check follows one schedule of the neighbours. A stall that
  needs another schedule, a front end that keeps dispatching (a load starved
  by younger ones) or a branch that keeps mispredicting is not looked for.
* A group is allocated one edge after it transfers, with no response
  latency, which lets entries be reused sooner than the RTL can. The
  predictor pipeline and ``disp_resp_`` are not modelled.
* No reset.

Decisions
---------

These choices were needed to make the models pass, and the specification
carries them.

* ``ret_load_limit`` is not clamped at a squash. Just after R1 it still
  comes from the state before the squash and can name an index past the new
  LQ tail. This is safe only because a group sent at R1 is allocated at R2,
  so no load allocated after the squash exists before the limit follows the
  new tail. With allocation in the cycle of the transfer the pipeline model
  fails (see the broken copies).
* ``disp_resp_wait_sq_index`` names a store by its full index. The reorder
  buffer waits only while that index holds a store older than the load whose
  address has not transferred. If it waits on the entry alone, a load whose
  store drained before the response arrived waits for the entry's next store
  and the model deadlocks.
* The reorder buffer retires a store only after its ``sta_`` and ``std_``
  transfers. Under this rule the unresolved-store term of
  ``ret_load_limit`` never stops a retire, because in-order retire already
  does. The term is kept for the pending check and costs little.
* A group that transfers at the squash edge is discarded, and one that
  transfers at R1 is allocated from the restored tails. Results and flushes
  for discarded entries transfer at the squash edge or the edge after it,
  never later.
* A replay clears ``executed`` when the forwarding fields are written, so no
  check flags a load that holds no data. A check that sampled the load in the
  cycle between may still flush it needlessly.
* In the model, store data valid is cleared when the entry is freed by drain
  or squash, and set at the edge that writes the macros. A load whose select
  falls on the edge after its store drained therefore replays in the model.
  The block takes the SQ as of the state after the load's E0 and forwards
  such a load, which is correct because the load issued before the drain
  handshake. A full run with the macros and the valid bit written at the
  capture edge also passed, so either timing is safe with the split L1.
* The flush register holds ``ret_load_limit`` from the edge its load enters,
  and the pipeline model holds it from the store's position while the flush
  is pending, as the specification does. A squash that discards the held
  load empties the register at R1, and from then on it takes any match.

Results
-------

Both models pass ``make model`` at commit 5be69e4, two threads each, on a
shared 15-core machine with a load average between 2 and 5:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15

   * - model
     - states
     - rules fired
     - seconds
   * - ``lsq_ports.m``
     - 7,704,810
     - 45,077,150
     - 190
   * - ``lsq_pipeline.m``
     - 1,700,505
     - 10,465,224
     - 193

``make model-bad`` at the same commit failed as it must in three runs, each
on ``the flush register empties``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15

   * - run
     - states
     - rules fired
     - seconds
   * - first
     - 393,102
     - 1,254,903
     - 28
   * - second
     - 1,914,005
     - 9,522,545
     - 181
   * - third
     - 1,770,321
     - 8,526,839
     - 178

The two threads do not search in a fixed order, so the point at which the
copy fails varies from run to run. A run before the last comment edits
stopped on ``every load retires or is discarded`` instead, with a load of
the new path at the index that the register still held. In the trace of
the first run a load and a store are dispatched and a younger load
executes, so the store's check flushes it. A squash at the older load
transfers while the flush waits, the flush transfers at R1, and the
register stays set through all 12 quiesce edges.

Before the progress check the pipeline model took 1,483,607 states. Its
clock edge guard now rejects an input combination on its cheapest test
first and takes the retire count in the rule body. At the same states and
rules this cut the run from 258 s to 177 s, measured back to back on commit
85de6c5 and its parent. The progress check then adds 216,898 states. The
earlier table gave 7,704,810 states in 200 s and 1,483,607 states in 211 s
at a load average near 3.

Before the changes for the squash corners the two models took 7,313,067
states in 197 s and 2,038,004 states in 271 s, on the same machine with a
load average near 10. With branch squashes at every input combination and
the flush register's store, the pipeline model took 2,083,745 states in
361 s, so the branch squash lost its load issue and store data inputs.

To show that the checks catch the faults the design review found, copies of
the models were run with one rule broken each. These runs are not part of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - change
     - first failing check
     - states
   * - pipeline: SQ address searchable one edge after capture (R1)
     - flush skips an older stale load
     - 40,888
   * - pipeline: executed marked with the forwarding fields (R2)
     - load retires with stale data
     - 63,689
   * - pipeline: fields trusted before they arrive (R2)
     - load retires with stale data
     - 63,689
   * - pipeline: flush register does not hold the limit (R3)
     - load retires with stale data
     - 64,502
   * - pipeline: store check counted as finished after S0
     - retire limit moves back
     - 16,847
   * - pipeline: register takes younger loads after a flush (R5)
     - younger flush sent before the squash for an older one
     - 81,052
   * - pipeline: squash does not clear a pending flush (R5)
     - flush for a discarded load after the squash window
     - 65,500
   * - pipeline: squash does not kill the fwd output stage (R5)
     - forward result for a discarded load after the squash window
     - 118,859
   * - pipeline: oldest match picks the youngest load
     - flush skips an older stale load
     - 67,957
   * - pipeline: check ignores lanes taken from an older store
     - load retires with stale data
     - 148,291
   * - pipeline: forward without store data valid
     - load retires with stale data
     - 112,035
   * - messages: ``ret_ready`` low while the oldest load waits on the
       limit (R4)
     - deadlock
     - 3,014,554
   * - messages: flush register does not hold the limit
     - load retires with stale data
     - 193,661
   * - messages: register takes younger loads after a flush
     - younger flush sent before the squash for an older one
     - 313,115
   * - messages: squash leaves results unmarked
     - forward result that no load waits for
     - 6,720
   * - messages: check ignores lanes taken from an older store
     - load retires with stale data
     - 991,921
   * - messages: wait held on the entry without the age check
     - deadlock
     - 2,784,215
   * - pipeline: no clamp of the limit, groups allocated in the cycle they
       transfer
     - retire limit moves back
     - 6,758
   * - pipeline: group sent at the squash edge allocated at R1
     - group allocated at other indices than the core counts
     - 971
   * - messages: group sent at the squash edge allocated
     - core and block count the same entries
     - 286
   * - pipeline: flush register kept set when its flush transfers at R1 of a
       squash that discards its load (``make model-bad``)
     - the flush register empties
     - 393,102
   * - messages: flush register kept set when a squash discards its sent
       flush
     - deadlock
     - 12,894,121
   * - messages: core holds a load for a named store whose address has
       already transferred
     - deadlock
     - 2,642,349

The last three rows were run at commit 5be69e4. The two message-model copies
were run once each on two threads, in 291 s and 55 s. Before the progress
check, the pipeline copy ran 900,000 states in 216 s on one thread without
an error, and the second message copy ran 1.4 million states on one thread
without a deadlock, before each was stopped for time.

One broken copy does not fail. With the unresolved-store term removed from
the limit, the message model explored the full 7,313,067 states and passed,
as the retire decision above explains.

The bench carries these corners as directed tests. ``redispatch_after_squash``
(``+test=squash``) dispatches at R1 and R2 after a squash that drops a pending
flush, ``stale_waits`` (``+test=predictor``) holds responses that name a store
which drains and whose entry is taken by a younger store, and
``dispatch_at_squash`` (``+test=squash``) dispatches at the edges around a
squash. Each fails on a copy of the RTL with its mechanism broken. The
counterexample of ``make model-bad`` is the R1 case of ``squash_covers_flush``
(``+test=squash``), in which the limit must move past the flushed load's
index once the new path fills it.

The models now follow the specification on the limit at a squash, dispatch
around a squash and the flush register, and the clamp has been removed.
