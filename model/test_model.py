# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
from qot_model import (COUNT_MAX, FREE, LIST_DEPTH, REGISTERS, TOTAL_MAX, Entry,
                       Event, ListEntry, Tracker, apply_dequeue, apply_enqueue,
                       bank_of, register_address, row_of, table_index, update_list)


def quiet_tracker(**options):
    tracker = Tracker(**options)
    tracker.write_register(REGISTERS["CTRL"], 0)
    return tracker


def set_threshold(tracker, queue, value):
    tracker.write_register(register_address(f"THRESHOLD[{queue}]"), value)


def listed_counts(listed):
    return [(item.index, item.count) for item in listed]


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

# key = {queue, flow}; index = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[36:30]
HASH_EXAMPLES = [
    (0x00000000, 0,  0x000),
    (0x00000401, 0,  0x000),   # 0x001 ^ 0x001
    (0x00000000, 1,  0x004),   # queue bit 0 is key bit 32
    (0xC0000000, 0,  0x003),   # flow bits 31:30 are key bits 31:30
    (0x12345678, 3,  0x242),   # 0x278 ^ 0x115 ^ 0x123 ^ 0x00C
    (0xFFFFFFFF, 31, 0x380),   # 0x3FF ^ 0x3FF ^ 0x3FF ^ 0x07F
]


@pytest.mark.parametrize("flow, queue, index", HASH_EXAMPLES)
def test_hash_examples(flow, queue, index):
    assert table_index(flow, queue) == index


def test_bank_and_row():
    assert bank_of(0x242) == 2
    assert row_of(0x242) == 0x48
    assert bank_of(0x380) == 0
    assert row_of(0x380) == 0x70


def test_entry_word():
    entry = Entry(True, 0xDEADBEEF, 0x1F, COUNT_MAX)
    assert entry.word() == 0x0EF56DF77FFFFFFF
    assert FREE.word() == 0


# ----------------------------------------------------------------------------
# Table rules
# ----------------------------------------------------------------------------
OWNER = Event(0x1000, 2, 300)
OTHER = Event(0x1001, 2, 300)


def test_enqueue_claims_adds_and_collides():
    claimed = apply_enqueue(FREE, OWNER)
    assert claimed.entry == Entry(True, 0x1000, 2, 300)
    assert not claimed.collision and not claimed.saturation

    added = apply_enqueue(claimed.entry, Event(0x1000, 2, 50))
    assert added.entry.count == 350

    foreign = apply_enqueue(claimed.entry, OTHER)
    assert foreign.collision
    assert foreign.entry == claimed.entry


def test_enqueue_of_length_zero_claims():
    claimed = apply_enqueue(FREE, Event(0x1000, 2, 0))
    assert claimed.entry == Entry(True, 0x1000, 2, 0)
    assert apply_dequeue(claimed.entry, Event(0x1000, 2, 0)).entry == FREE


def test_dequeue_subtracts_frees_and_collides():
    entry = Entry(True, 0x1000, 2, 300)
    assert apply_dequeue(entry, Event(0x1000, 2, 100)).entry.count == 200

    exact = apply_dequeue(entry, Event(0x1000, 2, 300))
    assert exact.entry == FREE and not exact.saturation

    assert apply_dequeue(entry, OTHER).collision
    assert apply_dequeue(FREE, OWNER).collision
    assert apply_dequeue(FREE, OWNER).entry == FREE


def test_count_saturates_at_both_ends():
    full = Entry(True, 0x1000, 2, COUNT_MAX - 10)
    reach = apply_enqueue(full, Event(0x1000, 2, 10))
    assert reach.entry.count == COUNT_MAX and not reach.saturation

    over = apply_enqueue(full, Event(0x1000, 2, 11))
    assert over.entry.count == COUNT_MAX and over.saturation

    under = apply_dequeue(Entry(True, 0x1000, 2, 100), Event(0x1000, 2, 101))
    assert under.entry == FREE and under.saturation


# ----------------------------------------------------------------------------
# Merged pairs
# ----------------------------------------------------------------------------
def test_merge_same_key_applies_enqueue_first():
    tracker = quiet_tracker()
    tracker.accept(0, Event(0x1000, 2, 500))
    tracker.accept(2, Event(0x1000, 2, 300), Event(0x1000, 2, 800))
    tracker.run_until_idle()

    index = table_index(0x1000, 2)
    assert tracker.table[index] == FREE
    assert tracker.read("COUNT_SATURATIONS") == 0
    assert tracker.read("TOTAL[2]") == 0
    assert [step.merged for step in tracker.steps] == [False, True]


def test_merge_claim_then_foreign_dequeue():
    tracker = quiet_tracker()
    first = Event(0x1000, 2, 200)
    second = Event(0x1000 ^ 0x401, 2, 100)
    assert first.index == second.index

    tracker.accept(0, first, second)
    tracker.run_until_idle()

    assert tracker.table[first.index] == Entry(True, 0x1000, 2, 200)
    assert tracker.read("COLLISIONS") == 1
    assert tracker.read("QUEUE_COLLISIONS[2]") == 1
    assert listed_counts(tracker.listed) == [(first.index, 200)]


# ----------------------------------------------------------------------------
# Totals and crossings
# ----------------------------------------------------------------------------
def test_total_takes_enqueue_before_dequeue():
    tracker = quiet_tracker()
    set_threshold(tracker, 2, 150)
    enqueue = Event(0x1000, 2, 200)
    dequeue = Event(0x2001, 2, 100)
    assert bank_of(enqueue.index) != bank_of(dequeue.index)

    tracker.accept(0, enqueue, dequeue)
    tracker.run_until_idle()

    # Dequeue first would saturate at 0 and end at 200
    assert tracker.read("TOTAL[2]") == 100
    assert tracker.read("TOTAL_SATURATIONS") == 0
    assert [crossing.queue for crossing in tracker.snapshots] == [2]


def test_total_saturates_and_crosses_reset_threshold():
    tracker = quiet_tracker()
    tracker.totals[4] = TOTAL_MAX - 5
    tracker.accept(0, Event(0x1000, 4, 10))
    tracker.accept(1, Event(0x1000, 4, 10))
    tracker.accept(2, None, Event(0x3000, 4, 0x3FFF))
    tracker.accept(3, None, Event(0x3000, 4, 0x3FFF))
    tracker.run_until(10)

    # Below 0xFFFFFF to 0xFFFFFF is a crossing; at full scale it is not
    assert [crossing.step for crossing in tracker.snapshots] == [3]
    tracker.run_until_idle()
    assert tracker.read("TOTAL[4]") == TOTAL_MAX - 2 * 0x3FFF
    assert tracker.read("TOTAL_SATURATIONS") == 2
    assert tracker.read("IRQ_STATUS") == 0x6


def test_saturated_status_and_interrupt():
    tracker = quiet_tracker()
    tracker.totals[4] = TOTAL_MAX - 5
    tracker.accept(0, Event(0x1000, 4, 10))
    assert tracker.read("IRQ_STATUS") & 0x4 == 0
    tracker.run_until_idle()
    assert tracker.read("TOTAL_SATURATIONS") == 1
    assert tracker.read("IRQ_STATUS") & 0x4
    assert not tracker.irq

    # Enabled, it raises the interrupt; a counter clear leaves it set
    tracker.write_register(register_address("IRQ_ENABLE"), 0x4)
    assert tracker.irq
    tracker.write_register(register_address("COUNTER_CLEAR"), 0x1)
    tracker.advance()
    assert tracker.read("TOTAL_SATURATIONS") == 0
    assert tracker.read("IRQ_STATUS") & 0x4

    # Write 1 to clear
    tracker.write_register(register_address("IRQ_STATUS"), 0x4)
    tracker.advance()
    assert tracker.read("IRQ_STATUS") & 0x4 == 0
    assert not tracker.irq


def test_threshold_zero_never_crosses():
    tracker = quiet_tracker()
    set_threshold(tracker, 1, 0)
    tracker.accept(0, Event(0x1000, 1, 100))
    tracker.run_until_idle()
    assert tracker.snapshots == []


# ----------------------------------------------------------------------------
# List pattern of a full list
# ----------------------------------------------------------------------------
B = ListEntry(0x0A1, 0xB, 1, 1500)
C = ListEntry(0x133, 0xC, 1, 600)
A_WORD = Entry(True, 0xA, 2, 1000)
A_INDEX = 0x2C2


def full_list():
    others = [ListEntry(0x200 + position, 0x100 + position, 1, 700 + 30 * position)
              for position in range(22)]
    return update_list((), [(item.index, Entry(True, item.flow, item.queue, item.count))
                            for item in others + [B, C]], LIST_DEPTH)


def test_pattern_unsplit_removes_before_inserting():
    listed = full_list()
    assert len(listed) == LIST_DEPTH and listed[-1] == C

    after = update_list(listed, [(A_INDEX, A_WORD), (B.index, FREE)], LIST_DEPTH)

    expected = sorted([item for item in listed if item != B]
                      + [ListEntry(A_INDEX, 0xA, 2, 1000)],
                      key=lambda item: (-item.count, item.index))
    assert list(after) == expected
    assert C in after and len(after) == LIST_DEPTH


def test_pattern_split_loses_lowest_entry():
    listed = full_list()
    first = update_list(listed, [(A_INDEX, A_WORD)], LIST_DEPTH)
    second = update_list(first, [(B.index, FREE)], LIST_DEPTH)

    assert C not in first and B in first
    assert C not in second and B not in second
    assert len(second) == LIST_DEPTH - 1


def test_pattern_from_ports():
    outcomes = {}
    for split in (False, True):
        case = make_cases.r6_case(split=split, crossing=True)
        case.text()
        outcomes[split] = [crossing.listed for crossing in case.tracker.snapshots]

    b_index = make_cases.R6_B_INDEX
    c_index = make_cases.R6_C_INDEX
    unsplit_step, unsplit_final = outcomes[False]
    split_step, split_final = outcomes[True]
    assert b_index not in [item.index for item in unsplit_step]
    assert c_index in [item.index for item in unsplit_final]
    assert b_index in [item.index for item in split_step]
    assert c_index not in [item.index for item in split_final]
    assert len(unsplit_final) == LIST_DEPTH
    assert len(split_final) == LIST_DEPTH - 1


def test_list_ties_go_to_lower_index():
    words = [(0x300, Entry(True, 1, 0, 50)), (0x100, Entry(True, 2, 0, 50))]
    assert [item.index for item in update_list((), words, LIST_DEPTH)] == [0x100, 0x300]


# ----------------------------------------------------------------------------
# Issue schedule
# ----------------------------------------------------------------------------
def test_split_group_takes_two_steps():
    tracker = quiet_tracker()
    enqueue = Event(0x001, 0, 10)
    dequeue = Event(0x009, 0, 10)
    assert bank_of(enqueue.index) == bank_of(dequeue.index)

    split = tracker.accept(0, enqueue, dequeue)
    behind = tracker.accept(1, Event(0x002, 0, 10))
    later = tracker.accept(4, Event(0x003, 0, 10))
    tracker.run_until_idle()

    assert (split.first_step, split.last_step) == (3, 4)
    assert behind.first_step == 5
    assert later.first_step == 7


# ----------------------------------------------------------------------------
# Refresh
# ----------------------------------------------------------------------------
def test_refresh_pointer_rules():
    tracker = Tracker()
    tracker.run_until(5)
    assert tracker.refresh_pointer == 5

    # Pointer 8 sits in bank 0: an enqueue there blocks it, a dequeue always does
    tracker.accept(5, Event(0x008, 0, 1))
    tracker.accept(6, None, Event(0x100, 0, 1))
    tracker.accept(7, Event(0x006, 0, 1))
    tracker.run_until(8)
    assert tracker.refresh_pointer == 8
    tracker.advance()
    assert tracker.refresh_pointer == 8
    tracker.advance()
    assert tracker.refresh_pointer == 8
    tracker.advance()
    assert tracker.refresh_pointer == 9
    assert tracker.steps[-1].refresh == 8

    tracker.write_register(REGISTERS["CTRL"], 0)
    tracker.advance(10)
    assert tracker.refresh_pointer == 9


def paused_flow_snapshot(refresh):
    tracker = Tracker()
    tracker.write_register(REGISTERS["CTRL"], int(refresh))
    set_threshold(tracker, 3, 10050)
    cycle = 0

    paused = Event(0x7000, 3, 10000)
    tracker.accept(cycle, paused)
    cycle += 1
    flows = [0x100 * (position + 1) + 0x40 for position in range(24)]
    indices = {table_index(flow, 9) for flow in flows} | {paused.index}
    assert len(indices) == 25
    for flow in flows:
        tracker.accept(cycle, Event(flow, 9, 10000))
        tracker.accept(cycle + 1, Event(flow, 9, 10000))
        cycle += 2
    tracker.run_until(cycle + 8)
    assert paused.index not in [item.index for item in tracker.listed]

    cycle = tracker.cycle
    for flow in flows:
        tracker.accept(cycle, None, Event(flow, 9, 10000))
        tracker.accept(cycle + 1, None, Event(flow, 9, 10000 - 128))
        cycle += 2
    tracker.run_until(cycle + 1100)

    tracker.accept(tracker.cycle, Event(0x7001, 3, 64))
    tracker.run_until_idle()
    return [item.index for item in tracker.snapshots[-1].listed], paused.index


def test_refresh_brings_back_paused_flow():
    listed, paused = paused_flow_snapshot(refresh=False)
    assert paused not in listed

    listed, paused = paused_flow_snapshot(refresh=True)
    assert listed[0] == paused


# ----------------------------------------------------------------------------
# Shadow and ring
# ----------------------------------------------------------------------------
def test_shadow_busy_window():
    tracker = quiet_tracker()
    for queue in (1, 2, 3):
        set_threshold(tracker, queue, 1)
    tracker.accept(0, Event(0x10, 1, 5))
    tracker.accept(LIST_DEPTH + 1, Event(0x20, 2, 5))
    tracker.accept(LIST_DEPTH + 2, Event(0x30, 3, 5))
    tracker.run_until_idle()

    assert [(crossing.list_cycle, crossing.taken) for crossing in tracker.snapshots] == [
        (7, True), (7 + LIST_DEPTH + 1, False), (7 + LIST_DEPTH + 2, True)]
    assert tracker.read("IRQ_STATUS") == 0x3
    assert len(tracker.telemetry) == 2 * (LIST_DEPTH + 1)


def test_ring_holds_ten_slots():
    tracker = quiet_tracker(telemetry_ready=lambda cycle: False)
    set_threshold(tracker, 1, 1)
    for serial in range(11):
        tracker.accept(serial * (LIST_DEPTH + 2), Event(0x10 + serial, 1, 1))
        tracker.accept(serial * (LIST_DEPTH + 2) + 1, None, Event(0x10 + serial, 1, 1))
    tracker.run_until(11 * (LIST_DEPTH + 2) + 40)

    assert tracker.read("SNAPSHOTS_TAKEN") == 10
    assert tracker.read("SNAPSHOTS_DROPPED") == 1
    assert tracker.read("STATUS") == 0x1 | (10 << 4)
    assert tracker.telemetry == []


def test_packet_layout():
    tracker = quiet_tracker()
    set_threshold(tracker, 5, 100)
    tracker.accept(0, Event(0xABCDEF01, 5, 100))
    tracker.run_until_idle()

    header, first, *rest = tracker.telemetry
    assert header == (1 << 63) | (1 << 48) | (5 << 40) | 7
    assert first == (0xABCDEF01 << 27) | (5 << 22) | 100
    assert rest == [0] * (LIST_DEPTH - 1)


# ----------------------------------------------------------------------------
# Counters and registers
# ----------------------------------------------------------------------------
def test_counter_clear_keeps_increments_of_its_cycle():
    tracker = quiet_tracker()
    tracker.accept(0, Event(0x10, 1, 5))
    tracker.accept(1, Event(0x11, 1, 5))
    tracker.run_until(2)
    assert tracker.read("ENQ_EVENTS") == 1

    tracker.write_register(REGISTERS["COUNTER_CLEAR"], 1)
    tracker.advance()
    assert tracker.read("ENQ_EVENTS") == 1


def test_irq_status_set_wins_over_clear():
    tracker = quiet_tracker()
    set_threshold(tracker, 1, 1)
    tracker.write_register(REGISTERS["IRQ_ENABLE"], 0x2)
    tracker.accept(0, Event(0x10, 1, 5))
    tracker.run_until(7)

    tracker.write_register(REGISTERS["IRQ_STATUS"], 0x3)
    tracker.advance()
    assert tracker.read("IRQ_STATUS") == 0x2
    assert tracker.irq

    tracker.write_register(REGISTERS["IRQ_STATUS"], 0x2)
    tracker.advance()
    assert tracker.read("IRQ_STATUS") == 0
    assert not tracker.irq


def test_register_map():
    tracker = Tracker()
    assert tracker.read("ID") == 0x514F5402
    assert tracker.read("PARAMS") == 0x080A18
    assert tracker.read("CTRL") == 1
    assert tracker.read("THRESHOLD[31]") == 0xFFFFFF
    assert tracker.read_register(0x040) == 0
    assert tracker.read_register(0x180) == 0

    tracker.write_register(register_address("THRESHOLD[7]"), 0x00123456, strobe=0x2)
    assert tracker.read("THRESHOLD[7]") == 0xFF34FF
    tracker.write_register(register_address("TOTAL[7]"), 0x55)
    tracker.write_register(REGISTERS["ID"], 0)
    assert tracker.read("TOTAL[7]") == 0
    assert tracker.read("ID") == 0x514F5402


def test_core_reset_keeps_configuration():
    tracker = Tracker()
    tracker.write_register(REGISTERS["CTRL"], 0)
    set_threshold(tracker, 3, 0x1234)
    tracker.accept(0, Event(0x10, 3, 5))
    tracker.run_until_idle()
    assert tracker.read("TOTAL[3]") == 5

    tracker.core_reset()
    assert tracker.read("TOTAL[3]") == 0
    assert tracker.read("ENQ_EVENTS") == 0
    assert tracker.read("THRESHOLD[3]") == 0x1234
    assert tracker.read("CTRL") == 0

    tracker.register_reset()
    assert tracker.read("THRESHOLD[3]") == 0xFFFFFF
    assert tracker.read("CTRL") == 1


@pytest.mark.parametrize("depth", [15, 25])
def test_list_depth_range(depth):
    with pytest.raises(ValueError):
        Tracker(list_depth=depth)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
def test_committed_cases_match_generator():
    generated = make_cases.cases()
    committed = {path.name: path.read_text() for path in make_cases.CASE_DIRECTORY.glob("*.case")}
    assert sorted(committed) == sorted(generated)
    for name, text in generated.items():
        assert committed[name] == text, f"{name} differs from make_cases.py"


# ----------------------------------------------------------------------------
# Event order in the committed cases
# ----------------------------------------------------------------------------
CASE_TAGS = {"T": 2, "G": 6, "W": 1, "E": 1, "C": 2}


def packet(fields):
    if fields == ["-", "-", "-"]:
        return None
    flow, queue, length = (int(value, 16) for value in fields)
    return flow, queue, length


# Line numbers of dequeues presented while no accepted enqueue of the same
# {flow, queue, len} waits; an enqueue counts from the cycle after its own
def event_order_violations(text):
    waiting = Counter()
    violations = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        tag, *fields = line.split()
        assert CASE_TAGS.get(tag) == len(fields), f"line {number} not understood: {line}"
        if tag != "G":
            continue

        enqueue = packet(fields[0:3])
        dequeue = packet(fields[3:6])
        if dequeue is not None:
            if waiting[dequeue] > 0:
                waiting[dequeue] -= 1
            else:
                violations.append(number)
        if enqueue is not None:
            waiting[enqueue] += 1
    return violations


def test_event_order_check_finds_violations():
    text = "\n".join([
        "G 00000010 01 0064 - - -",
        "G - - - 00000020 01 0064",
        "G - - - 00000010 01 0032",
        "G 00000030 02 0010 00000030 02 0010",
        "G - - - 00000010 01 0064",
        "G - - - 00000010 01 0064",
    ])
    assert event_order_violations(text) == [2, 3, 4, 6]


def test_committed_cases_obey_event_order():
    paths = sorted(make_cases.CASE_DIRECTORY.glob("*.case"))
    assert paths, f"no cases in {make_cases.CASE_DIRECTORY}"
    violations = {path.name: event_order_violations(path.read_text()) for path in paths}
    assert {name: lines for name, lines in violations.items() if lines} == {}
