-- SIZES
const
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  SPAN: 4;                 -- index range including the wrap bit

type
  Index: 0..SPAN-1;
  LqEntry: 0..LQ_SIZE-1;
  SqEntry: 0..SQ_SIZE-1;
  Lane: scalarset(2);
  Address: scalarset(2);
  Pipe: 0..1;
  Mask: array [Lane] of boolean;

  LoadStatus: enum { LOAD_RESPONSE, LOAD_WAIT, LOAD_ISSUE, LOAD_IN_FLIGHT, LOAD_RESULT };

  -- QUEUE ENTRIES
  LoadEntry: record
    valid: boolean;
    color: Index;          -- SQ tail at dispatch
    address: Address;
    mask: Mask;
    executed: boolean;
    from_store: Mask;
    store_index: Index;
    status: LoadStatus;    -- as the reorder buffer sees it
    wait: boolean;
    wait_store: Index;
    pipe: Pipe;
    wrong_path: boolean;
    stale: boolean;        -- took a byte that is not the youngest older store's
  end;

  StoreEntry: record
    valid: boolean;
    address_valid: boolean;
    address: Address;
    mask: Mask;
    data_valid: boolean;
    retired: boolean;
    lq_color: Index;       -- LQ tail at dispatch
    response: boolean;     -- dispatch response not yet sent
    wrong_path: boolean;
  end;

  -- OUTPUT PORTS
  ResultPort: record
    valid: boolean;
    load: Index;
    replay: boolean;
    discarded: boolean;    -- for an entry that a squash discarded
  end;

  FlushState: enum { FLUSH_EMPTY, FLUSH_PENDING, FLUSH_SENT };

  FlushPort: record
    state: FlushState;
    load: Index;
    discarded: boolean;
  end;

  IndexReg: record
    valid: boolean;
    index: Index;
  end;

  -- edges at which results for discarded entries may still transfer
  SquashWindow: enum { WINDOW_CLOSED, WINDOW_R0, WINDOW_R1 };

var
  lq: array [LqEntry] of LoadEntry;
  sq: array [SqEntry] of StoreEntry;
  lq_head: Index;
  lq_tail: Index;
  sq_head: Index;
  sq_tail: Index;

  result: array [Pipe] of ResultPort;
  flush: FlushPort;
  discarded_response: boolean;  -- a dispatch response for a discarded group
  window: SquashWindow;

  flush_seen: IndexReg;      -- flush received, squash not yet sent
  drain_next: Index;         -- next store the L1 expects
  core_lq_tail: Index;       -- next indices as the core counts them
  core_sq_tail: Index;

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

function load_at(i: Index): boolean;
begin
  return lq[i % LQ_SIZE].valid & load_index(i % LQ_SIZE) = i;
end;

function store_at(i: Index): boolean;
begin
  return sq[i % SQ_SIZE].valid & store_index(i % SQ_SIZE) = i;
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
  s: SqEntry;
begin
  load := NO_OP;
  if lq_head != lq_tail then
    load := lq_head % LQ_SIZE;
  end;
  store := NO_OP;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store = NO_OP & k < distance(sq_tail, sq_head) then
      if !sq[s].retired then
        store := LQ_SIZE + s;
      end;
    end;
  end;
  return older_operation(load, store);
end;

function oldest_without_response(): Operation;
var
  load: Operation;
  store: Operation;
  e: LqEntry;
  s: SqEntry;
begin
  load := NO_OP;
  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if load = NO_OP & k < distance(lq_tail, lq_head) then
      if lq[e].status = LOAD_RESPONSE then
        load := e;
      end;
    end;
  end;
  store := NO_OP;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store = NO_OP & k < distance(sq_tail, sq_head) then
      if sq[s].response then
        store := LQ_SIZE + s;
      end;
    end;
  end;
  return older_operation(load, store);
end;

function oldest_wrong_path(): Operation;
var
  load: Operation;
  store: Operation;
  e: LqEntry;
  s: SqEntry;
begin
  load := NO_OP;
  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if load = NO_OP & k < distance(lq_tail, lq_head) then
      if lq[e].wrong_path then
        load := e;
      end;
    end;
  end;
  store := NO_OP;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if store = NO_OP & k < distance(sq_tail, sq_head) then
      if sq[s].wrong_path then
        store := LQ_SIZE + s;
      end;
    end;
  end;
  return older_operation(load, store);
end;

-- RETIRE LIMIT
function retire_limit(): Index;
var
  index: Index;
  e: LqEntry;
begin
  for k: 0..LQ_SIZE-1 do
    index := (lq_head + k) % SPAN;
    e := index % LQ_SIZE;
    if k < distance(lq_tail, lq_head) then
      if exists s: SqEntry do
           sq[s].valid & !sq[s].address_valid & store_older(store_index(s), lq[e].color)
         end then
        return index;
      end;
      if flush.state != FLUSH_EMPTY & !flush.discarded then
        if !load_older(index, flush.load) then
          return index;
        end;
      end;
    end;
  end;
  return lq_tail;
end;

-- STATE REDUCTION
-- Every index is compared modulo SPAN, so rotating a queue and all indices
-- into it gives an equivalent state. Both queues are kept at head 0.
procedure rotate(var i: Index; amount: Index);
begin
  if !isundefined(i) then
    i := (i + SPAN - amount) % SPAN;
  end;
end;

procedure rotate_load_indices(amount: Index);
var
  old_lq: array [LqEntry] of LoadEntry;
begin
  if amount % LQ_SIZE != 0 then
    old_lq := lq;
    for e: LqEntry do
      lq[e] := old_lq[(e + amount) % LQ_SIZE];
    end;
  end;
  rotate(lq_head, amount);
  rotate(lq_tail, amount);
  for p: Pipe do
    rotate(result[p].load, amount);
  end;
  rotate(flush.load, amount);
  rotate(flush_seen.index, amount);
  rotate(core_lq_tail, amount);
  for s: SqEntry do
    rotate(sq[s].lq_color, amount);
  end;
end;

procedure rotate_store_indices(amount: Index);
var
  old_sq: array [SqEntry] of StoreEntry;
begin
  if amount % SQ_SIZE != 0 then
    old_sq := sq;
    for s: SqEntry do
      sq[s] := old_sq[(s + amount) % SQ_SIZE];
    end;
  end;
  rotate(sq_head, amount);
  rotate(sq_tail, amount);
  rotate(drain_next, amount);
  rotate(core_sq_tail, amount);
  for e: LqEntry do
    rotate(lq[e].color, amount);
    rotate(lq[e].store_index, amount);
    rotate(lq[e].wait_store, amount);
  end;
end;

procedure free_load(e: LqEntry);
begin
  undefine lq[e];
  lq[e].valid := false;
end;

procedure free_store(s: SqEntry);
begin
  undefine sq[s];
  sq[s].valid := false;
end;

-- SQUASH
-- Messages already in the output registers for discarded entries are marked.
-- They may still transfer at R0 and R1, and only groups sent from R1 on are
-- allocated, from the restored tails.
procedure squash(first_load: Index; first_store: Index);
var
  e: LqEntry;
  s: SqEntry;
  pending: Operation;
begin
  pending := oldest_without_response();
  if pending != NO_OP then
    if pending < LQ_SIZE then
      if in_range(load_index(pending), first_load, lq_tail) then
        discarded_response := true;
      end;
    elsif in_range(store_index(pending - LQ_SIZE), first_store, sq_tail) then
      discarded_response := true;
    end;
  end;

  for p: Pipe do
    if result[p].valid then
      if in_range(result[p].load, first_load, lq_tail) then
        result[p].discarded := true;
      end;
    end;
  end;

  if flush.state != FLUSH_EMPTY then
    if in_range(flush.load, first_load, lq_tail) then
      if flush.state = FLUSH_PENDING then
        flush.discarded := true;
      else
        undefine flush;
        flush.state := FLUSH_EMPTY;
      end;
    end;
  end;

  if flush_seen.valid then
    if in_range(flush_seen.index, first_load, lq_tail) then
      undefine flush_seen;
      flush_seen.valid := false;
    end;
  end;

  for k: 0..LQ_SIZE-1 do
    e := (lq_head + k) % LQ_SIZE;
    if k < distance(lq_tail, lq_head) then
      if in_range(load_index(e), first_load, lq_tail) then
        free_load(e);
      end;
    end;
  end;
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if k < distance(sq_tail, sq_head) then
      if in_range(store_index(s), first_store, sq_tail) then
        assert !sq[s].retired "squash discards a retired store";
        free_store(s);
      end;
    end;
  end;
  lq_tail := first_load;
  sq_tail := first_store;
  core_lq_tail := first_load;
  core_sq_tail := first_store;
  window := WINDOW_R0;
end;

-- Results for discarded entries that have not transferred by R1 leave
-- without a transfer.
procedure close_window();
begin
  for p: Pipe do
    if result[p].valid then
      if result[p].discarded then
        undefine result[p];
        result[p].valid := false;
      end;
    end;
  end;
  if flush.state != FLUSH_EMPTY then
    if flush.discarded then
      undefine flush;
      flush.state := FLUSH_EMPTY;
    end;
  end;
  discarded_response := false;
  window := WINDOW_CLOSED;
end;

-- DISPATCH
-- A group sent at the squash edge is dropped by the core and discarded by the
-- block whatever it holds. A group sent at R1 is allocated at R2, after the
-- last result for a discarded entry could transfer, so it closes the window.
-- Loads read both lanes. A load may be told to wait for the youngest store
-- whose address has not transferred.
function unresolved_store(): boolean;
begin
  return exists s: SqEntry do sq[s].valid & !sq[s].address_valid end;
end;

function youngest_unresolved(): Index;
var
  index: Index;
  s: SqEntry;
begin
  for k: 0..SQ_SIZE-1 do
    s := (sq_head + k) % SQ_SIZE;
    if k < distance(sq_tail, sq_head) then
      if !sq[s].address_valid then
        index := store_index(s);
      end;
    end;
  end;
  return index;
end;

ruleset address: Address; mispredict: boolean; wait: boolean do
rule "dispatch load"
  distance(lq_tail, lq_head) < LQ_SIZE
  & (!wait | unresolved_store())
  & (!mispredict | oldest_wrong_path() = NO_OP)
==>
var
  e: LqEntry;
begin
  if window = WINDOW_R1 then
    close_window();
  end;
  if window != WINDOW_R0 then
    core_lq_tail := (core_lq_tail + 1) % SPAN;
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
    lq[e].stale := false;
    lq[e].status := LOAD_RESPONSE;
    lq[e].wait := wait;
    if wait then
      lq[e].wait_store := youngest_unresolved();
    end;
    lq[e].wrong_path := mispredict | oldest_wrong_path() != NO_OP;
    lq_tail := (lq_tail + 1) % SPAN;
  end;
end;
end;

ruleset address: Address; lane: Lane; both: boolean; mispredict: boolean do
rule "dispatch store"
  distance(sq_tail, sq_head) < SQ_SIZE
  & (!mispredict | oldest_wrong_path() = NO_OP)
==>
var
  s: SqEntry;
begin
  if window = WINDOW_R1 then
    close_window();
  end;
  if window != WINDOW_R0 then
    core_sq_tail := (core_sq_tail + 1) % SPAN;
    s := sq_tail % SQ_SIZE;
    assert !sq[s].valid "dispatch onto a valid SQ entry";
    undefine sq[s];
    sq[s].valid := true;
    sq[s].address_valid := false;
    sq[s].address := address;
    for b: Lane do
      sq[s].mask[b] := both | b = lane;
    end;
    sq[s].data_valid := false;
    sq[s].retired := false;
    sq[s].lq_color := lq_tail;
    sq[s].response := true;
    sq[s].wrong_path := mispredict | oldest_wrong_path() != NO_OP;
    sq_tail := (sq_tail + 1) % SPAN;
  end;
end;
end;

-- A wait names the store by index. The reorder buffer waits only while that
-- index holds a store older than the load whose address has not been sent.
rule "dispatch response"
  oldest_without_response() != NO_OP
==>
var
  op: Operation;
  e: LqEntry;
begin
  op := oldest_without_response();
  if op < LQ_SIZE then
    e := op;
    if lq[e].wait then
      if store_at(lq[e].wait_store) & store_older(lq[e].wait_store, lq[e].color) then
        if !sq[lq[e].wait_store % SQ_SIZE].address_valid then
          lq[e].status := LOAD_WAIT;
        end;
      end;
    end;
    if lq[e].status = LOAD_RESPONSE then
      lq[e].status := LOAD_ISSUE;
      undefine lq[e].wait_store;
    end;
    undefine lq[e].wait;
  else
    sq[op - LQ_SIZE].response := false;
  end;
end;

rule "discarded dispatch response"
  discarded_response
==>
begin
  assert window != WINDOW_CLOSED "dispatch response for a discarded group after the squash window";
  discarded_response := false;
end;

-- LOAD ISSUE AND FORWARD RESULT
ruleset p: Pipe; e: LqEntry do
rule "load issue"
  lq[e].valid & lq[e].status = LOAD_ISSUE & !result[p].valid
==>
var
  writer: array [Lane] of IndexReg;
  missed: Mask;
  st: Index;
  found: boolean;
  same: boolean;
  store: Index;
  replay: boolean;
begin
  -- youngest older writer per lane
  for b: Lane do
    writer[b].valid := false;
    undefine writer[b].index;
    missed[b] := false;
    if lq[e].mask[b] then
      for s: SqEntry do
        st := store_index(s);
        if sq[s].valid & sq[s].address_valid & sq[s].address = lq[e].address & sq[s].mask[b]
           & store_older(st, lq[e].color) then
          if !writer[b].valid then
            writer[b].valid := true;
            writer[b].index := st;
          elsif store_younger(st, writer[b].index) then
            writer[b].index := st;
          end;
        end;
      end;

      -- ghost: the cache, or the writer, is older than a store to this lane
      for s: SqEntry do
        st := store_index(s);
        if sq[s].valid & sq[s].address = lq[e].address & sq[s].mask[b]
           & store_older(st, lq[e].color) then
          if !writer[b].valid then
            missed[b] := true;
          elsif store_younger(st, writer[b].index) then
            missed[b] := true;
          end;
        end;
      end;
    end;
  end;

  -- forward or replay
  found := false;
  same := true;
  undefine store;
  for b: Lane do
    if writer[b].valid then
      if !found then
        found := true;
        store := writer[b].index;
      elsif store != writer[b].index then
        same := false;
      end;
    end;
  end;
  replay := found & (!same | !sq[store % SQ_SIZE].data_valid);

  undefine result[p];
  result[p].valid := true;
  result[p].load := load_index(e);
  result[p].replay := replay;
  result[p].discarded := false;
  lq[e].status := LOAD_IN_FLIGHT;
  lq[e].pipe := p;
  if replay then
    lq[e].executed := false;
    lq[e].stale := false;
    undefine lq[e].from_store;
    undefine lq[e].store_index;
  else
    lq[e].executed := true;
    lq[e].stale := exists b: Lane do missed[b] end;
    for b: Lane do
      lq[e].from_store[b] := writer[b].valid;
    end;
    if found then
      lq[e].store_index := store;
    else
      undefine lq[e].store_index;
    end;
  end;
end;
end;

ruleset p: Pipe do
rule "forward result"
  result[p].valid
==>
var
  e: LqEntry;
  expected: boolean;
begin
  e := result[p].load % LQ_SIZE;
  expected := load_at(result[p].load) & lq[e].status = LOAD_IN_FLIGHT & lq[e].pipe = p;
  if result[p].discarded then
    assert window != WINDOW_CLOSED "forward result for a discarded load after the squash window";
    assert !expected "discarded forward result matches a live load";
  else
    assert expected "forward result that no load waits for";
    undefine lq[e].pipe;
    if result[p].replay then
      lq[e].status := LOAD_ISSUE;
    else
      lq[e].status := LOAD_RESULT;
    end;
  end;
  undefine result[p];
  result[p].valid := false;
end;
end;

-- STORE ADDRESS AND VIOLATION CHECK
ruleset s: SqEntry do
rule "store address"
  sq[s].valid & !sq[s].response & !sq[s].address_valid & !sq[s].wrong_path
==>
var
  st: Index;
  index: Index;
  e: LqEntry;
  hit: boolean;
  oldest: IndexReg;
begin
  st := store_index(s);
  sq[s].address_valid := true;

  -- oldest younger executed load that took an overlapping byte elsewhere
  undefine oldest;
  oldest.valid := false;
  for k: 0..LQ_SIZE-1 do
    index := (lq_head + k) % SPAN;
    e := index % LQ_SIZE;
    if k < distance(lq_tail, lq_head) & !oldest.valid then
      if lq[e].executed & store_older(st, lq[e].color) & lq[e].address = sq[s].address then
        hit := false;
        for b: Lane do
          if sq[s].mask[b] & lq[e].mask[b] then
            if !lq[e].from_store[b] then
              hit := true;
            elsif distance(lq[e].store_index, st) >= SQ_SIZE then
              hit := true;
            end;
          end;
        end;
        if hit then
          oldest.valid := true;
          oldest.index := index;
        end;
      end;
    end;
  end;

  -- flush register keeps the oldest; after a flush it takes only older loads
  if oldest.valid then
    if flush.state = FLUSH_EMPTY | flush.discarded then
      flush.state := FLUSH_PENDING;
      flush.load := oldest.index;
      flush.discarded := false;
    elsif load_older(oldest.index, flush.load) then
      flush.state := FLUSH_PENDING;
      flush.load := oldest.index;
    end;
  end;

  -- loads told to wait for this store may issue
  for k: LqEntry do
    if lq[k].valid then
      if lq[k].status = LOAD_WAIT then
        if lq[k].wait_store = st then
          lq[k].status := LOAD_ISSUE;
          undefine lq[k].wait_store;
        end;
      end;
    end;
  end;
end;
end;

ruleset s: SqEntry do
rule "store data"
  sq[s].valid & !sq[s].response & !sq[s].data_valid
==>
begin
  sq[s].data_valid := true;
end;
end;

-- FLUSH
rule "flush"
  flush.state = FLUSH_PENDING
==>
begin
  if flush.discarded then
    assert window != WINDOW_CLOSED "flush for a discarded load after the squash window";
    undefine flush;
    flush.state := FLUSH_EMPTY;
  else
    assert load_at(flush.load) "flush names a free LQ entry";
    if flush_seen.valid then
      assert load_older(flush.load, flush_seen.index) "younger flush sent before the squash for an older one";
    end;
    flush_seen.valid := true;
    flush_seen.index := flush.load;
    flush.state := FLUSH_SENT;
  end;
end;

-- RETIRE AND SQUASH
-- ret_ready is low only in reset, so retire and squash need nothing else
-- from the block.
function load_may_retire(op: Operation): boolean;
begin
  return op < LQ_SIZE & lq[op].status = LOAD_RESULT & !lq[op].wrong_path
       & retire_limit() != load_index(op);
end;

function store_may_retire(op: Operation): boolean;
begin
  return op != NO_OP & op >= LQ_SIZE & !sq[op - LQ_SIZE].wrong_path
       & sq[op - LQ_SIZE].address_valid & sq[op - LQ_SIZE].data_valid;
end;

rule "retire load"
  load_may_retire(oldest_unretired())
==>
var
  e: LqEntry;
begin
  e := oldest_unretired();
  assert !(flush_seen.valid & flush_seen.index = load_index(e)) "flushed load below the retire limit";
  assert !lq[e].stale "load retires with stale data";
  free_load(e);
  lq_head := (lq_head + 1) % SPAN;
  rotate_load_indices(lq_head);
end;

rule "retire store"
  store_may_retire(oldest_unretired())
==>
begin
  sq[oldest_unretired() - LQ_SIZE].retired := true;
end;

rule "squash at mispredicted branch"
  oldest_wrong_path() != NO_OP
==>
var
  op: Operation;
begin
  op := oldest_wrong_path();
  if op < LQ_SIZE then
    squash(load_index(op), lq[op].color);
  else
    squash(sq[op - LQ_SIZE].lq_color, store_index(op - LQ_SIZE));
  end;
end;

rule "squash at flushed load"
  flush_seen.valid
==>
var
  e: LqEntry;
begin
  e := flush_seen.index % LQ_SIZE;
  assert load_at(flush_seen.index) "flushed load no longer in the LQ";
  squash(flush_seen.index, lq[e].color);
end;

rule "edge after the squash"
  window = WINDOW_R0
==>
begin
  window := WINDOW_R1;
end;

rule "squash window closes"
  window = WINDOW_R1
==>
begin
  close_window();
end;

-- DRAIN
rule "drain"
  sq_head != sq_tail & sq[sq_head % SQ_SIZE].retired
==>
var
  s: SqEntry;
begin
  s := sq_head % SQ_SIZE;
  assert sq_head = drain_next "drain out of program order";
  assert sq[s].data_valid "drain without data";
  free_store(s);
  sq_head := (sq_head + 1) % SPAN;
  drain_next := (drain_next + 1) % SPAN;
  rotate_store_indices(sq_head);
end;

-- RESET
startstate "reset"
begin
  for e: LqEntry do
    undefine lq[e];
    lq[e].valid := false;
  end;
  for s: SqEntry do
    undefine sq[s];
    sq[s].valid := false;
  end;
  lq_head := 0;
  lq_tail := 0;
  sq_head := 0;
  sq_tail := 0;
  for p: Pipe do
    undefine result[p];
    result[p].valid := false;
  end;
  undefine flush;
  flush.state := FLUSH_EMPTY;
  discarded_response := false;
  window := WINDOW_CLOSED;
  undefine flush_seen;
  flush_seen.valid := false;
  drain_next := 0;
  core_lq_tail := 0;
  core_sq_tail := 0;
end;

-- PROPERTIES
invariant "queue occupancy"
  distance(lq_tail, lq_head) <= LQ_SIZE & distance(sq_tail, sq_head) <= SQ_SIZE;

invariant "core and block count the same entries"
  core_lq_tail = lq_tail & core_sq_tail = sq_tail;

invariant "retired stores drain in order"
  forall s: SqEntry do
    (sq[s].valid & sq[s].retired) ->
      forall t: SqEntry do
        (sq[t].valid & store_older(store_index(t), store_index(s))) -> sq[t].retired
      end
  end;
