# Slip counter model and runs

import pathlib

from mlse_model import SlipCounter

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"

READ, POLL, CORE_RESET, RING_RESET = 0x11, 0x12, 0x20, 0x21
SLIP_COUNT = 0x05


def operations(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def opcode(op):
    return op >> 88


def field(op, high, low):
    return (op >> low) & ((1 << (high - low + 1)) - 1)


def is_slip_read(op):
    return opcode(op) == READ and field(op, 75, 72) == 0 and field(op, 71, 64) == SLIP_COUNT


# reads around the resets

def test_first_reads_after_a_core_reset_in_traffic():
    """The read in the first ring cycle after the second core reset returns 0, core_in_reset is polled low and the
    count is read as 0 again under a full mask."""
    ops = operations(CASES / "core_reset" / "ops.hex")
    release = [index for index, op in enumerate(ops) if opcode(op) == CORE_RESET and field(op, 80, 80) == 0][-1]
    first, poll, second = ops[release + 1:release + 4]
    assert is_slip_read(first) and field(first, 47, 32) == 0
    assert opcode(poll) == POLL and field(poll, 31, 16) == 0x08 and field(poll, 47, 32) == 0
    assert is_slip_read(second) and field(second, 47, 32) == 0 and field(second, 31, 16) == 0xFFFF


def test_first_read_after_a_ring_reset_in_traffic():
    """The read after the second ring reset returns the whole count under a full mask."""
    ops = operations(CASES / "ring_reset" / "ops.hex")
    release = [index for index, op in enumerate(ops) if opcode(op) == RING_RESET and field(op, 87, 80) == 0][-1]
    read = ops[release + 1]
    assert is_slip_read(read) and field(read, 31, 16) == 0xFFFF and field(read, 47, 32) > 0


def test_every_slip_count_run_reads_the_count():
    for name in ("align", "core_reset", "half_rate", "rate_change", "ring_reset"):
        reads = [op for op in operations(CASES / name / "ops.hex") if is_slip_read(op)]
        assert reads, f"{name} never reads SLIP_COUNT"


# counting rules

def counter(*cycles, half_rate=False):
    """Count the slips of core cycles given as (valid, lock, phase) or the strings "clear" and "reset"."""
    slips = SlipCounter()
    for cycle in cycles:
        if cycle == "reset":
            slips.cycle(False, reset=True)
        elif cycle == "clear":
            slips.cycle(False, clear=True)
        else:
            slips.cycle(*cycle, half_rate=half_rate)
    return slips


def steady(first, count, step=4):
    """Locked words whose phase follows the gearbox's prediction, from phase first."""
    return [(True, 1, (first + step * index) % 10) for index in range(count)]


def test_a_locked_word_off_the_prediction_is_a_slip():
    assert counter(*steady(3, 4), (True, 1, 0), *steady(4, 3)).count == 1
    assert counter(*steady(3, 2), (True, 1, 2), (True, 1, 9), (True, 1, 5)).count == 3


def test_steady_phases_are_no_slip_at_either_rate():
    assert counter(*steady(7, 40)).count == 0
    assert counter(*steady(5, 40, step=2), half_rate=True).count == 0
    assert counter(*steady(5, 3, step=2), (True, 1, 0), *steady(2, 3, step=2), half_rate=True).count == 1


def test_the_first_alignment_is_no_slip():
    assert counter((True, 0, 3), (True, 1, 6), *steady(0, 3)).count == 0


def test_phases_10_to_15_are_no_slip():
    high = [(True, 1, phase) for phase in range(10, 16)]
    assert counter(*steady(1, 2), *high, *steady(3, 2)).count == 0
    assert counter(*high, *steady(2, 2)).count == 0


def test_unlocked_words_are_no_slip():
    assert counter(*steady(6, 2), (True, 0, 1), (True, 0, 7), *steady(2, 2)).count == 0


def test_idle_cycles_after_a_locked_word_are_no_slip():
    # The side line holds the last word's lock and phase, which no longer match the prediction.
    idle = [(False, 1, 2)] * 5
    assert counter(*steady(2, 1), *idle, *steady(6, 1), *idle, *steady(0, 1)).count == 0


def test_the_first_alignment_after_a_rate_change_is_no_slip_and_the_count_stays():
    slips = counter(*steady(3, 2), (True, 1, 8), "clear", (True, 1, 1), *steady(5, 2))
    assert slips.count == 1


def test_a_core_reset_clears_the_count_and_its_first_alignment_is_no_slip():
    slips = counter(*steady(3, 2), (True, 1, 8), (True, 1, 1), "reset", (True, 1, 4), *steady(8, 2))
    assert slips.count == 0


def test_a_word_in_the_clearing_cycle_is_no_slip():
    slips = counter(*steady(3, 2))
    assert not slips.cycle(True, 1, 9, clear=True)
    assert not slips.cycle(True, 1, 2)
    assert not slips.cycle(True, 1, 0, reset=True)
    assert slips.count == 0


def test_the_count_wraps_at_2_to_the_16():
    slips = counter(*steady(0, 1))
    for index in range(65536 + 3):
        assert slips.cycle(True, 1, 5 * (index % 2))
    assert slips.count == 3

    slips.count = 0xFFFF
    assert slips.cycle(True, 1, 5 * ((index + 1) % 2))
    assert slips.count == 0
