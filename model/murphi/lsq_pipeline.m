-- SIZES
const
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  SPAN: 4;                 -- index range including the wrap bit
  ADDRESSES: 1;
  STALL_LIMIT: 12;         -- edges the occupancy may stay flat while quiescing

type
  Index: 0..SPAN-1;
  LqEntry: 0..LQ_SIZE-1;
  SqEntry: 0..SQ_SIZE-1;
  Lane: scalarset(2);
  Address: scalarset(ADDRESSES);
  Mask: array [Lane] of boolean;

  LoadStatus: enum { LOAD_ISSUE, LOAD_IN_PIPE, LOAD_RESULT, LOAD_RETIRED };

  -- QUEUE ENTRIES
  LoadEntry: record
    valid: boolean;
    color: Index;          -- SQ tail at dispatch
    address: Address;
    mask: Mask;
    executed: boolean;
    fields_valid: boolean;
    from_store: Mask;
    store_index: Index;
    status: LoadStatus;    -- as the reorder buffer sees it
    stale: boolean;        -- holds a byte that is not the youngest older store's
  end;

  StoreEntry: record
    valid: boolean;
    address_valid: boolean;
    address: Address;      -- known from dispatch, visible once address_valid
    mask: Mask;
    retired: boolean;
    lq_color: Index;       -- LQ tail at dispatch
    data_sent: boolean;
    retire_sent: boolean;
  end;

  -- PIPELINE REGISTERS
  IndexReg: record
    valid: boolean;
    index: Index;
  end;

  Writer: record
    hit: boolean;
    store: Index;
  end;

  CompareReg: record
    valid: boolean;
    load: Index;
    writer: array [Lane] of Writer;
    missed: Mask;          -- a younger older store writes the lane
  end;

  SelectReg: record
    valid: boolean;
    load: Index;
    forward: Mask;
    store: Index;
    replay: boolean;
  end;

  ResultReg: record
    valid: boolean;
    load: Index;
    replay: boolean;
  end;

  MatchReg: record
    valid: boolean;
    store: Index;
    hit: array [LqEntry] of boolean;
  end;

  FlushState: enum { FLUSH_EMPTY, FLUSH_PENDING, FLUSH_SENT };

  FlushReg: record
    state: FlushState;
    load: Index;
    store: Index;          -- check that found the pending flush, until it drains
  end;

  RetireReg: record
    valid: boolean;
    loads: 0..2;
    stores: 0..2;
    squash: boolean;
    squash_load: Index;
    squash_store: Index;
  end;

  DispatchReg: record
    valid: boolean;
    store: boolean;
    address: Address;
    lane: Lane;
    lq_index: Index;       -- tails as the core counts them, undefined when dropped
    sq_index: Index;
  end;

var
  lq: array [LqEntry] of LoadEntry;
  sq: array [SqEntry] of StoreEntry;
  lq_head: Index;
  lq_tail: Index;
  sq_head: Index;
  sq_tail: Index;
  data_valid: array [SqEntry] of boolean;
  data_copy: array [SqEntry] of Index;    -- store whose data the macro word holds

  issue_stage: IndexReg;      -- L0 port register
  compare_stage: CompareReg;  -- end of L1 compare
  select_stage: SelectReg;    -- end of L1 select
  read_stage: ResultReg;      -- macro data
  result_stage: ResultReg;    -- fwd outputs

  address_stage: IndexReg;    -- S0 port register
  match_stage: MatchReg;      -- end of S1
  flush: FlushReg;            -- flush outputs
  data_stage: IndexReg;       -- std port register
  drain_stage: IndexReg;      -- drain outputs
  retire_port: RetireReg;
  dispatch_stage: DispatchReg; -- group allocated at the next edge
  load_limit: Index;

  flush_seen: IndexReg;       -- flush received by the reorder buffer, squash not yet sent
  core_lq_tail: Index;        -- next indices as the core counts them
  core_sq_tail: Index;

  quiescing: boolean;         -- dispatch stopped, no mispredicted branch left
  stall_edges: 0..STALL_LIMIT; -- quiesce edges since the occupancy last fell

-- INDEX ARITHMETIC
function distance(a: Index; b: Index): Index;
begin
  return (a + SPAN - b) % SPAN;
end;

function in_range(i: Index; first: Index; last: Index): boolean;
begin
  return distance(i, first) < distance(last, first);
end;

function load_index(e: LqEntry): Index;
begin
  return (lq_head + (e + LQ_SIZE - lq_head % LQ_SIZE) % LQ_SIZE) % SPAN;
end;

function store_index(s: SqEntry): Index;
begin
  return (sq_head + (s + SQ_SIZE - sq_head % SQ_SIZE) % SQ_SIZE) % SPAN;
end;

-- store s is older than a load dispatched with SQ color c
function store_older(s: Index; c: Index): boolean;
begin
  return distance(c, s) >= 1 & distance(c, s) <= SQ_SIZE;
end;

function store_younger(a: Index; b: Index): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SQ_SIZE;
end;

function load_older(a: Index; b: Index): boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) <= LQ_SIZE;
end;

-- LIVE ENTRIES
-- A squash takes effect one edge after it transfers. The reorder buffer
-- counts the entries as gone from the transfer edge.
function load_dropped(e: LqEntry): boolean;
begin
  return lq[e].valid & retire_port.valid & retire_port.squash
       & in_range(load_index(e), retire_port.squash_load, lq_tail);
end;

function store_dropped(s: SqEntry): boolean;
begin
  return sq[s].valid & retire_port.valid & retire_port.squash
       & in_range(store_index(s), retire_port.squash_store, sq_tail);
end;

function load_live(e: LqEntry): boolean;
begin
  return lq[e].valid & !load_dropped(e);
end;

function store_live(s: SqEntry): boolean;
begin
  return sq[s].valid & !store_dropped(s);
end;

function check_in_pipe(st: Index): boolean;
begin
  return (address_stage.valid & address_stage.index = st)
       | (match_stage.valid & match_stage.store = st);
end;

-- A check whose match waits in the flush register finishes when the flush
-- transfers, when an older match replaces it, or at R1 of the squash.
function check_pending(st: Index): boolean;
begin
  return check_in_pipe(st)
       | (flush.state = FLUSH_PENDING & !isundefined(flush.store) & flush.store = st);
end;

-- PROGRAM ORDER
-- Operations are numbered 0..LQ_SIZE-1 for loads and LQ_SIZE.. for stores.
const
  NO_OP: LQ_SIZE + SQ_SIZE;

type
  Operation: 0..LQ_SIZE + SQ_SIZE;

function older_operation(load: Operation; store: Operation): Operation;
begin
  if load = NO_OP then
    return store;
  end;
  if store = NO_OP then
    return load;
  end;
  if store_older(store_index(store - LQ_SIZE), lq[load].color) then
    return store;
  end;
  return load;
end;

function oldest_unretired(): Operation;
var
  load: Operation;
  store: Operation;
  e: LqEntry;
  s: SqEntry;
begin
  load := NO_OP;
  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if load = NO_OP & load_live(e) then
      if lq[e].status != LOAD_RETIRED then
        load := e;
      end;
    end;
  end;
  store := NO_OP;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store = NO_OP & store_live(s) then
      if !sq[s].retire_sent then
        store := LQ_SIZE + s;
      end;
    end;
  end;
  return older_operation(load, store);
end;

function can_retire(op: Operation): boolean;
var
  index: Index;
begin
  if op = NO_OP then
    return false;
  end;
  if op < LQ_SIZE then
    index := load_index(op);
    return lq[op].status = LOAD_RESULT
         & distance(load_limit, index) >= 1 & distance(load_limit, index) <= LQ_SIZE;
  end;
  return sq[op - LQ_SIZE].address_valid & sq[op - LQ_SIZE].data_sent;
end;

function second_unretired(): Operation;
var
  first: Operation;
  load: Operation;
  store: Operation;
  e: LqEntry;
  s: SqEntry;
begin
  first := oldest_unretired();
  load := NO_OP;
  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if load = NO_OP & e != first & load_live(e) then
      if lq[e].status != LOAD_RETIRED then
        load := e;
      end;
    end;
  end;
  store := NO_OP;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store = NO_OP & LQ_SIZE + s != first & store_live(s) then
      if !sq[s].retire_sent then
        store := LQ_SIZE + s;
      end;
    end;
  end;
  return older_operation(load, store);
end;

-- The reorder buffer retires as much as it may. A load that may retire
-- stays retirable, so waiting longer would add no case.
function retire_count(): 0..2;
begin
  if !can_retire(oldest_unretired()) then
    return 0;
  end;
  if !can_retire(second_unretired()) then
    return 1;
  end;
  return 2;
end;

-- NEIGHBOUR CHECKS
procedure retire_operation(op: Operation);
begin
  if op < LQ_SIZE then
    assert !lq[op].stale "load retires with stale data";
    assert !(exists s: SqEntry do
               store_live(s) & store_older(store_index(s), lq[op].color)
               & (!sq[s].address_valid | check_pending(store_index(s)))
             end) "load retires past an unchecked store";
    lq[op].status := LOAD_RETIRED;
  else
    sq[op - LQ_SIZE].retire_sent := true;
  end;
end;

procedure receive_result(r: ResultReg);
var
  e: LqEntry;
begin
  e := r.load % LQ_SIZE;
  if load_live(e) & load_index(e) = r.load then
    assert lq[e].status = LOAD_IN_PIPE "forward result that no load waits for";
    if r.replay then
      lq[e].status := LOAD_ISSUE;
    else
      lq[e].status := LOAD_RESULT;
    end;
  else
    assert retire_port.valid & retire_port.squash "forward result for a discarded load after the squash window";
  end;
end;

-- Every stale load older than the flushed one must still have an unfinished
-- check ahead of it, or its flush was lost.
procedure receive_flush(load: Index);
var
  e: LqEntry;
begin
  e := load % LQ_SIZE;
  if load_live(e) & load_index(e) = load then
    if flush_seen.valid then
      assert load_older(load, flush_seen.index) "younger flush sent before the squash for an older one";
    end;
    for other: LqEntry do
      if load_live(other) then
        if lq[other].stale & load_older(load_index(other), load) then
          assert exists s: SqEntry do
                   store_live(s) & store_older(store_index(s), lq[other].color)
                   & (!sq[s].address_valid | check_in_pipe(store_index(s)))
                 end "flush skips an older stale load";
        end;
      end;
    end;
    flush_seen.valid := true;
    flush_seen.index := load;
  else
    assert retire_port.valid & retire_port.squash "flush for a discarded load after the squash window";
  end;
end;

-- L1 COMPARE
function compare(load: Index): CompareReg;
var
  r: CompareReg;
  e: LqEntry;
  st: Index;
begin
  e := load % LQ_SIZE;
  assert lq[e].valid & load_index(e) = load "load searches from a free LQ entry";
  assert !lq[e].executed "load issued while executed";
  r.valid := true;
  r.load := load;
  for b: Lane do
    r.writer[b].hit := false;
    undefine r.writer[b].store;
    r.missed[b] := false;
    if lq[e].mask[b] then
      for s: SqEntry do
        st := store_index(s);
        if sq[s].valid & sq[s].address_valid & sq[s].address = lq[e].address & sq[s].mask[b]
           & store_older(st, lq[e].color) then
          if !r.writer[b].hit then
            r.writer[b].hit := true;
            r.writer[b].store := st;
          elsif store_younger(st, r.writer[b].store) then
            r.writer[b].store := st;
          end;
        end;
      end;

      -- ghost: an older store that writes this lane and is younger than the writer
      for s: SqEntry do
        st := store_index(s);
        if sq[s].valid & sq[s].address = lq[e].address & sq[s].mask[b]
           & store_older(st, lq[e].color) then
          if !r.writer[b].hit then
            r.missed[b] := true;
          elsif store_younger(st, r.writer[b].store) then
            r.missed[b] := true;
          end;
        end;
      end;
    end;
  end;
  return r;
end;

-- L1 SELECT
function select(c: CompareReg): SelectReg;
var
  r: SelectReg;
  found: boolean;
  same: boolean;
begin
  r.valid := true;
  r.load := c.load;
  found := false;
  same := true;
  undefine r.store;
  for b: Lane do
    if c.writer[b].hit then
      if !found then
        found := true;
        r.store := c.writer[b].store;
      elsif r.store != c.writer[b].store then
        same := false;
      end;
    end;
  end;
  r.replay := found & (!same | !data_valid[r.store % SQ_SIZE]);
  for b: Lane do
    r.forward[b] := found & !r.replay & c.writer[b].hit;
  end;
  if !found | r.replay then
    undefine r.store;
  end;
  return r;
end;

-- S1 VIOLATION COMPARE
function violation_compare(st: Index): MatchReg;
var
  r: MatchReg;
  s: SqEntry;
  overlap: boolean;
begin
  s := st % SQ_SIZE;
  assert sq[s].valid & store_index(s) = st & sq[s].address_valid "store check on a free SQ entry";
  r.valid := true;
  r.store := st;
  for e: LqEntry do
    r.hit[e] := false;
    if lq[e].valid & lq[e].executed & store_older(st, lq[e].color) & lq[e].address = sq[s].address then
      overlap := false;
      for b: Lane do
        if sq[s].mask[b] & lq[e].mask[b] then
          if !lq[e].fields_valid then
            overlap := true;
          elsif !lq[e].from_store[b] then
            overlap := true;
          elsif distance(lq[e].store_index, st) >= SQ_SIZE then
            overlap := true;
          end;
        end;
      end;
      r.hit[e] := overlap;
    end;
  end;
  return r;
end;

-- RETIRE LIMIT
function retire_limit(): Index;
var
  index: Index;
  e: LqEntry;
  blocked: boolean;
begin
  for k: 0..LQ_SIZE-1 do
    index := (lq_head + k) % SPAN;
    e := index % LQ_SIZE;
    if k < distance(lq_tail, lq_head) then
      blocked := exists s: SqEntry do
                   sq[s].valid & store_older(store_index(s), lq[e].color)
                   & (!sq[s].address_valid | check_pending(store_index(s)))
                 end;
      if flush.state != FLUSH_EMPTY then
        if !load_older(index, flush.load) then
          blocked := true;
        end;
      end;
      if blocked then
        return index;
      end;
    end;
  end;
  return lq_tail;
end;

-- The macro word of a free entry matters only to a load that selected it at
-- the last edge, so the ghost copy is dropped otherwise.
procedure forget_macro_word(s: SqEntry);
begin
  if !select_stage.valid then
    undefine data_copy[s];
  elsif select_stage.replay then
    undefine data_copy[s];
  elsif !(exists b: Lane do select_stage.forward[b] end) then
    undefine data_copy[s];
  elsif select_stage.store % SQ_SIZE != s then
    undefine data_copy[s];
  end;
end;

procedure free_load(e: LqEntry);
begin
  undefine lq[e];
  lq[e].valid := false;
end;

procedure free_store(s: SqEntry);
begin
  if flush.state = FLUSH_PENDING & !isundefined(flush.store) then
    if flush.store % SQ_SIZE = s then
      undefine flush.store;
    end;
  end;
  undefine sq[s];
  sq[s].valid := false;
  data_valid[s] := false;
end;

-- STATE REDUCTION
-- Every index is compared modulo SPAN, so rotating a queue and all indices
-- into it gives an equivalent state. Both queues are rotated to head 0.
procedure rotate(var i: Index; amount: Index);
begin
  if !isundefined(i) then
    i := (i + SPAN - amount) % SPAN;
  end;
end;

procedure rotate_load_indices(amount: Index);
var
  old_lq: array [LqEntry] of LoadEntry;
  old_hit: array [LqEntry] of boolean;
begin
  if amount % LQ_SIZE != 0 then
    old_lq := lq;
    for e: LqEntry do
      lq[e] := old_lq[(e + amount) % LQ_SIZE];
    end;
    if match_stage.valid then
      old_hit := match_stage.hit;
      for e: LqEntry do
        match_stage.hit[e] := old_hit[(e + amount) % LQ_SIZE];
      end;
    end;
  end;
  rotate(lq_head, amount);
  rotate(lq_tail, amount);
  rotate(load_limit, amount);
  rotate(issue_stage.index, amount);
  rotate(compare_stage.load, amount);
  rotate(select_stage.load, amount);
  rotate(read_stage.load, amount);
  rotate(result_stage.load, amount);
  rotate(flush.load, amount);
  rotate(flush_seen.index, amount);
  rotate(retire_port.squash_load, amount);
  rotate(dispatch_stage.lq_index, amount);
  rotate(core_lq_tail, amount);
  for s: SqEntry do
    rotate(sq[s].lq_color, amount);
  end;
end;

procedure rotate_store_indices(amount: Index);
var
  old_sq: array [SqEntry] of StoreEntry;
  old_valid: array [SqEntry] of boolean;
  old_copy: array [SqEntry] of Index;
begin
  if amount % SQ_SIZE != 0 then
    old_sq := sq;
    old_valid := data_valid;
    old_copy := data_copy;
    for s: SqEntry do
      sq[s] := old_sq[(s + amount) % SQ_SIZE];
      data_valid[s] := old_valid[(s + amount) % SQ_SIZE];
      if isundefined(old_copy[(s + amount) % SQ_SIZE]) then
        undefine data_copy[s];
      else
        data_copy[s] := old_copy[(s + amount) % SQ_SIZE];
      end;
    end;
  end;
  for s: SqEntry do
    rotate(data_copy[s], amount);
  end;
  rotate(sq_head, amount);
  rotate(sq_tail, amount);
  rotate(address_stage.index, amount);
  rotate(match_stage.store, amount);
  rotate(flush.store, amount);
  rotate(data_stage.index, amount);
  rotate(drain_stage.index, amount);
  rotate(retire_port.squash_store, amount);
  rotate(dispatch_stage.sq_index, amount);
  rotate(core_sq_tail, amount);
  rotate(select_stage.store, amount);
  for b: Lane do
    rotate(compare_stage.writer[b].store, amount);
  end;
  for e: LqEntry do
    rotate(lq[e].color, amount);
    rotate(lq[e].store_index, amount);
  end;
end;

-- ALLOCATION
procedure allocate_load(address: Address);
var
  e: LqEntry;
begin
  e := lq_tail % LQ_SIZE;
  assert !lq[e].valid "dispatch onto a valid LQ entry";
  undefine lq[e];
  lq[e].valid := true;
  lq[e].color := sq_tail;
  lq[e].address := address;
  for b: Lane do
    lq[e].mask[b] := true;
  end;
  lq[e].executed := false;
  lq[e].fields_valid := false;
  lq[e].status := LOAD_ISSUE;
  lq[e].stale := false;
  lq_tail := (lq_tail + 1) % SPAN;
end;

procedure allocate_store(address: Address; lane: Lane);
var
  s: SqEntry;
begin
  s := sq_tail % SQ_SIZE;
  assert !sq[s].valid "dispatch onto a valid SQ entry";
  forget_macro_word(s);
  undefine sq[s];
  sq[s].valid := true;
  sq[s].address_valid := false;
  sq[s].address := address;
  for b: Lane do
    sq[s].mask[b] := b = lane;
  end;
  sq[s].retired := false;
  sq[s].lq_color := lq_tail;
  sq[s].data_sent := false;
  sq[s].retire_sent := false;
  sq_tail := (sq_tail + 1) % SPAN;
end;

-- CLOCK EDGE
-- issue, address_in and data_in: 0 idle, k the entry k-1
-- retire_in: 0 none, 1 and 2 that many operations, 3 squash at the flushed
-- load, 4 + k squash at LQ entry k (a mispredicted branch just before it)
procedure clock_edge(issue: 0..LQ_SIZE; address_in: 0..SQ_SIZE; data_in: 0..SQ_SIZE;
                     retire_in: 0..3+LQ_SIZE; flush_ready: boolean);
var
  next_compare: CompareReg;
  next_select: SelectReg;
  next_read: ResultReg;
  next_result: ResultReg;
  next_match: MatchReg;
  next_drain: IndexReg;
  next_limit: Index;
  oldest: IndexReg;
  flush_sent: boolean;
  drained: boolean;
  dropped_load: array [LqEntry] of boolean;
  dropped_store: array [SqEntry] of boolean;
  e: LqEntry;
  s: SqEntry;
  index: Index;
  op: Operation;
  marked: 0..2;
  retiring: array [1..2] of Operation;
  squash_load: Index;
  squash_store: Index;
  squash_applied: boolean;
begin
  squash_applied := retire_port.valid & retire_port.squash;

  -- RETIRE DECISION
  -- taken on the state before the edge, like every other input
  for n: 1..2 do
    retiring[n] := NO_OP;
  end;
  if retire_in >= 1 & retire_in <= 2 then
    retiring[1] := oldest_unretired();
    if retire_in = 2 then
      retiring[2] := second_unretired();
    end;
  end;
  undefine squash_load;
  undefine squash_store;
  if retire_in >= 3 then
    if retire_in = 3 then
      squash_load := flush_seen.index;
    else
      squash_load := load_index(retire_in-4);
    end;
    e := squash_load % LQ_SIZE;
    assert load_live(e) & load_index(e) = squash_load "squash at a free LQ entry";
    squash_store := lq[e].color;
  end;

  for n: 1..2 do
    if retiring[n] != NO_OP then
      retire_operation(retiring[n]);
    end;
  end;

  -- OUTPUT TRANSFERS
  if result_stage.valid then
    receive_result(result_stage);
  end;

  flush_sent := flush.state = FLUSH_PENDING & flush_ready;
  if flush_sent then
    receive_flush(flush.load);
  end;

  drained := drain_stage.valid;
  if drained then
    s := drain_stage.index % SQ_SIZE;
    assert drain_stage.index = sq_head "drain out of program order";
    assert sq[s].valid & sq[s].retired "drain of a store that has not retired";
    assert data_copy[s] = drain_stage.index "drain reads another store's data";
  end;

  -- LOAD PIPE
  undefine next_compare;
  next_compare.valid := false;
  if issue_stage.valid then
    next_compare := compare(issue_stage.index);
  end;

  undefine next_select;
  next_select.valid := false;
  if compare_stage.valid then
    next_select := select(compare_stage);
  end;

  undefine next_read;
  next_read.valid := false;
  if select_stage.valid then
    next_read.valid := true;
    next_read.load := select_stage.load;
    next_read.replay := select_stage.replay;
  end;

  next_result := read_stage;

  -- STORE CHECK
  undefine next_match;
  next_match.valid := false;
  if address_stage.valid then
    next_match := violation_compare(address_stage.index);
  end;

  -- Just after R1 the limit still comes from the state before the squash and
  -- can lie past the new tail. No load allocated after the squash exists yet.
  next_limit := retire_limit();

  -- The reorder buffer retires as soon as it may, which covers every later
  -- retire only if the limit never moves back over a load it let through.
  for k: 0..LQ_SIZE-1 do
    index := (lq_head + k) % SPAN;
    e := index % LQ_SIZE;
    if k < distance(lq_tail, lq_head) & !load_dropped(e) & distance(load_limit, index) >= 1
       & distance(load_limit, index) <= LQ_SIZE then
      assert distance(next_limit, index) >= 1 & distance(next_limit, index) <= LQ_SIZE
             "retire limit moves back";
    end;
  end;

  -- DRAIN SELECT
  if drained then
    index := (sq_head + 1) % SPAN;
  else
    index := sq_head;
  end;
  s := index % SQ_SIZE;
  undefine next_drain;
  next_drain.valid := false;
  if distance(sq_tail, sq_head) > distance(index, sq_head) then
    if sq[s].retired & data_valid[s] then
      next_drain.valid := true;
      next_drain.index := index;
    end;
  end;

  -- LQ WRITES FROM THE PIPE
  if issue_stage.valid then
    e := issue_stage.index % LQ_SIZE;
    lq[e].executed := true;
    lq[e].fields_valid := false;
    undefine lq[e].from_store;
    undefine lq[e].store_index;
  end;

  if compare_stage.valid then
    e := compare_stage.load % LQ_SIZE;
    lq[e].fields_valid := true;
    lq[e].from_store := next_select.forward;
    if next_select.replay then
      lq[e].executed := false;
      lq[e].fields_valid := false;
      undefine lq[e].from_store;
      lq[e].stale := false;
    else
      if exists b: Lane do next_select.forward[b] end then
        lq[e].store_index := next_select.store;
      end;
      lq[e].stale := exists b: Lane do lq[e].mask[b] & compare_stage.missed[b] end;
    end;
  end;

  -- The macro word is read at this edge, before any write at the same edge.
  if select_stage.valid & !select_stage.replay then
    e := select_stage.load % LQ_SIZE;
    if exists b: Lane do select_stage.forward[b] end then
      s := select_stage.store % SQ_SIZE;
      if isundefined(data_copy[s]) then
        lq[e].stale := true;
      elsif data_copy[s] != select_stage.store then
        lq[e].stale := true;
      end;
    end;
  end;

  -- STORE DATA WRITE
  if data_stage.valid then
    s := data_stage.index % SQ_SIZE;
    assert sq[s].valid & store_index(s) = data_stage.index "store data for a free SQ entry";
    data_copy[s] := data_stage.index;
    data_valid[s] := true;
  end;

  -- DRAIN HANDSHAKE
  if drained then
    free_store(sq_head % SQ_SIZE);
    sq_head := (sq_head + 1) % SPAN;
  end;

  -- RETIRE AND SQUASH FROM THE PORT REGISTER
  for k: LqEntry do
    dropped_load[k] := load_dropped(k);
  end;
  for k: SqEntry do
    dropped_store[k] := store_dropped(k);
  end;

  if retire_port.valid & !retire_port.squash then
    for n: 1..2 do
      if n <= retire_port.loads then
        e := lq_head % LQ_SIZE;
        assert lq[e].valid & lq[e].status = LOAD_RETIRED "retire of a load the reorder buffer kept";
        free_load(e);
        lq_head := (lq_head + 1) % SPAN;
      end;
    end;
    marked := 0;
    for k: 0..SQ_SIZE-1 do
      s := (sq_head + k) % SQ_SIZE;
      if k < distance(sq_tail, sq_head) & marked < retire_port.stores then
        if !sq[s].retired then
          assert sq[s].retire_sent "retire of a store the reorder buffer kept";
          sq[s].retired := true;
          marked := marked + 1;
        end;
      end;
    end;
    assert marked = retire_port.stores "store retire count";
  end;

  if retire_port.valid & retire_port.squash then
    for k: LqEntry do
      if dropped_load[k] then
        free_load(k);
      end;
    end;
    for k: SqEntry do
      if dropped_store[k] then
        assert !sq[k].retired "squash discards a retired store";
        free_store(k);
      end;
    end;
    lq_tail := retire_port.squash_load;
    sq_tail := retire_port.squash_store;

    -- kill every stage that holds a discarded operation
    if next_compare.valid then
      if dropped_load[next_compare.load % LQ_SIZE] then
        undefine next_compare;
        next_compare.valid := false;
      end;
    end;
    if next_select.valid then
      if dropped_load[next_select.load % LQ_SIZE] then
        undefine next_select;
        next_select.valid := false;
      end;
    end;
    if next_read.valid then
      if dropped_load[next_read.load % LQ_SIZE] then
        undefine next_read;
        next_read.valid := false;
      end;
    end;
    if next_result.valid then
      if dropped_load[next_result.load % LQ_SIZE] then
        undefine next_result;
        next_result.valid := false;
      end;
    end;
    if next_match.valid then
      if dropped_store[next_match.store % SQ_SIZE] then
        undefine next_match;
        next_match.valid := false;
      else
        for k: LqEntry do
          if dropped_load[k] then
            next_match.hit[k] := false;
          end;
        end;
      end;
    end;
  end;

  -- S2 OLDEST MATCH
  undefine oldest;
  oldest.valid := false;
  if match_stage.valid then
    if !dropped_store[match_stage.store % SQ_SIZE] then
      for k: 0..LQ_SIZE-1 do
        index := (lq_head + k) % SPAN;
        e := index % LQ_SIZE;
        if !oldest.valid & match_stage.hit[e] & !dropped_load[e] then
          assert lq[e].valid & load_index(e) = index "flush match on a free LQ entry";
          oldest.valid := true;
          oldest.index := index;
        end;
      end;
    end;
  end;

  -- FLUSH REGISTER
  -- After a flush has transferred, the register takes only older loads until
  -- the squash for it arrives.
  if flush_sent then
    flush.state := FLUSH_SENT;
    undefine flush.store;
  end;
  if flush.state != FLUSH_EMPTY then
    if dropped_load[flush.load % LQ_SIZE] then
      undefine flush;
      flush.state := FLUSH_EMPTY;
    end;
  end;
  if oldest.valid then
    if flush.state = FLUSH_EMPTY then
      flush.state := FLUSH_PENDING;
      flush.load := oldest.index;
      flush.store := match_stage.store;
    elsif load_older(oldest.index, flush.load) then
      flush.state := FLUSH_PENDING;
      flush.load := oldest.index;
      flush.store := match_stage.store;
    end;
  end;

  -- STAGE REGISTERS
  compare_stage := next_compare;
  select_stage := next_select;
  read_stage := next_read;
  result_stage := next_result;
  match_stage := next_match;
  drain_stage := next_drain;
  load_limit := next_limit;
  undefine address_stage;
  address_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;

  -- INPUT TRANSFERS
  undefine issue_stage;
  issue_stage.valid := false;
  if issue != 0 then
    e := issue - 1;
    issue_stage.valid := true;
    issue_stage.index := load_index(e);
    lq[e].status := LOAD_IN_PIPE;
  end;

  -- the address is visible to load searches from this edge
  if address_in != 0 then
    s := address_in - 1;
    sq[s].address_valid := true;
    address_stage.valid := true;
    address_stage.index := store_index(s);
  end;

  if data_in != 0 then
    s := data_in - 1;
    sq[s].data_sent := true;
    data_stage.valid := true;
    data_stage.index := store_index(s);
  end;

  -- retire port, applied at the next edge
  undefine retire_port;
  retire_port.valid := false;
  if retire_in = 1 | retire_in = 2 then
    retire_port.valid := true;
    retire_port.squash := false;
    retire_port.loads := 0;
    retire_port.stores := 0;
    for n: 1..2 do
      if n <= retire_in then
        op := retiring[n];
        if op < LQ_SIZE then
          retire_port.loads := retire_port.loads + 1;
        else
          retire_port.stores := retire_port.stores + 1;
        end;
      end;
    end;
  elsif retire_in >= 3 then
    retire_port.valid := true;
    retire_port.squash := true;
    retire_port.squash_load := squash_load;
    retire_port.squash_store := squash_store;
    core_lq_tail := squash_load;
    core_sq_tail := squash_store;
    if flush_seen.valid then
      if in_range(flush_seen.index, retire_port.squash_load, lq_tail) then
        undefine flush_seen;
        flush_seen.valid := false;
      end;
    end;
  end;

  -- DISPATCH ALLOCATION
  -- A group sent at the squash edge is dropped when the squash applies.
  -- Later groups take the tails that the squash restored.
  if dispatch_stage.valid then
    if !squash_applied then
      assert dispatch_stage.lq_index = lq_tail & dispatch_stage.sq_index = sq_tail
             "group allocated at other indices than the core counts";
      if dispatch_stage.store then
        allocate_store(dispatch_stage.address, dispatch_stage.lane);
      else
        allocate_load(dispatch_stage.address);
      end;
    end;
    undefine dispatch_stage;
    dispatch_stage.valid := false;
  end;

  for k: SqEntry do
    if !sq[k].valid then
      forget_macro_word(k);
    end;
  end;

  rotate_load_indices(lq_head);
  rotate_store_indices(sq_head);
end;

-- The cheap tests come first because every guard is evaluated for every
-- input combination in every state.
function edge_allowed(issue: 0..LQ_SIZE; address_in: 0..SQ_SIZE; data_in: 0..SQ_SIZE;
                      squash: 0..1+LQ_SIZE; flush_ready: boolean): boolean;
var
  e: LqEntry;
  s: SqEntry;
begin
  if flush_ready & flush.state != FLUSH_PENDING then
    return false;
  end;
  if squash = 1 & !flush_seen.valid then
    return false;
  end;
  if squash >= 2 then
    if issue != 0 | data_in != 0 then
      return false;
    end;
    e := squash - 2;
    if !lq[e].valid then
      return false;
    end;
    if lq[e].status = LOAD_RETIRED | load_dropped(e) then
      return false;
    end;
  end;
  if issue != 0 then
    e := issue - 1;
    if !lq[e].valid then
      return false;
    end;
    if lq[e].status != LOAD_ISSUE | load_dropped(e) then
      return false;
    end;
  end;
  if address_in != 0 then
    s := address_in - 1;
    if !sq[s].valid then
      return false;
    end;
    if sq[s].address_valid | store_dropped(s) then
      return false;
    end;
  end;
  if data_in != 0 then
    s := data_in - 1;
    if !sq[s].valid then
      return false;
    end;
    if sq[s].data_sent | store_dropped(s) then
      return false;
    end;
  end;
  return true;
end;

-- squash: 0 none, 1 at the flushed load, 2 + k at LQ entry k
-- The reorder buffer retires as much as it may at every edge without a
-- squash. A squash at a branch takes no load issue or store data at its own
-- edge, to keep the run short. The squash at a flushed load takes every
-- input.
procedure step(issue: 0..LQ_SIZE; address_in: 0..SQ_SIZE; data_in: 0..SQ_SIZE;
               squash: 0..1+LQ_SIZE; flush_ready: boolean);
begin
  if squash = 0 then
    clock_edge(issue, address_in, data_in, retire_count(), flush_ready);
  else
    clock_edge(issue, address_in, data_in, squash + 2, flush_ready);
  end;
end;

ruleset issue: 0..LQ_SIZE; address_in: 0..SQ_SIZE; data_in: 0..SQ_SIZE;
        squash: 0..1+LQ_SIZE; flush_ready: boolean do
rule "clock edge"
  !quiescing & edge_allowed(issue, address_in, data_in, squash, flush_ready)
==>
begin
  step(issue, address_in, data_in, squash, flush_ready);
end;
end;

-- QUIESCE
-- From any state the front end may stop with no mispredicted branch left.
-- The neighbours then send every input at the first edge it is allowed and
-- take every output at once. The flush squash is sent as soon as the flush
-- arrives, and no other squash follows. The occupancy must fall at least
-- every STALL_LIMIT edges until the queues and the flush register are empty.
function first_issue(): 0..LQ_SIZE;
var
  e: LqEntry;
begin
  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if load_live(e) & lq[e].status = LOAD_ISSUE then
      return e + 1;
    end;
  end;
  return 0;
end;

function first_address(): 0..SQ_SIZE;
var
  s: SqEntry;
begin
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store_live(s) & !sq[s].address_valid then
      return s + 1;
    end;
  end;
  return 0;
end;

function first_data(): 0..SQ_SIZE;
var
  s: SqEntry;
begin
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store_live(s) & !sq[s].data_sent then
      return s + 1;
    end;
  end;
  return 0;
end;

function occupancy(): 0..LQ_SIZE+SQ_SIZE+2;
var
  count: 0..LQ_SIZE+SQ_SIZE+2;
begin
  count := distance(lq_tail, lq_head) + distance(sq_tail, sq_head);
  if flush.state != FLUSH_EMPTY then
    count := count + 1;
  end;
  if dispatch_stage.valid then
    count := count + 1;
  end;
  return count;
end;

procedure quiesce_edge();
var
  squash: 0..1+LQ_SIZE;
  before: 0..LQ_SIZE+SQ_SIZE+2;
begin
  squash := 0;
  if flush_seen.valid then
    squash := 1;
  end;
  before := occupancy();
  step(first_issue(), first_address(), first_data(), squash, flush.state = FLUSH_PENDING);

  if occupancy() < before then
    stall_edges := 0;
  else
    stall_edges := stall_edges + 1;
  end;

  -- back to a state of the normal search once everything has left
  if lq_head = lq_tail & sq_head = sq_tail & flush.state = FLUSH_EMPTY then
    quiescing := false;
    undefine stall_edges;
  end;
end;

-- A group in the dispatch register is allocated at the next edge whatever
-- the inputs, so quiescing from the state after that edge covers this one
-- with one edge more.
rule "dispatch stops"
  !quiescing & !dispatch_stage.valid
==>
begin
  quiescing := true;
  stall_edges := 0;

  -- Stale marks are dropped to merge states. The normal search checks data
  -- on the same edges.
  for e: LqEntry do
    if lq[e].valid then
      lq[e].stale := false;
    end;
  end;

  quiesce_edge();
end;

rule "quiesce edge"
  quiescing
==>
begin
  quiesce_edge();
end;

-- DISPATCH
-- A group transfers at the edge before the rule fires and is allocated at the
-- next one. The core counts a group sent at the squash edge as dropped and
-- sends only groups of the new path after it. Loads read both lanes and
-- stores write one, so every store overlaps every load of its word.
procedure send_group();
begin
  dispatch_stage.valid := true;
  if retire_port.valid & retire_port.squash then
    undefine dispatch_stage.lq_index;
    undefine dispatch_stage.sq_index;
  else
    dispatch_stage.lq_index := core_lq_tail;
    dispatch_stage.sq_index := core_sq_tail;
    if dispatch_stage.store then
      core_sq_tail := (core_sq_tail + 1) % SPAN;
    else
      core_lq_tail := (core_lq_tail + 1) % SPAN;
    end;
  end;
end;

ruleset address: Address do
rule "dispatch load"
  !quiescing & !dispatch_stage.valid & distance(lq_tail, lq_head) < LQ_SIZE
==>
begin
  undefine dispatch_stage;
  dispatch_stage.store := false;
  dispatch_stage.address := address;
  send_group();
end;
end;

ruleset address: Address; lane: Lane do
rule "dispatch store"
  !quiescing & !dispatch_stage.valid & distance(sq_tail, sq_head) < SQ_SIZE
==>
begin
  undefine dispatch_stage;
  dispatch_stage.store := true;
  dispatch_stage.address := address;
  dispatch_stage.lane := lane;
  send_group();
end;
end;

startstate "reset"
begin
  for e: LqEntry do
    undefine lq[e];
    lq[e].valid := false;
  end;
  for s: SqEntry do
    undefine sq[s];
    sq[s].valid := false;
    data_valid[s] := false;
  end;
  undefine data_copy;
  lq_head := 0;
  lq_tail := 0;
  sq_head := 0;
  sq_tail := 0;
  undefine issue_stage;
  issue_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  undefine select_stage;
  select_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine result_stage;
  result_stage.valid := false;
  undefine address_stage;
  address_stage.valid := false;
  undefine match_stage;
  match_stage.valid := false;
  undefine flush;
  flush.state := FLUSH_EMPTY;
  undefine data_stage;
  data_stage.valid := false;
  undefine drain_stage;
  drain_stage.valid := false;
  undefine retire_port;
  retire_port.valid := false;
  load_limit := 0;
  undefine flush_seen;
  flush_seen.valid := false;
  undefine dispatch_stage;
  dispatch_stage.valid := false;
  core_lq_tail := 0;
  core_sq_tail := 0;
  quiescing := false;
  undefine stall_edges;
end;

-- PROPERTIES
invariant "queue occupancy"
  distance(lq_tail, lq_head) <= LQ_SIZE & distance(sq_tail, sq_head) <= SQ_SIZE;

-- PROGRESS
invariant "every load retires or is discarded"
  !quiescing | stall_edges < STALL_LIMIT | lq_head = lq_tail;

invariant "the flush register empties"
  !quiescing | stall_edges < STALL_LIMIT | flush.state = FLUSH_EMPTY;

invariant "every store drains"
  !quiescing | stall_edges < STALL_LIMIT | sq_head = sq_tail;
