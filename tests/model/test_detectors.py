# Batch detectors against the model, and the lead-in against a full-state detector

import numpy as np
import pytest

import batch
from channel import Channel
from mlse_model import TileConfig, trace_window
from tap_range import CORNERS, compare, noiseless_errors

# The four-chain detector must stay within this factor of the 16-state detector's symbol error rate.
FULL_STATE_FACTOR = 6.0


@pytest.mark.parametrize("window", [22, 24, 28])
def test_batch_matches_model(window):
    rng = np.random.default_rng(window)
    channel = Channel(22, 11, 5, list(rng.integers(-5, 6, 16)), sigma=5.0, seed=window)
    _, samples = channel.transmit(16 * 120 + window)
    windows, _ = batch.stream_windows(samples, window)
    windows = np.concatenate([windows, rng.integers(-128, 128, size=(60, window))])
    cfg = TileConfig(h0=22, h1=11, h2=5, nl=tuple(channel.nl), noise_scale=37, offset=6)
    levels, bits, rels = batch.reduced_state(windows, cfg, window)
    for index, samples_of_window in enumerate(windows):
        trace = trace_window(samples_of_window, cfg, window)
        assert trace["levels"] == list(levels[index])
        assert trace["bits"] == list(bits[index])
        assert trace["rels"] == list(rels[index])


def test_noiseless_at_the_largest_taps():
    nl = [2, -2, 2, -2, -2, 2, -2, 2, 2, 2, -2, -2, -2, -2, 2, 2]
    errors, symbols = noiseless_errors(22, 13, 6, nl, 3000, 24, seed=4)
    assert symbols == 16 * 3001
    assert errors == 0


@pytest.mark.parametrize("corner", list(CORNERS))
def test_four_chains_near_full_state(corner):
    result = compare(corner, 0.3, 4000, seed=2)
    print(f"{corner}: four chains {result['four']:.2e}, one chain {result['zero']:.2e}, "
          f"16 states {result['full']:.2e}")
    assert result["full"] > 0
    assert result["four"] <= FULL_STATE_FACTOR * result["full"]
