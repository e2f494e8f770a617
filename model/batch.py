# Detectors on many windows at once

import numpy as np

from mlse_model import DECIDED, GRAY, LEVELS, lead_of

LEVEL_VALUES = np.array(LEVELS)
GRAY_BITS = np.array(GRAY)


def stream_windows(samples, window=24):
    """Windows at a stride of 16 over one continuous stream, as the top cuts them in steady traffic."""
    lead = lead_of(window)
    count = (len(samples) - window) // DECIDED + 1
    starts = np.arange(count) * DECIDED
    windows = samples[starts[:, None] + np.arange(window)[None, :]]
    return windows, starts + lead


def slicer(z, h0):
    level = np.where(z < -2 * h0, -3, np.where(z < 0, -1, np.where(z < 2 * h0, 1, 3)))
    return level


def pair_of(z, h0):
    return np.where(z < -h0, 0, np.where(z < h0, 1, 2))


def branch(sample, table, h2, a, b, s):
    d = sample - table[a, b]
    e = d - np.where(s >= 0, h2 * LEVEL_VALUES[np.maximum(s, 0)], 0)
    m = np.minimum(np.abs(e), 31)
    return (m * m) >> 2


def reduced_state(windows, cfg, window=24, lead_in="four"):
    """The tile's detector on an array of windows.

    lead_in "four" is the specified four-chain lead-in. "zero" is a single slicer chain started from zero levels,
    with the predecessor of step 0 unknown (its h1 and nl terms left out) for comparison.
    Returns decided level indices, Gray bits and reliabilities.
    """
    lead = lead_of(window)
    y = np.asarray(windows, dtype=np.int64)
    count = y.shape[0]
    rows = np.arange(count)
    h0, h1, h2 = cfg.h0, cfg.h1, cfg.h2
    table = np.array(cfg.table())

    # tentative levels
    z_values = np.zeros((count, window), dtype=np.int64)
    if lead_in == "four":
        previous = np.tile(LEVEL_VALUES, (count, 1))
        before = np.zeros((count, 4), dtype=np.int64)
        errors = np.zeros((count, 4), dtype=np.int64)
        selected = np.zeros((count, lead), dtype=np.int64)
        for j in range(lead):
            z = y[:, j:j + 1] - h1 * previous - h2 * before
            level = slicer(z, h0)
            errors = np.minimum(errors + np.minimum(np.abs(z - h0 * level), 63), 255)
            before = previous
            previous = level
            best = np.argmin(errors, axis=1)
            selected[:, j] = best
            z_values[:, j] = z[rows, best]
        last = selected[:, lead - 1]
        previous, before = previous[rows, last], before[rows, last]
        first_step = lead
        start = selected[:, 0]
    else:
        previous = np.zeros(count, dtype=np.int64)
        before = np.zeros(count, dtype=np.int64)
        first_step = 0
        start = None
    for j in range(first_step, window):
        z = y[:, j] - h1 * previous - h2 * before
        z_values[:, j] = z
        before = previous
        previous = slicer(z, h0)
    pairs = pair_of(z_values, h0)

    # step 0
    survivors = np.full((count, 2, window + 1), -1, dtype=np.int64)
    metrics = np.zeros((count, 2), dtype=np.int64)
    for k in (0, 1):
        a = pairs[:, 0] + k
        if start is None:
            e = y[:, 0] - h0 * LEVEL_VALUES[a]
            m = np.minimum(np.abs(e), 31)
            metrics[:, k] = (m * m) >> 2
        else:
            metrics[:, k] = branch(y[:, 0], table, h2, a, start, np.full(count, -1))
            survivors[:, k, 0] = start
        survivors[:, k, 1] = a

    # add-compare-select
    metric_trace = [metrics]
    for j in range(1, window):
        totals = np.zeros((count, 2, 2), dtype=np.int64)
        for k in (0, 1):
            a = pairs[:, j] + k
            for kb in (0, 1):
                b = pairs[:, j - 1] + kb
                s = survivors[:, kb, j - 1]
                totals[:, k, kb] = metrics[:, kb] + branch(y[:, j], table, h2, a, b, s)
        choice = (totals[:, :, 1] < totals[:, :, 0]).astype(np.int64)
        metrics = np.take_along_axis(totals, choice[:, :, None], axis=2)[:, :, 0]
        survivors = survivors[rows[:, None], choice]
        survivors[:, :, j + 1] = pairs[:, j:j + 1] + np.array([0, 1])
        metric_trace.append(metrics)

    # decisions and reliabilities
    trace = np.stack(metric_trace[lead:lead + DECIDED], axis=1)
    leaders = (trace[:, :, 1] < trace[:, :, 0]).astype(np.int64)
    temporary = np.minimum(15, (np.minimum(np.abs(trace[:, :, 1] - trace[:, :, 0]), 511) * cfg.noise_scale) >> 7)
    final = (metrics[:, 1] < metrics[:, 0]).astype(np.int64)
    levels = survivors[rows, final, 1 + lead:1 + lead + DECIDED]
    decided_pairs = pairs[:, lead:lead + DECIDED]
    candidate = levels - decided_pairs
    pair_rel = np.where(candidate == leaders, np.minimum(15, temporary + cfg.offset),
                        np.maximum(0, cfg.offset - temporary))
    bits = GRAY_BITS[levels].reshape(count, 2 * DECIDED)
    first_rel = np.where(decided_pairs == 1, pair_rel, 15)
    second_rel = np.where(decided_pairs == 1, 15, pair_rel)
    rels = np.stack([first_rel, second_rel], axis=2).reshape(count, 2 * DECIDED)
    return levels, bits, rels


def full_state(windows, cfg, window=24):
    """Sixteen-state Viterbi detector on the same windows, with exact squared errors and every start state free."""
    lead = lead_of(window)
    y = np.asarray(windows, dtype=np.float64)
    count = y.shape[0]
    table = np.array(cfg.table(), dtype=np.float64)
    third = cfg.h2 * LEVEL_VALUES.astype(np.float64)

    # state (a, b) is the level of this step and of the step before
    metrics = np.zeros((count, 4, 4))
    pointers = np.zeros((window, count, 4, 4), dtype=np.int8)
    expected = table[:, :, None] + third[None, None, :]
    for j in range(window):
        error = y[:, j, None, None, None] - expected[None]
        totals = metrics[:, None, :, :] + error * error
        pointers[j] = np.argmin(totals, axis=3)
        metrics = np.min(totals, axis=3)

    # trace back
    flat = np.argmin(metrics.reshape(count, 16), axis=1)
    a, b = flat // 4, flat % 4
    rows = np.arange(count)
    levels = np.zeros((count, window), dtype=np.int64)
    for j in range(window - 1, -1, -1):
        levels[:, j] = a
        s = pointers[j][rows, a, b]
        a, b = b, s
    return levels[:, lead:lead + DECIDED]
