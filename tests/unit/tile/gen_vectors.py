#!/usr/bin/env python3
"""Random tile windows and their expected decisions from the reference model."""

import argparse
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

from channel import Channel  # noqa: E402
from mlse_model import TileConfig, decide_window, lead_of  # noqa: E402


def supported_config(rng):
    """A configuration from the specification's supported range."""
    while True:
        h0 = rng.randint(16, 40)
        h1 = rng.randint(0, (6 * h0) // 10)
        h2 = rng.randint(0, (3 * h0) // 10)
        bound = h0 // 4
        nl = [rng.randint(-bound, bound) for _ in range(16)]
        if 3 * (h0 + h1 + h2) + max(abs(v) for v in nl) <= 127:
            break
    # small noise scales spread the reliabilities over the whole range
    noise_scale = rng.choice([rng.randint(0, 255), rng.randint(1, 24)])
    return TileConfig(h0=h0, h1=h1, h2=h2, nl=tuple(nl),
                      noise_scale=noise_scale, offset=rng.randint(0, 15))


def any_config(rng):
    """Any register values, for the saturation and sign corners of the arithmetic."""
    return TileConfig(h0=rng.randint(-128, 127), h1=rng.randint(-128, 127), h2=rng.randint(-128, 127),
                      nl=tuple(rng.randint(-128, 127) for _ in range(16)),
                      noise_scale=rng.randint(0, 255), offset=rng.randint(0, 15))


def channel_windows(cfg, count, window, sigma, seed):
    channel = Channel(cfg.h0, cfg.h1, cfg.h2, list(cfg.nl), sigma=sigma, seed=seed)
    return [[int(v) for v in channel.transmit(window)[1]] for _ in range(count)]


def random_windows(rng, count, window):
    return [[rng.randint(-128, 127) for _ in range(window)] for _ in range(count)]


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", type=int, default=24)
    parser.add_argument("--segments", type=int, default=12)
    parser.add_argument("--windows", type=int, default=60, help="windows per segment")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lead_of(args.window)
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    configs = []
    plans = []
    windows = []
    expected = []
    for segment in range(args.segments + 1):
        # the first segment is the second review's cold-start case: h1 = 0.6*h0, +3 before the window, +1
        # after it, and noise of -0.85*h0 at the second decided step
        if segment == 0:
            cfg = TileConfig(h0=20, h1=12, h2=0, noise_scale=16, offset=2)
            lead = (args.window - 16) // 2
            case = [20 + 12 * 3] + [20 + 12] * (args.window - 1)
            case[lead + 1] -= 17
            samples = [case] * 4
        # the last two segments use unrestricted registers and samples
        elif segment >= args.segments - 1:
            cfg = any_config(rng)
            samples = random_windows(rng, args.windows, args.window)
        else:
            cfg = supported_config(rng)
            sigma = rng.choice([0.0, 0.15, 0.3, 0.5]) * cfg.h0
            samples = channel_windows(cfg, args.windows, args.window, sigma, rng.randrange(1 << 30))

        # every third segment has idle cycles; some have a core or ring reset halfway
        gaps = 1 if segment % 3 == 2 else 0
        core_reset = 1 if segment % 4 == 1 else 0
        ring_reset = 1 if segment % 4 == 3 and segment > 0 else 0
        configs.append(pack([cfg.h0, cfg.h1, cfg.h2, cfg.noise_scale, cfg.offset] + list(cfg.nl), 8))
        plans.append((ring_reset << 18) | (core_reset << 17) | (gaps << 16) | len(samples))
        for window_samples in samples:
            bits, rels = decide_window(window_samples, cfg, args.window)
            windows.append(pack(window_samples, 8))
            expected.append(pack(bits, 1) | (pack(rels, 4) << 32))
        print(f"segment {segment}: h0={cfg.h0} h1={cfg.h1} h2={cfg.h2} noise_scale={cfg.noise_scale} "
              f"offset={cfg.offset} windows={len(samples)} gaps={gaps} core_reset={core_reset} "
              f"ring_reset={ring_reset}")

    def write(name, words, digits):
        with open(args.out / name, "w") as handle:
            for word in words:
                handle.write(f"{word:0{digits}x}\n")

    write("config.hex", configs, 42)
    write("plan.hex", plans, 5)
    write("window.hex", windows, 2 * args.window)
    write("expected.hex", expected, 40)
    print(f"wrote {len(windows)} windows in {len(plans)} segments to {args.out}")


if __name__ == "__main__":
    main()
