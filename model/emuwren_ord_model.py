# ============================================================================
# emuwren_ord_model.py : reference model and release-order checker
# ============================================================================

import math
from collections import deque
from dataclasses import dataclass, field, replace

POSTED = "posted"
NONPOSTED = "non-posted"
COMPLETION = "completion"

SEQ_MODULO = 4096
AHEAD_DISTANCE = 2048
BEHIND_DISTANCE = 3072
GROUPS = 16
COUNT_MAX = 1023
ID_VALUE = 0x4F520002
DEFAULT_DEPTH = 32

STATUS_SC = 0b000
STATUS_UR = 0b001

SEQ_DROPPED_BIT = 0
ACK_UNDERFLOW_BIT = 1

# ----------------------------------------------------------------------------
# Word fields
# ----------------------------------------------------------------------------
SEQ_LSB = 128
INLINE_BIT = 140
LOCAL_BIT = 141
GROUP_LSB = 142
HANDLE_LSB = 146

REG_ID = 0
REG_WINDOW_LIM = 1
REG_GROUP_MAP = 2
REG_STATUS = 3
REG_DROPPED = 4
REG_HIGH_WATER = 5
REG_RELEASED = 6
REG_FLAG_WAITS = 7
REG_UNDERFLOWS = 8
REG_AHEAD_HOLDS = 9
REG_ORDER_CTRL = 10

STRICT_RO = 0b01
STRICT_IDO = 0b10
ORDER_LOCK_BIT = 31


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def dword(word, index):
    return bits(word, 32 * index, 32)


def make_word(dwords, seq, inline=False, handle=0, group=0):
    word = 0
    for index, value in enumerate(dwords):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    word |= (seq % SEQ_MODULO) << SEQ_LSB
    word |= int(inline) << INLINE_BIT
    word |= (group & 0xF) << GROUP_LSB
    word |= (handle & 0x3FFF) << HANDLE_LSB
    return word


def with_group(word, group):
    word &= ~((0xF << GROUP_LSB) | (1 << LOCAL_BIT))
    return word | (group << GROUP_LSB)


# ----------------------------------------------------------------------------
# Header decode
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Header:
    kind: str
    counted: bool
    ro: bool
    ido: bool
    order_id: int
    txn_id: int
    cfg_read: bool
    cfg_write: bool


def decode(word):
    dw0 = dword(word, 0)
    dw1 = dword(word, 1)
    dw2 = dword(word, 2)
    fmt = bits(dw0, 29, 3)
    kind_field = bits(dw0, 24, 5)

    if (fmt & 0b010 and kind_field == 0) or kind_field >> 3 == 0b10:
        kind = POSTED
    elif kind_field >> 1 == 0b0101:
        kind = COMPLETION
    else:
        kind = NONPOSTED

    return Header(
        kind=kind,
        counted=kind == POSTED and kind_field == 0,
        ro=bool(bits(dw0, 13, 1)),
        ido=bool(bits(dw0, 18, 1)),
        order_id=bits(dw1, 16, 16),
        txn_id=bits(dw2, 8, 24) if kind == COMPLETION else bits(dw1, 8, 24),
        cfg_read=fmt == 0b000 and kind_field == 0b00100,
        cfg_write=fmt == 0b010 and kind_field == 0b00100,
    )


def group_of(order_id, shift):
    return (order_id >> shift) & 0xF


# ----------------------------------------------------------------------------
# Ordering rules
# ----------------------------------------------------------------------------
def must_wait(new, old):
    if old.kind != POSTED:
        return new.kind == COMPLETION and old.kind == COMPLETION and new.txn_id == old.txn_id
    id_relaxed = new.ido and new.order_id != old.order_id
    if new.kind == NONPOSTED:
        return not id_relaxed
    return not (new.ro or id_relaxed)


def is_flag(header):
    return header.kind == NONPOSTED or not header.ro


def ordered_as(header, order_ctrl):
    return replace(header,
                   ro=header.ro and not order_ctrl & STRICT_RO,
                   ido=header.ido and not order_ctrl & STRICT_IDO)


# ----------------------------------------------------------------------------
# Completions made by the block
# ----------------------------------------------------------------------------
def completion_word(request, self_id, status, data):
    with_data = data is not None
    copied = dword(request, 0) & ((0x7 << 20) | (1 << 18) | (1 << 13) | (1 << 12))
    requester_and_tag = dword(request, 1) & 0xFFFFFF00
    dw0 = ((0b010 if with_data else 0b000) << 29) | (0b01010 << 24) | copied | int(with_data)
    dw1 = (self_id << 16) | (status << 13) | 4
    dw3 = data if with_data else 0
    return make_word([dw0, dw1, requester_and_tag, dw3], bits(request, SEQ_LSB, 12), inline=with_data)


@dataclass
class Entry:
    position: int
    word: int
    header: Header
    map_commit: bool
    data_check: str       # exact, range, status or free
    register: int = -1
    low: int = 0
    read_cycle: int = 0
    clears: dict = field(default_factory=dict)
    released_cycle: float = math.inf


# ----------------------------------------------------------------------------
# Model and checker
# ----------------------------------------------------------------------------
class OrderingModel:

    def __init__(self, self_id, depth=DEFAULT_DEPTH):
        self.self_id = self_id
        self.depth = depth
        self.errors = []
        self.cycle = None
        self.pending = ([], [], [])
        self._clear()

    def reset(self):
        # everything in flight is discarded by the block and its neighbours
        self._close_cycle()
        self._clear()

    def _clear(self):
        self.head = 0
        self.stored = {}
        self.position = 0
        self.unreleased = {}
        self.by_seq = {}

        self.window_limit = self.depth
        self.shift = 8
        self.next_shift = 8
        self.order_ctrl = 0
        self.order_lock = False
        self.dropped = 0
        self.underflows = 0
        self.released = 0

        # STATUS is judged from the cycles of its events and of the writes
        # that cleared it, because the block samples it later than the model
        self.status_events = {SEQ_DROPPED_BIT: [], ACK_UNDERFLOW_BIT: []}
        self.status_clears = {}

        self.outstanding = [0] * GROUPS
        self.unseen = [[] for _ in range(GROUPS)]

    # events, in cycle order
    def ingress(self, cycle, port, word):
        self._at(cycle)
        self.pending[0].append((port, word))

    def release(self, cycle, lane, word):
        self._at(cycle)
        self.pending[1].append((lane, word))

    def acknowledge(self, cycle, port, value):
        self._at(cycle)
        self.pending[2].append((port, value))

    def finish(self):
        self._close_cycle()
        for entry in self.unreleased.values():
            self._error(f"seq {bits(entry.word, SEQ_LSB, 12)} never released")
        if self.stored:
            self._error(f"{len(self.stored)} headers stored behind a missing seq {self.head}")
        return self.errors

    def _at(self, cycle):
        if self.cycle is not None and cycle < self.cycle:
            raise ValueError(f"cycle {cycle} after cycle {self.cycle}")
        if self.cycle is not None and cycle != self.cycle:
            self._close_cycle()
        self.cycle = cycle

    def _error(self, text):
        self.errors.append(f"cycle {self.cycle}: {text}")

    def _close_cycle(self):
        ingress, releases, acks = self.pending
        self.pending = ([], [], [])

        for _, word in sorted(ingress, key=lambda item: item[0]):
            self._ingress(word)

        lanes = sorted(lane for lane, _ in releases)
        if lanes not in ([], [0], [0, 1]):
            self._error(f"release lanes {lanes} in one transfer")
        for _, word in sorted(releases, key=lambda item: item[0]):
            self._release(word)

        for _, value in sorted(acks, key=lambda item: item[0]):
            self._acknowledge(value)

        # a group whose count returns to zero has made every released write visible
        for group in range(GROUPS):
            if self.outstanding[group] == 0:
                self.unseen[group].clear()

    # sequence order
    def _ingress(self, word):
        seq = bits(word, SEQ_LSB, 12)
        distance = (seq - self.head) % SEQ_MODULO
        if distance >= BEHIND_DISTANCE:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.status_events[SEQ_DROPPED_BIT].append(self.cycle)
            return
        self.stored[seq] = word

        while self.head in self.stored:
            self._accept(self.stored.pop(self.head))
            self.head = (self.head + 1) % SEQ_MODULO

    def _accept(self, word):
        header = decode(word)
        entry = Entry(self.position, word, header, False, "exact", read_cycle=self.cycle)
        order_ctrl = self.order_ctrl
        target = bits(dword(word, 2), 16, 16)
        if (header.cfg_read or header.cfg_write) and target == self.self_id:
            self._configure(entry)
            header = decode(entry.word)

        # The commit completion keeps the old map and an ORDER_CTRL completion
        # the old value. Later headers take the new ones.
        entry.word = with_group(entry.word, group_of(header.order_id, self.shift))
        self.shift = self.next_shift
        if entry.map_commit:
            order_ctrl = STRICT_RO | STRICT_IDO
        entry.header = ordered_as(header, order_ctrl)

        self.position += 1
        self.unreleased[entry.position] = entry
        self.by_seq.setdefault(bits(entry.word, SEQ_LSB, 12), deque()).append(entry)

    # configuration
    def _configure(self, entry):
        request = entry.word
        header = decode(request)
        register = bits(dword(request, 2), 2, 10)
        if header.cfg_read:
            value = self._read_register(register, entry)
            entry.word = completion_word(request, self.self_id, STATUS_SC, value)
            return

        if not bits(request, INLINE_BIT, 1):
            entry.word = completion_word(request, self.self_id, STATUS_UR, None)
            return
        cleared = self._write_register(register, dword(request, 3), bits(dword(request, 1), 0, 4))
        for bit in cleared:
            self.status_clears[bit] = (self.cycle, entry)
        entry.word = completion_word(request, self.self_id, STATUS_SC, None)
        entry.map_commit = register == REG_GROUP_MAP

    def _read_register(self, register, entry):
        exact = {
            REG_ID: ID_VALUE,
            REG_WINDOW_LIM: self.window_limit,
            REG_GROUP_MAP: self.shift,
            REG_ORDER_CTRL: self.order_ctrl | (int(self.order_lock) << ORDER_LOCK_BIT),
        }
        ranged = {
            REG_DROPPED: self.dropped,
            REG_UNDERFLOWS: self.underflows,
            REG_RELEASED: self.released,
        }
        if register in exact:
            return exact[register]
        if register in ranged:
            entry.data_check = "range"
            entry.register = register
            entry.low = ranged[register]
            return ranged[register]
        if register == REG_STATUS:
            entry.data_check = "status"
            entry.clears = dict(self.status_clears)
            return 0
        if register in (REG_HIGH_WATER, REG_FLAG_WAITS, REG_AHEAD_HOLDS):
            entry.data_check = "free"
            return 0
        return 0

    def _write_register(self, register, data, byte_enables):
        mask = 0
        for byte in range(4):
            if byte_enables >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merged(current):
            return (current & ~mask) | (data & mask)

        if register == REG_WINDOW_LIM:
            self.window_limit = min(max(merged(self.window_limit), 2), self.depth)
        elif register == REG_GROUP_MAP:
            self.next_shift = merged(self.shift) & 0xF
        elif register == REG_ORDER_CTRL and not self.order_lock:
            self.order_ctrl = merged(self.order_ctrl) & (STRICT_RO | STRICT_IDO)
            self.order_lock = bool(merged(0) >> ORDER_LOCK_BIT & 1)
        elif register == REG_STATUS:
            return [bit for bit in self.status_events if (data & mask) >> bit & 1]
        return []

    # release order
    def _release(self, word):
        seq = bits(word, SEQ_LSB, 12)
        waiting = self.by_seq.get(seq)
        if not waiting:
            self._error(f"seq {seq} released but not expected")
            return
        entry = waiting.popleft()
        self._check_word(entry, word)

        for older in self.unreleased.values():
            if older.position >= entry.position:
                break
            if older.map_commit:
                self._error(f"seq {seq} passed the group map commit at seq {bits(older.word, SEQ_LSB, 12)}")
            elif must_wait(entry.header, older.header):
                self._error(f"seq {seq} passed seq {bits(older.word, SEQ_LSB, 12)}")

        if is_flag(entry.header):
            for writes in self.unseen:
                for write in writes:
                    if write.position < entry.position and must_wait(entry.header, write.header):
                        self._error(f"flag seq {seq} before write seq {bits(write.word, SEQ_LSB, 12)} was visible")

        del self.unreleased[entry.position]
        entry.released_cycle = self.cycle
        if entry.header.counted:
            group = bits(entry.word, GROUP_LSB, 4)
            self.outstanding[group] += 1
            self.unseen[group].append(entry)
            if self.outstanding[group] > COUNT_MAX:
                self._error(f"group {group} has {self.outstanding[group]} writes unacknowledged")
        self.released = (self.released + 1) % (1 << 32)

    def _check_word(self, entry, word):
        seq = bits(word, SEQ_LSB, 12)
        mask = (1 << 160) - 1
        if entry.data_check != "exact":
            mask &= ~(0xFFFFFFFF << 96)
        if (word ^ entry.word) & mask:
            self._error(f"seq {seq} released as {word:040x}, expected {entry.word:040x}")

        value = dword(word, 3)
        if entry.data_check == "range":
            high = {REG_DROPPED: self.dropped, REG_UNDERFLOWS: self.underflows,
                    REG_RELEASED: self.released}[entry.register]
            if not entry.low <= value <= high:
                self._error(f"register {entry.register} read {value}, expected {entry.low} to {high}")
        elif entry.data_check == "status":
            self._check_status(entry, value)

    # A bit must read 1 when its event came after the clearing write had
    # surely acted and before the read was taken, and 0 when no event came
    # between the clearing write and the read's release.
    def _check_status(self, entry, value):
        for bit, events in self.status_events.items():
            clear_cycle, clear_entry = entry.clears.get(bit, (-math.inf, None))
            acted = -math.inf if clear_entry is None else min(clear_entry.released_cycle, self.cycle)
            must_set = any(acted <= cycle <= entry.read_cycle for cycle in events)
            may_set = any(clear_cycle <= cycle <= self.cycle for cycle in events)
            reads = value >> bit & 1
            if must_set and not reads:
                self._error(f"STATUS bit {bit} read 0 after an event before the read")
            if reads and not may_set:
                self._error(f"STATUS bit {bit} read 1 with no event since it was cleared")
        if value >> 2:
            self._error(f"STATUS read {value:#x}, bits above 1 set")

    # acknowledges
    def _acknowledge(self, value):
        group = value & 0xF
        count = value >> 4
        if count > self.outstanding[group]:
            self.underflows = min(self.underflows + 1, 0xFFFF)
            self.status_events[ACK_UNDERFLOW_BIT].append(self.cycle)
            return
        self.outstanding[group] -= count
