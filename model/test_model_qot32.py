# ============================================================================
# test_model_qot32.py : checks of the model at qot32's depth and ring
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
from qot_model import (QOT, QOT32, REGISTERS, Block, Event, Tracker, entry_word,
                       header_word, register_address, table_index)
from test_model import event_order_violations

QOT32_CASES = make_cases.CASE_DIRECTORIES["qot32"]


def quiet_tracker(**options):
    tracker = Tracker(**options)
    tracker.write_register(REGISTERS["CTRL"], 0)
    return tracker


def set_threshold(tracker, queue, value):
    tracker.write_register(register_address(f"THRESHOLD[{queue}]"), value)


def distinct_flows(queue, number):
    flows = []
    seen = set()
    flow = 0x100
    while len(flows) < number:
        if table_index(flow, queue) not in seen:
            seen.add(table_index(flow, queue))
            flows.append(flow)
        flow += 0x41
    return flows


def header_count(word):
    return word >> 48 & 0x3F


def packets(words):
    split = []
    for word in words:
        if word >> 63:
            split.append([word])
        else:
            split[-1].append(word)
    return split


# Flows on queue 1, then the lowest flow crosses on queue 9
def snapshot_of(entries):
    tracker = quiet_tracker(block=QOT32)
    set_threshold(tracker, 9, 1)
    flows = distinct_flows(1, entries - 1)
    for cycle, flow in enumerate(flows):
        tracker.accept(cycle, Event(flow, 1, 1000 + cycle))
    crossing = Event(0x7654321, 9, 1)
    assert crossing.index not in {table_index(flow, 1) for flow in flows}
    tracker.accept(entries + 2, crossing)
    tracker.run_until_idle()
    return tracker


# ----------------------------------------------------------------------------
# Blocks and registers
# ----------------------------------------------------------------------------
def test_qot32_registers():
    tracker = Tracker(block=QOT32)
    assert tracker.read("ID") == 0x51333201
    assert tracker.read("PARAMS") == 0x00080A20
    assert tracker.list_depth == 32
    assert (tracker.slot_words, tracker.slot_rows) == (33, 17)


def test_qot_keeps_its_registers():
    tracker = Tracker()
    assert tracker.block is QOT
    assert tracker.read("ID") == 0x514F5402
    assert tracker.read("PARAMS") == 0x00080A18
    assert (tracker.slot_words, tracker.slot_rows) == (25, 25)


@pytest.mark.parametrize("block, depth", [(QOT, 15), (QOT, 25), (QOT32, 15), (QOT32, 33)])
def test_depth_guard_fails(block, depth):
    with pytest.raises(ValueError):
        Tracker(list_depth=depth, block=block)


@pytest.mark.parametrize("block, depth", [(QOT, 16), (QOT, 24), (QOT32, 16), (QOT32, 32)])
def test_depth_guard_passes(block, depth):
    assert Tracker(list_depth=depth, block=block).list_depth == depth


# Depth 33 on qot32's ring fails by the range alone, so the ring part is shown here
def test_ring_guard_on_two_word_rows():
    with pytest.raises(ValueError, match="ten slots of 17 rows"):
        Tracker(block=Block("short", 32, 2, 169, 0))
    assert Tracker(block=Block("exact", 32, 2, 170, 0)).slot_rows == 17


# ----------------------------------------------------------------------------
# Header and packet
# ----------------------------------------------------------------------------
def test_header_counts_32_entries():
    assert header_word(0x12, 3, 32) == 0x8020030000000012
    assert header_word(0x12, 3, 63) >> 48 & 0x7FFF == 0x3F
    with pytest.raises(ValueError):
        header_word(0, 0, 64)


def test_full_list_snapshot():
    tracker = snapshot_of(32)
    header, *entries = tracker.telemetry

    assert len(tracker.telemetry) == 33
    assert header_count(header) == 32
    assert header >> 53 & 1
    assert entries == [entry_word(item) for item in tracker.snapshots[0].listed]
    assert entries[-1] == (0x7654321 << 27) | (9 << 22) | 1

    # Slot 0, last row: entry word 31 and the pad
    assert tracker.ring_rows[16] == [entries[-1], 0]
    assert tracker.ring_rows[0] == [header, entries[0]]


def test_short_list_snapshot():
    tracker = snapshot_of(30)
    header, *entries = tracker.telemetry

    assert header_count(header) == 30
    assert all(entries[:30])
    assert entries[30:] == [0, 0]
    assert tracker.ring_rows[15] == [entries[29], 0]
    assert tracker.ring_rows[16] == [0, 0]


# ----------------------------------------------------------------------------
# Shadow and ring
# ----------------------------------------------------------------------------
def test_shadow_busy_17_cycles():
    tracker = quiet_tracker(block=QOT32)
    for queue in (1, 2, 3):
        set_threshold(tracker, queue, 1)
    tracker.accept(0, Event(0x10, 1, 5))
    tracker.run_until(8)
    assert [cycle for cycle in range(40) if tracker.shadow_busy(cycle)] == list(range(8, 25))

    tracker.accept(17, Event(0x20, 2, 5))
    tracker.accept(18, Event(0x30, 3, 5))
    tracker.run_until_idle()
    assert [(crossing.list_cycle, crossing.taken) for crossing in tracker.snapshots] == [
        (7, True), (24, False), (25, True)]
    assert tracker.read("SNAPSHOTS_DROPPED") == 1
    assert len(tracker.telemetry) == 2 * 33


def test_ten_slots_take_170_rows():
    tracker = quiet_tracker(block=QOT32)
    for queue in range(1, 13):
        set_threshold(tracker, queue, 1)
        tracker.accept(60 * queue, Event(0x10 + queue, queue, 5))
    tracker.run_until_idle()

    assert tracker.read("SNAPSHOTS_TAKEN") == 12
    assert tracker.rows_written == set(range(170))
    assert tracker.next_slot == 2
    for slot in range(10):
        assert tracker.ring_rows[17 * slot][0] >> 63
        assert tracker.ring_rows[17 * slot + 16][1] == 0
    assert [header_count(packet[0]) for packet in packets(tracker.telemetry)] == list(range(1, 13))


def test_qot_slots_take_250_rows():
    tracker = quiet_tracker()
    for queue in range(1, 12):
        set_threshold(tracker, queue, 1)
        tracker.accept(60 * queue, Event(0x10 + queue, queue, 5))
    tracker.run_until_idle()
    assert tracker.rows_written == set(range(250))


def test_qot32_ring_holds_ten_slots():
    tracker = quiet_tracker(block=QOT32, telemetry_ready=lambda cycle: False)
    set_threshold(tracker, 1, 1)
    for serial in range(11):
        tracker.accept(serial * 19, Event(0x10 + serial, 1, 1))
        tracker.accept(serial * 19 + 1, None, Event(0x10 + serial, 1, 1))
    tracker.run_until(11 * 19 + 40)

    assert tracker.read("SNAPSHOTS_TAKEN") == 10
    assert tracker.read("SNAPSHOTS_DROPPED") == 1
    assert tracker.read("STATUS") == 0x1 | (10 << 4)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
def committed(name):
    return (QOT32_CASES / name).read_text()


def case_words(name):
    return [int(line.split()[1], 16) for line in committed(name).splitlines()
            if line.startswith("E ")]


def case_registers(name):
    return {line.split()[1]: int(line.split()[2], 16) for line in committed(name).splitlines()
            if line.startswith("C ")}


def test_committed_qot32_cases_match_generator():
    generated = make_cases.cases(QOT32)
    names = sorted(path.name for path in QOT32_CASES.glob("*.case"))
    assert names == sorted(generated)
    for name, text in generated.items():
        assert committed(name) == text, f"{name} differs from make_cases.py"
    assert committed("index.txt") == make_cases.index_text(generated, QOT32_CASES)


def test_qot32_index_lists_every_case():
    listed = [line for line in committed("index.txt").splitlines() if not line.startswith("#")]
    assert listed == [f"tests/cases_qot32/{name}"
                      for name in sorted(path.name for path in QOT32_CASES.glob("*.case"))]


def test_committed_qot32_cases_obey_event_order():
    paths = sorted(QOT32_CASES.glob("*.case"))
    assert paths, f"no cases in {QOT32_CASES}"
    violations = {path.name: event_order_violations(path.read_text()) for path in paths}
    assert {name: lines for name, lines in violations.items() if lines} == {}


def test_every_qot32_packet_is_33_words_with_zeros_past_n():
    for path in sorted(QOT32_CASES.glob("*.case")):
        for packet in packets(case_words(path.name)):
            count = header_count(packet[0])
            assert len(packet) == 33, path.name
            assert all(packet[1:count + 1]), path.name
            assert not any(packet[count + 1:]), path.name


def test_full_list_case():
    first, second = packets(case_words("full_list.case"))
    assert [header_count(first[0]), header_count(second[0])] == [32, 32]
    assert first[-1] & 0x3FFFFF == 150
    assert second[-1] & 0x3FFFFF == 400
    assert first[-1] not in second
    assert case_registers("full_list.case")["SNAPSHOTS_TAKEN"] == 2


def test_half_row_case():
    snapshots = packets(case_words("half_row.case"))
    assert [header_count(packet[0]) for packet in snapshots] == [31, 32, 31]
    assert [packet[-1] != 0 for packet in snapshots] == [False, True, False]


def test_shadow_busy_case_at_17_rows():
    first, second = packets(case_words("shadow_busy.case"))
    assert (second[0] - first[0]) & 0xFFFFFFFFFF == 18
    registers = case_registers("shadow_busy.case")
    assert (registers["SNAPSHOTS_TAKEN"], registers["SNAPSHOTS_DROPPED"]) == (2, 1)


def test_ring_wrap_case():
    snapshots = packets(case_words("ring_wrap.case"))
    assert [packet[0] >> 40 & 0x1F for packet in snapshots] == list(range(1, 14))
    assert [header_count(packet[0]) for packet in snapshots] == list(range(1, 14))

    case = make_cases.ring_wrap_case(QOT32)
    case.text()
    assert case.tracker.rows_written == set(range(170))
    assert case.tracker.next_slot == 3
    assert case.tracker.peak_slots_used == 2
