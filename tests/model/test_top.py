# Window cutting, gearbox and stream tests

import numpy as np

from channel import Channel
from mlse_model import Clear, Gearbox, TileConfig, Word, cut_windows, decide_word, make_symbol, run_stream


def counting_word(length, start=0):
    return [(start + i) % 256 - 128 for i in range(length)]


def test_full_rate_windows_take_neighbour_samples():
    previous, current, following = counting_word(128, 0), counting_word(128, 50), counting_word(128, 100)
    windows = cut_windows(previous, current, following, False)
    assert len(windows) == 8
    assert windows[0][:4] == previous[124:]
    assert windows[0][4:] == current[:20]
    assert windows[3] == current[44:68]
    assert windows[7][:20] == current[108:]
    assert windows[7][20:] == following[:4]


def test_missing_neighbours_are_zero():
    current = counting_word(128, 9)
    windows = cut_windows(None, current, None, False)
    assert windows[0][:4] == [0] * 4
    assert windows[7][20:] == [0] * 4


def test_half_rate_windows_wrap_at_sample_64():
    previous, current, following = counting_word(128, 0), counting_word(128, 50), counting_word(128, 100)
    windows = cut_windows(previous, current, following, True)
    assert len(windows) == 4
    assert windows[0][:4] == previous[60:64]
    assert windows[3][20:] == following[:4]
    assert windows[3][:20] == current[44:64]


def test_wider_window_leads():
    current = counting_word(128, 3)
    windows = cut_windows(None, current, None, False, window=28)
    assert windows[1][:6] == current[10:16]
    assert len(windows[1]) == 28


def push_words(gearbox, count, length, phases, locks=None):
    symbols = []
    for index in range(count):
        bits = [(index * length + i) & 1 for i in range(length)]
        rels = [(index + i) % 16 for i in range(length)]
        lock = 1 if locks is None else locks[index]
        symbols.append(gearbox.push(bits, rels, lock, phases[index], serial=index))
    return symbols


def test_full_rate_phase_progression_never_realigns():
    gearbox = Gearbox()
    phases = [(7 + 4 * k) % 10 for k in range(12)]
    counts = [len(out) for out in push_words(gearbox, 12, 256, phases)]
    assert counts[0] == (256 - 7) // 10
    assert sum(counts) == (12 * 256 - 7) // 10
    assert set(counts[1:]) <= {25, 26}
    assert gearbox.predicted_phase() == (7 + 4 * 12) % 10


def test_half_rate_phase_moves_by_two():
    gearbox = Gearbox()
    phases = [(3 + 2 * k) % 10 for k in range(10)]
    counts = [len(out) for out in push_words(gearbox, 10, 128, phases)]
    assert sum(counts) == (10 * 128 - 3) // 10
    assert set(counts[1:]) <= {12, 13}


def test_slip_drops_the_residue():
    gearbox = Gearbox()
    gearbox.push([0] * 256, [1] * 256, 1, 0)
    assert len(gearbox.residue) == 6
    out = gearbox.push([1] * 256, [2] * 256, 1, 5)
    assert len(out) == 25
    assert out[0].first_word == out[0].last_word
    assert len(gearbox.residue) == 1


def test_lock_low_and_high_phase_keep_alignment():
    gearbox = Gearbox()
    gearbox.push([0] * 256, [0] * 256, 1, 2)
    residue = len(gearbox.residue)
    out = gearbox.push([0] * 256, [0] * 256, 0, 9)
    assert len(out) == (residue + 256) // 10
    residue = len(gearbox.residue)
    out = gearbox.push([0] * 256, [0] * 256, 1, 13)
    assert len(out) == (residue + 256) // 10


def test_nothing_leaves_before_lock():
    gearbox = Gearbox()
    assert gearbox.push([1] * 256, [0] * 256, 0, 0) == []
    assert gearbox.push([1] * 256, [0] * 256, 1, 10) == []
    assert len(gearbox.push([1] * 256, [0] * 256, 1, 4)) == 25


def test_clear_drops_alignment_and_residue():
    gearbox = Gearbox()
    gearbox.push([0] * 256, [0] * 256, 1, 0)
    gearbox.clear()
    assert gearbox.push([0] * 256, [0] * 256, 0, 0) == []


def test_weakest_bit_is_the_lowest_index_on_a_tie():
    chunk = [(i & 1, rel, 0, 0) for i, rel in enumerate([9, 4, 7, 4, 15, 4, 8, 9, 10, 11])]
    symbol = make_symbol(chunk)
    assert symbol.data == 0b1010101010
    assert symbol.min_rel == 4
    assert symbol.weak_idx == 1


def test_stream_symbols_follow_stream_order():
    gearbox = Gearbox()
    bits = [0] * 256
    bits[3] = 1
    out = gearbox.push(bits, [15] * 256, 1, 3)
    assert out[0].data == 1


def test_gap_zeroes_the_neighbours():
    channel = Channel(24, 10, 4, seed=5)
    configs = [TileConfig(h0=24, h1=10, h2=4, noise_scale=30, offset=2)] * 8
    first, second = (list(channel.samples(channel.symbols(128))) for _ in range(2))

    def expected(previous_of_second, next_of_first):
        gearbox = Gearbox()
        symbols = gearbox.push(*decide_word(None, first, next_of_first, False, configs), 1, 0, serial=0)
        symbols += gearbox.push(*decide_word(previous_of_second, second, None, False, configs), 1, 4, serial=1)
        return symbols

    joined = [Word(True, first, 1, 0, configs=configs), Word(True, second, 1, 4, configs=configs)]
    apart = [Word(True, first, 1, 0, configs=configs), Word(False), Word(True, second, 1, 4, configs=configs)]
    assert run_stream(joined)[0]["symbols"] == expected(first, second)
    assert run_stream(apart)[0]["symbols"] == expected(None, None)

    cleared = [Word(True, first, 1, 0, configs=configs), Clear(1), Word(True, second, 1, 4, configs=configs)]
    segments = run_stream(cleared)
    assert len(segments) == 2 and segments[1]["cause"] == 1


def test_channel_saturates_at_eight_bits():
    channel = Channel(100, 60, 30, sigma=0.0, seed=1)
    samples = channel.samples(np.array([3, 3, 3, 0, 0, 0]))
    assert samples.max() == 127 and samples.min() == -128
