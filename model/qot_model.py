# ============================================================================
# qot_model.py : reference model of the queue-occupancy tracker
# ============================================================================

from collections import deque
from dataclasses import dataclass, field
from typing import Callable, Optional

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
LIST_DEPTH_MIN   = 16
LIST_DEPTH_MAX   = 32
ENTRIES          = 1024
BANKS            = 8
QUEUES           = 32
RING_SLOTS       = 10

FLOW_MAX         = (1 << 32) - 1
QUEUE_MAX        = QUEUES - 1
LENGTH_MAX       = (1 << 14) - 1
COUNT_MAX        = (1 << 22) - 1
TOTAL_MAX        = (1 << 24) - 1
THRESHOLD_RESET  = TOTAL_MAX
COUNTER_MAX      = (1 << 32) - 1
QUEUE_COUNT_MAX  = (1 << 16) - 1
STAMP_MASK       = (1 << 40) - 1
HEADER_COUNT_BITS = 6

# Cycles from acceptance (a) to issue (s), and from issue to the list cycle (t)
ISSUE_DELAY      = 3
LIST_DELAY       = 4

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Block:
    name: str
    list_depth: int
    words_per_row: int
    rows: int
    id_value: int


QOT              = Block("qot",   24, 1, 256, 0x514F5402)
QOT32            = Block("qot32", 32, 2, 256, 0x51333201)
BLOCKS           = {block.name: block for block in (QOT, QOT32)}

LIST_DEPTH       = QOT.list_depth


def slot_rows(list_depth, words_per_row):
    return -(-(list_depth + 1) // words_per_row)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REGISTERS = {
    "ID":                0x000,
    "PARAMS":            0x004,
    "CTRL":              0x008,
    "IRQ_ENABLE":        0x00C,
    "IRQ_STATUS":        0x010,
    "STATUS":            0x014,
    "COUNTER_CLEAR":     0x018,
    "ENQ_EVENTS":        0x020,
    "DEQ_EVENTS":        0x024,
    "COLLISIONS":        0x028,
    "COUNT_SATURATIONS": 0x02C,
    "TOTAL_SATURATIONS": 0x030,
    "SNAPSHOTS_TAKEN":   0x034,
    "SNAPSHOTS_DROPPED": 0x038,
    "STAMP_LOW":         0x03C,
}

QUEUE_REGISTERS = {
    "THRESHOLD":         0x100,
    "TOTAL":             0x200,
    "QUEUE_COLLISIONS":  0x300,
}

COUNTERS = [
    "ENQ_EVENTS",
    "DEQ_EVENTS",
    "COLLISIONS",
    "COUNT_SATURATIONS",
    "TOTAL_SATURATIONS",
    "SNAPSHOTS_TAKEN",
    "SNAPSHOTS_DROPPED",
]

IRQ_DROPPED      = 0x1
IRQ_TAKEN        = 0x2
IRQ_SATURATED    = 0x4


def register_address(name):
    if name in REGISTERS:
        return REGISTERS[name]
    base, _, rest = name.partition("[")
    if base not in QUEUE_REGISTERS or not rest.endswith("]"):
        raise KeyError(name)
    queue = int(rest[:-1])
    if not 0 <= queue <= QUEUE_MAX:
        raise KeyError(name)
    return QUEUE_REGISTERS[base] + 4 * queue


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------
def table_index(flow, queue):
    key = (queue << 32) | flow
    return ((key & 0x3FF)
            ^ ((key >> 10) & 0x3FF)
            ^ ((key >> 20) & 0x3FF)
            ^ ((key >> 30) & 0x7F))


def bank_of(index):
    return index & 0x7


def row_of(index):
    return index >> 3


# ----------------------------------------------------------------------------
# Events and table entries
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Event:
    flow: int
    queue: int
    length: int

    def __post_init__(self):
        if not 0 <= self.flow <= FLOW_MAX:
            raise ValueError(f"flow {self.flow:#x} out of range")
        if not 0 <= self.queue <= QUEUE_MAX:
            raise ValueError(f"queue {self.queue} out of range")
        if not 0 <= self.length <= LENGTH_MAX:
            raise ValueError(f"length {self.length} out of range")

    @property
    def index(self):
        return table_index(self.flow, self.queue)


@dataclass(frozen=True)
class Entry:
    valid: bool = False
    flow: int = 0
    queue: int = 0
    count: int = 0

    def owned_by(self, event):
        return self.valid and self.flow == event.flow and self.queue == event.queue

    def word(self):
        if not self.valid:
            return 0
        return (1 << 59) | (self.flow << 27) | (self.queue << 22) | self.count


FREE = Entry()


@dataclass(frozen=True)
class Outcome:
    entry: Entry
    collision: bool
    saturation: bool


def apply_enqueue(entry, event):
    if not entry.valid:
        return Outcome(Entry(True, event.flow, event.queue, event.length), False, False)
    if not entry.owned_by(event):
        return Outcome(entry, True, False)
    count = entry.count + event.length
    saturation = count > COUNT_MAX
    count = min(count, COUNT_MAX)
    return Outcome(Entry(True, entry.flow, entry.queue, count), False, saturation)


def apply_dequeue(entry, event):
    if not entry.owned_by(event):
        return Outcome(entry, True, False)
    saturation = event.length > entry.count
    count = max(entry.count - event.length, 0)
    if count == 0:
        return Outcome(FREE, False, saturation)
    return Outcome(Entry(True, entry.flow, entry.queue, count), False, saturation)


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class ListEntry:
    index: int
    flow: int
    queue: int
    count: int


def list_order(item):
    return (-item.count, item.index)


def update_list(current, results, depth):
    touched = {index for index, _ in results}
    kept = [item for item in current if item.index not in touched]
    for index, entry in results:
        if entry.valid:
            kept.append(ListEntry(index, entry.flow, entry.queue, entry.count))
    kept.sort(key=list_order)
    return tuple(kept[:depth])


# ----------------------------------------------------------------------------
# Telemetry words
# ----------------------------------------------------------------------------
def header_word(stamp, queue, valid_entries):
    if valid_entries >> HEADER_COUNT_BITS:
        raise ValueError(f"{valid_entries} entries overflow the header's n field")
    return (1 << 63) | (valid_entries << 48) | (queue << 40) | (stamp & STAMP_MASK)


def entry_word(item):
    return (item.flow << 27) | (item.queue << 22) | item.count


def packet_words(stamp, queue, listed, depth):
    words = [header_word(stamp, queue, len(listed))]
    for position in range(depth):
        words.append(entry_word(listed[position]) if position < len(listed) else 0)
    return words


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
@dataclass
class Group:
    cycle: int
    enqueue: Optional[Event]
    dequeue: Optional[Event]
    first_step: Optional[int] = None
    last_step: Optional[int] = None

    @property
    def merged(self):
        return (self.enqueue is not None and self.dequeue is not None
                and self.enqueue.index == self.dequeue.index)

    @property
    def split(self):
        return (self.enqueue is not None and self.dequeue is not None
                and self.enqueue.index != self.dequeue.index
                and bank_of(self.enqueue.index) == bank_of(self.dequeue.index))


@dataclass
class Step:
    cycle: int
    enqueue: Optional[Event] = None
    dequeue: Optional[Event] = None
    merged: bool = False
    refresh: Optional[int] = None

    @property
    def empty(self):
        return self.enqueue is None and self.dequeue is None and self.refresh is None


@dataclass
class Crossing:
    step: int
    list_cycle: int
    queue: int
    listed: tuple
    taken: bool = False


@dataclass
class Slot:
    number: int
    first_write: int
    read: int = 0


@dataclass
class Increments:
    counters: dict = field(default_factory=dict)
    queue_collisions: dict = field(default_factory=dict)

    def add(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    def add_queue(self, queue, amount=1):
        self.queue_collisions[queue] = self.queue_collisions.get(queue, 0) + amount


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------
class Tracker:

    def __init__(self, list_depth=None,
                 telemetry_ready: Optional[Callable[[int], bool]] = None,
                 block=QOT):
        if list_depth is None:
            list_depth = block.list_depth
        if not LIST_DEPTH_MIN <= list_depth <= LIST_DEPTH_MAX:
            raise ValueError(f"LIST_DEPTH {list_depth} outside {LIST_DEPTH_MIN}..{LIST_DEPTH_MAX}")
        rows = slot_rows(list_depth, block.words_per_row)
        if RING_SLOTS * rows > block.rows:
            raise ValueError(f"ten slots of {rows} rows exceed the {block.rows} rows of the {block.name} ring")
        self.block = block
        self.list_depth = list_depth
        self.slot_words = list_depth + 1
        self.slot_rows = rows
        self.telemetry_ready = telemetry_ready or (lambda cycle: True)
        self.register_reset()
        self.telemetry = []
        self.core_reset()

    # Register domain reset
    def register_reset(self):
        self.ctrl = 1
        self.irq_enable = 0
        self.thresholds = [THRESHOLD_RESET] * QUEUES

    # Core domain reset, followed by operational cycle 0
    def core_reset(self):
        self.cycle = 0
        self.table = [FREE] * ENTRIES
        self.totals = [0] * QUEUES
        self.listed = ()
        self.refresh_pointer = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.queue_collisions = [0] * QUEUES
        self.irq_status = 0
        self.groups = deque()
        self.split_dequeue = None
        self.last_accept = -1
        self.increments = {}
        self.crossings = {}
        self.shadow_busy_until = -1
        self.shadow_words = []
        self.shadow_slot = None
        self.next_slot = 0
        self.ring = deque()
        self.ring_rows = [[0] * self.block.words_per_row for _ in range(self.block.rows)]
        self.rows_written = set()
        self.peak_slots_used = 0
        self.pending_irq_clear = 0
        self.pending_counter_clear = False
        self.steps = []
        self.snapshots = []
        self.accepted = []

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    def accept(self, cycle, enqueue=None, dequeue=None):
        if enqueue is None and dequeue is None:
            raise ValueError("a group holds at least one event")
        if cycle < self.cycle or cycle <= self.last_accept:
            raise ValueError(f"group at cycle {cycle} is out of order")
        group = Group(cycle, enqueue, dequeue)
        self.groups.append(group)
        self.accepted.append(group)
        self.last_accept = cycle
        if enqueue is not None:
            self.count(cycle + 1, "ENQ_EVENTS")
        if dequeue is not None:
            self.count(cycle + 1, "DEQ_EVENTS")
        return group

    # Write performed at the start of the cycle about to run
    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        data &= mask

        if address == REGISTERS["CTRL"] and strobe & 1:
            self.ctrl = data & 0x1
        elif address == REGISTERS["IRQ_ENABLE"] and strobe & 1:
            self.irq_enable = data & 0x7
        elif address == REGISTERS["IRQ_STATUS"]:
            self.pending_irq_clear |= data & 0x7
        elif address == REGISTERS["COUNTER_CLEAR"]:
            self.pending_counter_clear |= bool(data & 0x1)
        elif QUEUE_REGISTERS["THRESHOLD"] <= address < QUEUE_REGISTERS["THRESHOLD"] + 4 * QUEUES:
            queue = (address - QUEUE_REGISTERS["THRESHOLD"]) >> 2
            keep = self.thresholds[queue] & ~mask & TOTAL_MAX
            self.thresholds[queue] = keep | (data & TOTAL_MAX)

    def read_register(self, address):
        address &= 0xFFC
        if address == REGISTERS["ID"]:
            return self.block.id_value
        if address == REGISTERS["PARAMS"]:
            return self.list_depth | (RING_SLOTS << 8) | (BANKS << 16)
        if address == REGISTERS["CTRL"]:
            return self.ctrl
        if address == REGISTERS["IRQ_ENABLE"]:
            return self.irq_enable
        if address == REGISTERS["IRQ_STATUS"]:
            return self.irq_status
        if address == REGISTERS["STATUS"]:
            return 0x1 | (int(self.shadow_busy(self.cycle)) << 1) | (len(self.ring) << 4)
        if address == REGISTERS["STAMP_LOW"]:
            return self.cycle & 0xFFFFFFFF
        for name in COUNTERS:
            if address == REGISTERS[name]:
                return self.counters[name]
        for name, base in QUEUE_REGISTERS.items():
            if base <= address < base + 4 * QUEUES:
                queue = (address - base) >> 2
                if name == "THRESHOLD":
                    return self.thresholds[queue]
                if name == "TOTAL":
                    return self.totals[queue]
                return self.queue_collisions[queue]
        return 0

    def read(self, name):
        return self.read_register(register_address(name))

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    def advance(self, cycles=1):
        for _ in range(cycles):
            self.run_cycle()

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.run_cycle()

    def idle(self):
        return (not self.groups
                and self.split_dequeue is None
                and not self.increments
                and not self.crossings
                and not self.shadow_busy(self.cycle)
                and not self.ring)

    def run_until_idle(self, limit=1_000_000):
        stop = self.cycle + limit
        while not self.idle():
            if self.cycle >= stop:
                raise RuntimeError(f"not idle after {limit} cycles")
            self.run_cycle()

    def count(self, cycle, name):
        self.increments.setdefault(cycle, Increments()).add(name)

    def count_queue(self, cycle, queue):
        self.increments.setdefault(cycle, Increments()).add_queue(queue)

    def shadow_busy(self, cycle):
        return cycle <= self.shadow_busy_until and cycle > self.shadow_busy_until - self.slot_rows

    def run_cycle(self):
        cycle = self.cycle
        self.snapshot_decision(cycle)
        self.ring_port(cycle)
        self.issue(cycle)
        self.apply_increments(cycle)
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Issue
    # ------------------------------------------------------------------------
    def issue(self, cycle):
        step = Step(cycle)

        # Split dequeue follows its enqueue
        if self.split_dequeue is not None:
            group = self.split_dequeue
            step.dequeue = group.dequeue
            group.last_step = cycle
            self.split_dequeue = None
        elif self.groups and self.groups[0].cycle + ISSUE_DELAY <= cycle:
            group = self.groups.popleft()
            group.first_step = cycle
            step.enqueue = group.enqueue
            if group.split:
                self.split_dequeue = group
            else:
                step.dequeue = group.dequeue
                step.merged = group.merged
                group.last_step = cycle

        # Refresh in lane 1
        if self.ctrl & 1 and step.dequeue is None:
            pointer = self.refresh_pointer
            if step.enqueue is None or bank_of(pointer) != bank_of(step.enqueue.index):
                step.refresh = pointer
                self.refresh_pointer = (pointer + 1) % ENTRIES

        if not step.empty:
            self.steps.append(step)
        self.execute(step)

    # ------------------------------------------------------------------------
    # Step
    # ------------------------------------------------------------------------
    def execute(self, step):
        cycle = step.cycle
        results = []
        lanes = []

        # Table
        if step.merged:
            index = step.enqueue.index
            first = apply_enqueue(self.table[index], step.enqueue)
            second = apply_dequeue(first.entry, step.dequeue)
            self.table[index] = second.entry
            lanes.append((step.enqueue.queue, first))
            lanes.append((step.dequeue.queue, second))
            results.append((index, second.entry))
        else:
            if step.enqueue is not None:
                index = step.enqueue.index
                outcome = apply_enqueue(self.table[index], step.enqueue)
                self.table[index] = outcome.entry
                lanes.append((step.enqueue.queue, outcome))
                results.append((index, outcome.entry))
            if step.dequeue is not None:
                index = step.dequeue.index
                outcome = apply_dequeue(self.table[index], step.dequeue)
                self.table[index] = outcome.entry
                lanes.append((step.dequeue.queue, outcome))
                results.append((index, outcome.entry))
            if step.refresh is not None:
                results.append((step.refresh, self.table[step.refresh]))

        # Lane counters
        for queue, outcome in lanes:
            if outcome.collision:
                self.count(cycle + 3, "COLLISIONS")
                self.count_queue(cycle + 3, queue)
            if outcome.saturation:
                self.count(cycle + 3, "COUNT_SATURATIONS")

        # Totals, enqueue ahead of dequeue
        crossing = None
        if step.enqueue is not None:
            queue = step.enqueue.queue
            before = self.totals[queue]
            after = before + step.enqueue.length
            if after > TOTAL_MAX:
                self.count(cycle + 1, "TOTAL_SATURATIONS")
                after = TOTAL_MAX
            self.totals[queue] = after
            threshold = self.thresholds[queue]
            if before < threshold <= after:
                crossing = queue
        if step.dequeue is not None:
            queue = step.dequeue.queue
            after = self.totals[queue] - step.dequeue.length
            if after < 0:
                self.count(cycle + 1, "TOTAL_SATURATIONS")
                after = 0
            self.totals[queue] = after

        # List of cycle s+4
        if results:
            self.listed = update_list(self.listed, results, self.list_depth)
        if crossing is not None:
            list_cycle = cycle + LIST_DELAY
            self.crossings[list_cycle] = Crossing(cycle, list_cycle, crossing, self.listed)

    # ------------------------------------------------------------------------
    # Snapshot and ring
    # ------------------------------------------------------------------------
    def snapshot_decision(self, cycle):
        crossing = self.crossings.pop(cycle, None)
        if crossing is None:
            return
        free = not self.shadow_busy(cycle) and len(self.ring) < RING_SLOTS
        if free:
            crossing.taken = True
            self.shadow_words = packet_words(cycle, crossing.queue, crossing.listed, self.list_depth)
            self.shadow_slot = Slot(self.next_slot, cycle + 1)
            self.next_slot = (self.next_slot + 1) % RING_SLOTS
            self.ring.append(self.shadow_slot)
            self.peak_slots_used = max(self.peak_slots_used, len(self.ring))
            self.shadow_busy_until = cycle + self.slot_rows
            self.count(cycle, "SNAPSHOTS_TAKEN")
        else:
            self.count(cycle, "SNAPSHOTS_DROPPED")
        self.snapshots.append(crossing)

    def word_address(self, slot, word):
        row, column = divmod(word, self.block.words_per_row)
        return slot.number * self.slot_rows + row, column

    # Ring writes take the port ahead of reads
    def ring_port(self, cycle):
        if self.shadow_busy(cycle):
            self.write_row(cycle)
            return
        if not self.ring:
            return
        slot = self.ring[0]
        if slot.first_write + slot.read // self.block.words_per_row >= cycle:
            return
        if not self.telemetry_ready(cycle):
            return
        row, column = self.word_address(slot, slot.read)
        self.telemetry.append(self.ring_rows[row][column])
        slot.read += 1
        if slot.read == self.slot_words:
            self.ring.popleft()

    # The ring has no write mask, so the last row of a slot is padded with zero
    def write_row(self, cycle):
        width = self.block.words_per_row
        row = cycle - self.shadow_slot.first_write
        words = self.shadow_words[row * width:(row + 1) * width]
        address, _ = self.word_address(self.shadow_slot, row * width)
        self.ring_rows[address] = words + [0] * (width - len(words))
        self.rows_written.add(address)

    # ------------------------------------------------------------------------
    # Counters and status
    # ------------------------------------------------------------------------
    def apply_increments(self, cycle):
        events = self.increments.pop(cycle, Increments())
        clear = self.pending_counter_clear

        for name in COUNTERS:
            base = 0 if clear else self.counters[name]
            self.counters[name] = min(base + events.counters.get(name, 0), COUNTER_MAX)
        for queue in range(QUEUES):
            base = 0 if clear else self.queue_collisions[queue]
            amount = events.queue_collisions.get(queue, 0)
            self.queue_collisions[queue] = min(base + amount, QUEUE_COUNT_MAX)

        # A set wins over a clear in the same cycle
        sets = 0
        if events.counters.get("SNAPSHOTS_TAKEN"):
            sets |= IRQ_TAKEN
        if events.counters.get("SNAPSHOTS_DROPPED"):
            sets |= IRQ_DROPPED
        if events.counters.get("COUNT_SATURATIONS") or events.counters.get("TOTAL_SATURATIONS"):
            sets |= IRQ_SATURATED
        self.irq_status = (self.irq_status & ~self.pending_irq_clear) | sets

        self.pending_counter_clear = False
        self.pending_irq_clear = 0
