#!/usr/bin/env python3
"""Runs of the tile's own testbench: windows, settings and expected decisions from the reference model."""

import argparse
import dataclasses
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

from channel import Channel  # noqa: E402
from mlse_model import (DECIDED, GRAY, LEVELS, TileConfig, branch_metric, decide_window, lead_of,  # noqa: E402
                        pair_index, slicer_step)

WINDOW = 24
CASES = REPO / "tests" / "cases" / "tile"

# plan flags, above the window count in bits 15:0
GAPS = 1 << 16
CORE_RESET = 1 << 17
RING_RESET = 1 << 18
CORE_RESET_KEEP = 1 << 19
RING_PULSE = 1 << 20


# settings

def supported_config(rng):
    while True:
        h0 = rng.randint(16, 32)
        h1 = rng.randint(0, (6 * h0) // 10)
        h2 = rng.randint(0, (3 * h0) // 10)
        bound = h0 // 8
        nl = [rng.randint(-bound, bound) for _ in range(16)]
        if 3 * (h0 + h1 + h2) + max(abs(value) for value in nl) <= 127:
            break
    noise_scale = rng.choice([rng.randint(0, 255), rng.randint(1, 24)])
    return TileConfig(h0=h0, h1=h1, h2=h2, nl=tuple(nl), noise_scale=noise_scale, offset=rng.randint(0, 15))


def any_config(rng):
    return TileConfig(h0=rng.randint(-128, 127), h1=rng.randint(-128, 127), h2=rng.randint(-128, 127),
                      nl=tuple(rng.randint(-128, 127) for _ in range(16)),
                      noise_scale=rng.randint(0, 255), offset=rng.randint(0, 15))


def channel_windows(rng, cfg, count, sigma):
    channel = Channel(cfg.h0, cfg.h1, cfg.h2, list(cfg.nl), sigma=sigma, seed=rng.randrange(1 << 30))
    return [[int(value) for value in channel.transmit(WINDOW)[1]] for _ in range(count)]


def random_windows(rng, count):
    return [[rng.randint(-128, 127) for _ in range(WINDOW)] for _ in range(count)]


# faults injected into a copy of the tile model

@dataclasses.dataclass(frozen=True)
class Fault:
    """One wrong bit inside the tile, at the place where the RTL computes it."""
    kind: str
    step: int = 0
    chain: int = 0
    state: int = 0
    variant: int = 0


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chain_error(residual, wrong_range=False, wrong_bit=None):
    """min(|residual|, 63) as the RTL forms it from range, sign and six low bits of a 12-bit residual."""
    full = residual & 0xFFF
    high = full >> 6
    low = full & 63
    in_range = high == 0 or (high == 63 and low != 0)
    if wrong_range:
        in_range = high != 0 or (high == 63 and low != 0)
    if not in_range:
        return 63
    if full >> 11:
        if wrong_bit is not None:
            low ^= 1 << wrong_bit
        return -low & 63
    return low


def faulty_trace(samples, cfg, fault):
    """Decisions of one window, as trace_window gives them, with one fault."""
    lead = lead_of(WINDOW)
    y = list(samples)
    table = cfg.table()

    # lead-in chains
    history = [(LEVELS[p], 0) for p in range(4)]
    errors = [0] * 4
    selected = []
    z_values = []
    pairs = []
    for j in range(lead):
        outcomes = []
        for p in range(4):
            previous, before = history[p]
            z, level, error = slicer_step(y[j], previous, before, cfg)
            here = fault.step == j and fault.chain == p
            if here and fault.kind == "leadin_sign_bit":
                error = chain_error(z - cfg.h0 * level, wrong_bit=4)
            if here and fault.kind == "leadin_product" and level == 3:
                product = signed_bits((-3 * cfg.h0 & 0x3FF) | 0x100, 10)
                error = chain_error(z + product)
            if here and fault.kind == "leadin_range" and level == -1:
                error = chain_error(z + cfg.h0, wrong_range=True)
            errors[p] = min(errors[p] + error, 255)
            history[p] = (level, previous)
            pair = pair_index(z, cfg.h0)
            if here and fault.kind == "leadin_pair":
                upper = signed_bits((cfg.h0 & 0x3FF) ^ 1, 10)
                pair = 0 if z < -cfg.h0 else 1 if z < upper else 2
            if here and fault.kind == "leadin_pair_low" and pair == 1:
                pair = 0
            outcomes.append((z, pair))
        best = min(range(4), key=lambda p: (errors[p], p))
        selected.append(best)
        z_values.append(outcomes[best][0])
        pairs.append(outcomes[best][1])

    # one chain on
    previous, before = history[selected[-1]]
    for j in range(lead, WINDOW):
        z, level, _ = slicer_step(y[j], previous, before, cfg)
        pairs.append(pair_index(z, cfg.h0))
        previous, before = level, previous
    if fault.kind == "pair_bit":
        pairs[fault.step] = min(pairs[fault.step] ^ 1, 2)

    # trellis
    start = selected[0]
    metrics = [branch_metric(y[0], table, cfg.h2, pairs[0] + k, start, None) for k in (0, 1)]
    survivors = [[start, pairs[0] + k] for k in (0, 1)]
    metric_trace = [tuple(metrics)]
    for j in range(1, WINDOW):
        new_metrics = []
        new_survivors = []
        for k in (0, 1):
            a = pairs[j] + k
            sums = []
            for kb in (0, 1):
                b = pairs[j - 1] + kb
                s = survivors[kb][-2]
                metric = branch_metric(y[j], table, cfg.h2, a, b, s)
                if (fault.kind == "branch_low_bit" and (j, k, kb) == (fault.step, fault.state, 0)
                        and s == pairs[j - 2]):
                    error = signed_bits(y[j] - cfg.h2 * LEVELS[s] - table[a][b], 12)
                    if -31 <= error <= 31:
                        metric = ((error & ~1) ** 2 >> 2) & 0xFF
                sums.append(metric + metrics[kb])
            choose = 1 if sums[1] < sums[0] else 0
            if fault.kind == "compare_bit" and (j, k) == (fault.step, fault.state):
                first = (sums[0] & 1023) | (32 if fault.variant == 0 else 0)
                second = (sums[1] & 1023) | (32 if fault.variant == 1 else 0)
                choose = 1 if (second - first) & 512 else 0
            new_metrics.append(sums[choose])
            new_survivors.append(survivors[choose] + [a])
        metrics = new_metrics
        survivors = new_survivors
        metric_trace.append(tuple(metrics))

    # reliabilities and decisions
    final = 1 if metrics[1] < metrics[0] else 0
    decided = survivors[final][1 + lead:1 + lead + DECIDED]
    bits = []
    rels = []
    for i, q in enumerate(decided):
        j = lead + i
        pm0, pm1 = metric_trace[j]
        leader = 1 if pm1 < pm0 else 0
        temporary = min(15, (min(abs(pm1 - pm0), 511) * cfg.noise_scale) >> 7)
        if q - pairs[j] == leader:
            rel = min(15, temporary + cfg.offset)
        else:
            rel = max(0, cfg.offset - temporary)
        bits += list(GRAY[q])
        rels += [rel, 15] if pairs[j] == 1 else [15, rel]
    return bits, rels


# Each fault is searched for in windows of its own kind: random symbols through supported taps with noise,
# random samples under any register values, or random samples under supported taps.
FAULTS = (
    (Fault("leadin_pair", step=3, chain=3), "any"),
    (Fault("leadin_pair_low", step=0, chain=0), "any"),
    (Fault("leadin_sign_bit", step=0, chain=3), "any"),
    (Fault("leadin_product", step=2, chain=0), "any"),
    (Fault("leadin_range", step=2, chain=1), "any"),
    (Fault("compare_bit", step=3, state=1, variant=0), "any"),
    (Fault("compare_bit", step=3, state=1, variant=1), "uniform"),
    (Fault("branch_low_bit", step=21, state=1), "uniform"),
    (Fault("pair_bit", step=22), "uniform"),
)


def draw(rng, kind):
    if kind == "any":
        cfg = any_config(rng)
        return cfg, random_windows(rng, 20)
    cfg = supported_config(rng)
    if kind == "uniform":
        return cfg, random_windows(rng, 20)
    return cfg, channel_windows(rng, cfg, 20, rng.choice([0.15, 0.3, 0.5]) * cfg.h0)


def sensitive_windows(rng, fault, kind, wanted):
    """Configurations and windows whose decisions the fault changes."""
    found = []
    for _ in range(20000):
        cfg, windows = draw(rng, kind)
        hits = []
        for samples in windows:
            try:
                expected = decide_window(samples, cfg, WINDOW)
            except AssertionError:
                continue
            if faulty_trace(samples, cfg, fault) != expected:
                hits.append(samples)
        if hits:
            found.append((cfg, hits[:wanted]))
            wanted -= len(hits[:wanted])
        if wanted <= 0:
            return found
    raise RuntimeError(f"no window found for {fault}")


# runs

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.configs = []
        self.plans = []
        self.windows = []
        self.expected = []

    def segment(self, cfg, windows, flags=0, after=None):
        """Windows decided with cfg, or with after from the middle on (a core reset that loads nothing)."""
        self.configs.append(pack([cfg.h0, cfg.h1, cfg.h2, cfg.noise_scale, cfg.offset] + list(cfg.nl), 8))
        self.plans.append(flags | len(windows))
        for index, samples in enumerate(windows):
            used = after if after is not None and index >= len(windows) // 2 else cfg
            bits, rels = decide_window(samples, used, WINDOW)
            self.windows.append(pack(samples, 8))
            self.expected.append(pack(bits, 1) | (pack(rels, 4) << 32))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by tests/tile_bench/gen_cases.py, run {self.name}, seed {self.seed}, WINDOW {WINDOW}"
        for name, words, digits in (("config.hex", self.configs, 42), ("plan.hex", self.plans, 6),
                                    ("window.hex", self.windows, 2 * WINDOW), ("expected.hex", self.expected, 40)):
            with open(folder / name, "w") as handle:
                handle.write(header + "\n")
                for word in words:
                    handle.write(f"{word:0{digits}x}\n")
        print(f"{self.name}: {len(self.plans)} segments, {len(self.windows)} windows")


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def datapath():
    run = Run("datapath", 241)
    for fault, kind in FAULTS:
        for cfg, hits in sensitive_windows(run.rng, fault, kind, 3):
            padding = random_windows(run.rng, 2) if kind != "channel" else channel_windows(run.rng, cfg, 2, 4.0)
            run.segment(cfg, padding[:1] + hits + padding[1:])
        print(f"datapath: {fault.kind} at step {fault.step} found")

    # plain traffic with gaps under supported and unrestricted settings
    cfg = supported_config(run.rng)
    run.segment(cfg, channel_windows(run.rng, cfg, 24, 0.3 * cfg.h0), GAPS)
    cfg = any_config(run.rng)
    run.segment(cfg, random_windows(run.rng, 24), GAPS)
    return run


def resets():
    run = Run("resets", 242)
    reset_values = TileConfig()

    # Every active register differs from its reset value, and noise brings the path metrics close, so a
    # register that keeps its committed value through the core reset changes the reliabilities.
    for _ in range(2):
        cfg = TileConfig(h0=24, h1=9, h2=5, nl=tuple(run.rng.choice((-2, 2)) for _ in range(16)),
                         noise_scale=run.rng.randint(40, 120), offset=run.rng.randint(1, 7))
        before = channel_windows(run.rng, cfg, 8, 6.0)
        after = channel_windows(run.rng, reset_values, 8, 8.0)
        run.segment(cfg, before + after, CORE_RESET_KEEP, after=reset_values)

    # core reset in traffic, then a new commit
    cfg = supported_config(run.rng)
    run.segment(cfg, channel_windows(run.rng, cfg, 16, 0.3 * cfg.h0), CORE_RESET)

    # A ring reset of one ring cycle clears the toggle while the core side still holds it. Traffic must run on
    # in the committed settings, which differ from the cleared shadows.
    for _ in range(2):
        cfg = supported_config(run.rng)
        run.segment(cfg, channel_windows(run.rng, cfg, 40, 0.3 * cfg.h0), RING_PULSE)

    # ring reset of three ring cycles in traffic
    cfg = supported_config(run.rng)
    run.segment(cfg, channel_windows(run.rng, cfg, 40, 0.3 * cfg.h0), RING_RESET | GAPS)
    return run


def traffic():
    run = Run("traffic", 243)

    # supported settings at four noise levels, then unrestricted registers on random samples
    for segment in range(8):
        flags = GAPS if segment % 3 == 2 else 0
        if segment < 6:
            cfg = supported_config(run.rng)
            sigma = (0.0, 0.15, 0.3, 0.5)[segment % 4] * cfg.h0
            run.segment(cfg, channel_windows(run.rng, cfg, 40, sigma), flags)
        else:
            run.segment(any_config(run.rng), random_windows(run.rng, 40), flags)
    return run


RUNS = {"datapath": datapath, "resets": resets, "traffic": traffic}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        RUNS[name]().write(args.out / name)


if __name__ == "__main__":
    main()
