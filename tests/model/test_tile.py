# Tile function tests

import numpy as np
import pytest

from mlse_model import TileConfig, decide_window, trace_window


def test_hand_worked_window():
    # Every sample is +1 at h0 32 but the third decided one, which sits between -1 and +1.
    cfg = TileConfig(h0=32, noise_scale=8, offset=3)
    samples = [32] * 24
    samples[6] = 10
    trace = trace_window(samples, cfg)

    # pair 1 at that step: BM(+1) = 22*22 >> 2 = 121, BM(-1) = 31*31 >> 2 = 240
    assert trace["pairs"][6] == 1
    assert trace["metrics"][6] == (240, 121)
    assert trace["leaders"][2] == 1
    assert trace["temporary"][2] == (119 * 8) >> 7 == 7

    # the next step takes +1 from its candidate 1 predecessor
    assert trace["metrics"][7] == (121, 361)
    assert trace["decisions"][7] == (1, 1)

    bits, rels = decide_window(samples, cfg)
    assert bits == [1] * 32
    expected = [15] * 32
    expected[4] = 7 + 3
    assert rels == expected


def test_lead_in_chains_and_chain_tie():
    # y(0) = 20*(+1) + 10*(-3): chains 0 and 2 both slice with no error, and chain 0 is taken
    cfg = TileConfig(h0=20, h1=10)
    samples = [-10] + [20] * 23
    trace = trace_window(samples, cfg)
    assert trace["chain_errors"][0] == (0, 20, 0, 20)
    assert trace["selected"][0] == 0
    assert trace["z"][0] == 20
    assert trace["tentative"][0] == 1


def test_single_chain_continues_from_selected_history():
    cfg = TileConfig(h0=20, h1=10, h2=4)
    rng = np.random.default_rng(3)
    for _ in range(50):
        samples = rng.integers(-128, 128, size=24)
        trace = trace_window(samples, cfg)
        lead = trace["lead"]
        for j in range(lead, 24):
            z = int(samples[j]) - cfg.h1 * trace["tentative"][j - 1] - cfg.h2 * trace["tentative"][j - 2]
            if j >= lead + 2:
                assert trace["z"][j] == z


def test_ties_go_to_candidate_zero():
    # zero samples sit between -1 and +1, so every compare and the final choice tie
    cfg = TileConfig(h0=32, offset=5)
    trace = trace_window([0] * 24, cfg)
    assert all(decisions == (0, 0) for decisions in trace["decisions"])
    assert trace["final"] == 0
    assert trace["leaders"] == [0] * 16
    bits, rels = decide_window([0] * 24, cfg)
    assert bits == [0, 1] * 16
    assert rels == [5, 15] * 16


def test_chain_error_saturates():
    cfg = TileConfig(h0=0)
    trace = trace_window([127] * 28, cfg, window=28)
    assert [errors[0] for errors in trace["chain_errors"]] == [63, 126, 189, 252, 255, 255]


def test_branch_metric_and_reliability_saturate():
    cfg = TileConfig(h0=40, noise_scale=255, offset=15)
    trace = trace_window([120] * 24, cfg)
    assert max(max(metrics) for metrics in trace["metrics"]) <= 24 * 240
    assert all(r <= 15 for r in trace["temporary"])
    _, rels = decide_window([120] * 24, cfg)
    assert all(0 <= rel <= 15 for rel in rels)


def test_offset_toward_a_decision_that_is_not_the_leader():
    cfg = TileConfig(h0=20, h1=12, h2=5, noise_scale=40, offset=9)
    rng = np.random.default_rng(8)
    seen = 0
    for _ in range(400):
        samples = rng.integers(-90, 90, size=24)
        trace = trace_window(samples, cfg)
        for i, q in enumerate(trace["levels"]):
            j = trace["lead"] + i
            candidate = q - trace["pairs"][j]
            bit = 2 * i if trace["pairs"][j] == 1 else 2 * i + 1
            other = 2 * i + 1 if trace["pairs"][j] == 1 else 2 * i
            assert trace["rels"][other] == 15
            if candidate != trace["leaders"][i]:
                assert trace["rels"][bit] == max(0, cfg.offset - trace["temporary"][i])
                seen += 1
            else:
                assert trace["rels"][bit] == min(15, trace["temporary"][i] + cfg.offset)
    assert seen > 0


def test_intermediate_widths_hold_at_extreme_registers():
    cfg = TileConfig(h0=-128, h1=-128, h2=-128, nl=[-128] * 16, noise_scale=255, offset=15)
    for samples in ([127] * 24, [-128] * 24, [127, -128] * 12):
        decide_window(samples, cfg)


@pytest.mark.parametrize("window", [21, 23, 30])
def test_window_must_be_even_and_in_range(window):
    with pytest.raises(ValueError):
        decide_window([0] * window, TileConfig(), window)


def test_register_round_trip():
    cfg = TileConfig(h0=-5, h1=17, h2=-3, nl=list(range(-8, 8)), noise_scale=200, offset=11)
    assert TileConfig.from_registers(cfg.registers()) == cfg
    assert cfg.table()[3][0] == -5 * 3 + 17 * -3 + cfg.nl[12]


def test_second_review_cold_start_case():
    # h1 = 0.6*h0, no h2; +3 before the window, +1 after it; noise of -0.85*h0 at step 5, a decided step.
    # A single chain started from zero slices +3, -1, +3, ... and loses +1 from the pair at step 5.
    import batch

    cfg = TileConfig(h0=20, h1=12, h2=0, noise_scale=16, offset=2)
    samples = [20 + 12 * 3] + [20 + 12] * 23
    samples[5] -= 17
    trace = trace_window(samples, cfg)
    assert trace["pairs"][5] == 1
    bits, _ = decide_window(samples, cfg)
    assert bits[2:4] == [1, 1]

    windows = np.array([samples])
    four, _, _ = batch.reduced_state(windows, cfg, 24, lead_in="four")
    zero, _, _ = batch.reduced_state(windows, cfg, 24, lead_in="zero")
    assert four[0, 1] == 2
    assert zero[0, 1] != 2
