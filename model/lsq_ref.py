SQ_DEPTH = 48
STORE_SETS = 128
PREDICTOR_ENTRIES = 2048

REG_INFO = 0x000
REG_CONTROL = 0x004
REG_COUNTER_CLEAR = 0x008
REG_COUNTERS = {0x010: 0, 0x014: 1, 0x018: 2, 0x01C: 3, 0x020: 4}

COUNTER_VIOLATIONS = 0
COUNTER_REPLAYS = 1
COUNTER_FORWARDS = 2
COUNTER_WAITS = 3
COUNTER_TRAININGS = 4

FLUSH_EMPTY = "empty"
FLUSH_PENDING = "pending"
FLUSH_SENT = "sent"


def index_of(seq, depth):
    """The 7-bit port index {wrap, position} of a sequence number."""
    return (((seq // depth) & 1) << 6) | (seq % depth)


def seq_of(index, head_seq, depth):
    """Sequence number of a port index, taken within two laps of head_seq."""
    position = ((index >> 6) & 1) * depth + (index & 0x3F)
    head_position = head_seq % (2 * depth)
    return head_seq + (position - head_position) % (2 * depth)


def lanes(mask):
    return [lane for lane in range(8) if (mask >> lane) & 1]


def lane_data(data, mask):
    result = 0
    for lane in lanes(mask):
        result |= data & (0xFF << (8 * lane))
    return result


class Store:
    def __init__(self, seq, rob_tag, pred_index):
        self.seq = seq
        self.rob_tag = rob_tag
        self.pred_index = pred_index
        self.addr_edge = None
        self.addr = 0
        self.mask = 0
        self.data_edge = None
        self.data = 0
        self.retired = False
        self.retire_edge = None


class Load:
    def __init__(self, seq, rob_tag, pred_index, color):
        self.seq = seq
        self.rob_tag = rob_tag
        self.pred_index = pred_index
        self.color = color
        self.exec_edge = None
        self.replay = False
        self.addr = 0
        self.mask = 0
        self.forward_mask = 0
        self.forward_store = None

    def executed_at(self, edge):
        """Executed in the state after edge. The entry is marked executed at
        E1 and takes its forwarding fields, or is marked not executed after a
        replay, at E3."""
        if self.exec_edge is None or self.exec_edge > edge - 1:
            return False
        if self.exec_edge <= edge - 3 and self.replay:
            return False
        return True

    def protected(self, store_seq, edge):
        """Lanes protected against a check of store_seq at edge."""
        if self.exec_edge > edge - 3:
            return 0
        if self.forward_store is not None and self.forward_store >= store_seq:
            return self.forward_mask
        return 0


class ForwardResult:
    def __init__(self, lq_index, data=0, mask=0, replay=False):
        self.lq_index = lq_index
        self.data = data
        self.mask = mask
        self.replay = replay

    def __eq__(self, other):
        return (self.lq_index, self.data, self.mask, self.replay) == (
            other.lq_index, other.data, other.mask, other.replay)

    def __repr__(self):
        return "ForwardResult(lq=%#x mask=%#04x replay=%d data=%#018x)" % (
            self.lq_index, self.mask, self.replay, self.data)


class Group:
    """A dispatch group between its transfer and its predictor lookup."""

    def __init__(self, edge, row, slots):
        self.edge = edge
        self.row = row
        self.slots = slots          # (is_store, column, seq)
        self.wait = [False] * 4
        self.wait_seq = [None] * 4
        self.looked_up = False
        self.writes = True


class Predictor:
    """Store-set table indexed by {row, column} and the last-fetched-store
    table indexed by set ID."""

    def __init__(self):
        self.set_of = [None] * PREDICTOR_ENTRIES
        self.last_store = [None] * STORE_SETS
        self.next_set = 0

    def lookup(self, group, enable):
        newest = {}
        for slot, (is_store, column, seq) in enumerate(group.slots):
            store_set = self.set_of[(group.row << 3) | column]
            if is_store:
                if store_set is not None:
                    newest[store_set] = seq
                continue
            wait_seq = None
            if store_set is not None:
                if store_set in newest:
                    wait_seq = newest[store_set]
                else:
                    wait_seq = self.last_store[store_set]
            if enable and wait_seq is not None:
                group.wait[slot] = True
                group.wait_seq[slot] = wait_seq
        group.looked_up = True
        if group.writes:
            for store_set, seq in newest.items():
                self.last_store[store_set] = seq

    def clear_store(self, seq):
        for store_set in range(STORE_SETS):
            if self.last_store[store_set] == seq:
                self.last_store[store_set] = None

    def clear_all(self):
        self.last_store = [None] * STORE_SETS

    def train(self, load_pred, store_pred):
        load_set = self.set_of[load_pred]
        store_set = self.set_of[store_pred]
        if load_set is not None and store_set is not None:
            new_set = min(load_set, store_set)
        elif load_set is not None:
            new_set = load_set
        elif store_set is not None:
            new_set = store_set
        else:
            new_set = self.next_set
            self.next_set = (self.next_set + 1) % STORE_SETS
        self.set_of[load_pred] = new_set
        self.set_of[store_pred] = new_set


class LoadStoreQueue:
    """The ports of Ancona-LSQ at transaction level. Every operation names
    the edge at which it transfers, and the model applies the edges that the
    ports show: the check at S0 and its flush register at S3,
    the forwarding fields at E3, the table clears at X+1, the lookup of a
    group two edges after it transfers, the squash of the flush register at
    R1 and the drain of a store at R4. A caller that leaves a few edges
    between dependent operations gets the exact port results."""

    def __init__(self, lq_depth, control_bits=3):
        self.lq_depth = lq_depth
        self.control_mask = (1 << control_bits) - 1  # release 1.1 had two bits
        self.control = 0x3
        self.late_writes = []     # [flushes still to pass, address, data, strobe]
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.edge = 0
        self.loads = {}
        self.stores = {}
        self.lq_head = 0
        self.lq_tail = 0
        self.sq_head = 0          # oldest store not drained
        self.sq_retire = 0        # oldest store not retired
        self.sq_tail = 0
        self.predictor = Predictor()
        self.groups = []
        self.clears = []          # (edge, store seq)
        self.matches = []         # (arrival edge, load seq, store seq)
        self.flush_state = FLUSH_EMPTY
        self.flush_load = None
        self.flush_store = None
        self.flush_rob_tag = 0
        self.flush_preds = (0, 0)  # load and store predictor indices
        self.flush_ready = True
        self.flush_kills = []     # (R1, first discarded load seq)
        self.flushes = []         # (edge, rob_tag, lq_index) in transfer order
        self.drain_ready = True
        self.drains = []          # (edge, addr[39:3], data, mask) in drain order
        self.last_dispatch = None  # (edge, loads, stores) of the last group
        self.counters = [0] * 5

    def config_reset(self):
        self.control = 0x3

    @property
    def forward_enable(self):
        return bool(self.control & 1)

    @property
    def predictor_enable(self):
        return bool(self.control & 2)

    @property
    def train_disable(self):
        return bool(self.control & 4)

    # TIME

    def advance(self, edge):
        """Applies every event due at or before edge."""
        for now in range(self.edge + 1, edge + 1):
            if self.flush_ready and self.flush_state == FLUSH_PENDING:
                self.transfer_flush(now)

            # A flush for a discarded load can still transfer at R1, so the
            # squash empties the register only after that edge's transfer.
            for kill_edge, lq_first in list(self.flush_kills):
                if kill_edge == now:
                    self.flush_kills.remove((kill_edge, lq_first))
                    if self.flush_state != FLUSH_EMPTY and self.flush_load >= lq_first:
                        self.flush_state = FLUSH_EMPTY
            self.drain_due(now)
            for clear_edge, seq in list(self.clears):
                if clear_edge == now:
                    self.predictor.clear_store(seq)
                    self.clears.remove((clear_edge, seq))
            for group in list(self.groups):
                if group.edge + 2 == now:
                    self.predictor.lookup(group, self.predictor_enable)
                    self.counters[COUNTER_WAITS] += sum(group.wait)
                    self.groups.remove(group)
            for arrival, load_seq, store_seq in list(self.matches):
                if arrival == now:
                    self.matches.remove((arrival, load_seq, store_seq))
                    self.take_match(load_seq, store_seq)
        self.edge = max(self.edge, edge)

    def set_flush_ready(self, ready, edge):
        self.advance(edge)
        self.flush_ready = ready

    def set_drain_ready(self, ready, edge):
        self.advance(edge)
        self.drain_ready = ready

    # INDICES

    def lq_index(self, seq):
        return index_of(seq, self.lq_depth)

    def sq_index(self, seq):
        return index_of(seq, SQ_DEPTH)

    def lq_seq(self, index):
        return seq_of(index, self.lq_head, self.lq_depth)

    def sq_seq(self, index):
        return seq_of(index, self.sq_head, SQ_DEPTH)

    def free_entries(self):
        return (self.lq_depth - (self.lq_tail - self.lq_head),
                SQ_DEPTH - (self.sq_tail - self.sq_head))

    # DISPATCH

    def dispatch(self, row, slots, edge):
        """slots: list of (is_store, column, rob_tag) in program order.
        Returns the Group, whose waits are known two edges later, and the
        slot indices."""
        self.advance(edge)
        lq_free, sq_free = self.free_entries()
        if self.last_dispatch is not None and self.last_dispatch[0] == edge - 1:
            # the group of the edge before counts as four of each until allocated
            lq_free += self.last_dispatch[1] - 4
            sq_free += self.last_dispatch[2] - 4
        assert lq_free >= 4 and sq_free >= 4, "dispatch into a full queue"
        self.last_dispatch = (edge, sum(1 for slot in slots if not slot[0]),
                              sum(1 for slot in slots if slot[0]))
        entries = []
        slot_index = []
        for is_store, column, rob_tag in slots:
            pred_index = (row << 3) | column
            if is_store:
                seq = self.sq_tail
                self.stores[seq] = Store(seq, rob_tag, pred_index)
                self.sq_tail += 1
                slot_index.append(self.sq_index(seq))
            else:
                seq = self.lq_tail
                self.loads[seq] = Load(seq, rob_tag, pred_index, self.sq_tail)
                self.lq_tail += 1
                slot_index.append(self.lq_index(seq))
            entries.append((is_store, column, seq))
        group = Group(edge, row, entries)
        self.groups.append(group)
        return group, slot_index

    def group_waits(self, group):
        """(wait, wait_sq_index) per slot, once the lookup has run."""
        assert group.looked_up, "the group has not been looked up"
        waits = []
        for slot in range(4):
            if group.wait[slot]:
                waits.append((True, self.sq_index(group.wait_seq[slot])))
            else:
                waits.append((False, 0))
        return waits

    # STORE SEARCH

    def load_search(self, lq_index, addr, mask, edge):
        self.advance(edge)
        load = self.loads[self.lq_seq(lq_index)]
        load.addr = addr >> 3
        load.mask = mask
        load.exec_edge = edge
        writers = {}
        for lane in lanes(mask):
            for seq in range(self.sq_head, min(load.color, self.sq_tail)):
                store = self.stores[seq]
                if store.addr_edge is None or store.addr != load.addr:
                    continue
                if (store.mask >> lane) & 1:
                    writers[lane] = seq
        load.forward_mask = 0
        load.forward_store = None
        load.replay = False
        if not writers:
            return ForwardResult(lq_index)
        named = set(writers.values())
        store = self.stores[next(iter(named))]
        arrived = store.data_edge is not None and store.data_edge <= edge
        if len(named) > 1 or not self.forward_enable or not arrived:
            load.replay = True
            self.counters[COUNTER_REPLAYS] += 1
            return ForwardResult(lq_index, replay=True)
        forward_mask = 0
        for lane in writers:
            forward_mask |= 1 << lane
        load.forward_mask = forward_mask
        load.forward_store = store.seq
        self.counters[COUNTER_FORWARDS] += 1
        return ForwardResult(lq_index, lane_data(store.data, forward_mask), forward_mask)

    # STORE ADDRESS, CHECK AND FLUSH REGISTER

    def store_address(self, sq_index, addr, mask, edge):
        """Returns the LQ indices of the loads that match, oldest first."""
        self.advance(edge)
        store = self.stores[self.sq_seq(sq_index)]
        store.addr = addr >> 3
        store.mask = mask
        store.addr_edge = edge
        self.clears.append((edge + 1, store.seq))
        found = []
        for seq in range(self.lq_head, self.lq_tail):
            load = self.loads[seq]
            if load.color <= store.seq or not load.executed_at(edge):
                continue
            if load.addr != store.addr:
                continue
            if load.mask & store.mask & ~load.protected(store.seq, edge):
                found.append(load)
        if found:
            self.matches.append((edge + 3, found[0].seq, store.seq))
        return [self.lq_index(load.seq) for load in found]

    def take_match(self, load_seq, store_seq):
        if load_seq not in self.loads or store_seq >= self.sq_tail:
            return
        if self.flush_state != FLUSH_EMPTY and load_seq >= self.flush_load:
            return
        load = self.loads[load_seq]
        self.flush_state = FLUSH_PENDING
        self.flush_load = load_seq
        self.flush_store = store_seq
        self.flush_rob_tag = load.rob_tag
        self.flush_preds = (load.pred_index, self.stores[store_seq].pred_index)

    def transfer_flush(self, edge):
        self.flush_state = FLUSH_SENT
        self.flushes.append((edge, self.flush_rob_tag, self.lq_index(self.flush_load)))
        self.counters[COUNTER_VIOLATIONS] += 1
        if not self.train_disable:
            self.counters[COUNTER_TRAININGS] += 1
            self.predictor.train(*self.flush_preds)
        for late in list(self.late_writes):
            late[0] -= 1
            if late[0] == 0:
                self.late_writes.remove(late)
                self.axi_write(*late[1:])

    def take_flush(self, edge):
        """The next flush transfer, as (edge, rob_tag, lq_index), or None."""
        self.advance(edge)
        if not self.flushes:
            return None
        return self.flushes.pop(0)

    # STORE DATA

    def store_data(self, sq_index, data, mask, edge):
        self.advance(edge)
        store = self.stores[self.sq_seq(sq_index)]
        store.data = lane_data(data, mask)
        store.data_edge = edge

    # RETIRE, SQUASH AND DRAIN

    def load_limit(self):
        return self.lq_index(self.load_limit_seq())

    def load_limit_seq(self):
        """The limit once every check in flight has finished."""
        limit = self.lq_tail
        blocking = [seq for seq in range(self.sq_retire, self.sq_tail)
                    if self.stores[seq].addr_edge is None]
        if self.flush_state == FLUSH_PENDING and self.flush_store >= self.sq_head:
            blocking.append(self.flush_store)
        if blocking:
            first = min(blocking)
            for seq in range(self.lq_head, self.lq_tail):
                if self.loads[seq].color > first:
                    limit = min(limit, seq)
                    break
        if self.flush_state != FLUSH_EMPTY:
            limit = min(limit, self.flush_load)
        return limit

    def retire(self, loads, stores, edge):
        self.advance(edge)
        for _ in range(loads):
            assert self.lq_head < self.lq_tail, "retire of an empty LQ"
            assert self.lq_head < self.load_limit_seq(), "retire past the load limit"
            del self.loads[self.lq_head]
            self.lq_head += 1
        for _ in range(stores):
            assert self.sq_retire < self.sq_tail, "retire of an empty SQ"
            self.stores[self.sq_retire].retired = True
            self.stores[self.sq_retire].retire_edge = edge
            self.sq_retire += 1

    def squash(self, lq_index, sq_index, edge):
        self.advance(edge)
        lq_first = self.lq_seq(lq_index)
        sq_first = self.sq_seq(sq_index)
        assert sq_first >= self.sq_retire, "squash of a retired store"
        for seq in range(lq_first, self.lq_tail):
            del self.loads[seq]
        for seq in range(sq_first, self.sq_tail):
            del self.stores[seq]
        self.lq_tail = min(self.lq_tail, lq_first)
        self.sq_tail = min(self.sq_tail, sq_first)
        self.flush_kills.append((edge + 1, lq_first))
        self.matches = [match for match in self.matches
                        if match[1] < lq_first and match[2] < sq_first]
        self.predictor.clear_all()
        for group in self.groups:
            group.writes = False

    def drain_due(self, edge):
        """Drains the oldest retired store at its R4 or later, one per edge."""
        if not self.drain_ready or self.sq_head >= self.sq_retire:
            return
        if self.stores[self.sq_head].retire_edge + 4 > edge:
            return
        self.drain_head(edge)

    def drain_head(self, edge):
        store = self.stores.pop(self.sq_head)
        self.sq_head += 1
        self.drains.append((edge, store.addr, store.data, store.mask))

    def drain_retired(self):
        """Drains every retired store still waiting, for a caller that has
        let results settle and no longer needs the drain edges."""
        while self.drain_ready and self.sq_head < self.sq_retire:
            self.drain_head(self.edge)

    def take_drains(self):
        """The drain transfers so far, as (edge, addr[39:3], data, mask)."""
        drained = self.drains
        self.drains = []
        return drained

    # CONFIGURATION REGISTERS

    def axi_write_after_flushes(self, flushes, address, data, strobe=0xF):
        """A write that the core sees only after the next flushes transfer,
        for a case that times the write against flushes in flight."""
        self.late_writes.append([flushes, address, data, strobe])

    def axi_write(self, address, data, strobe=0xF):
        if not strobe & 1:
            return
        address &= 0xFFC
        if address == REG_CONTROL:
            self.control = data & self.control_mask
        elif address == REG_COUNTER_CLEAR:
            for counter in range(5):
                if (data >> counter) & 1:
                    self.counters[counter] = 0

    def axi_read(self, address):
        address &= 0xFFC
        if address == REG_INFO:
            return self.lq_depth | (SQ_DEPTH << 8) | (STORE_SETS << 16)
        if address == REG_CONTROL:
            return self.control
        if address in REG_COUNTERS:
            return self.counters[REG_COUNTERS[address]] & 0xFFFFFFFF
        return 0
