#!/usr/bin/env python3
# Tap range and lead-in figures

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import batch  # noqa: E402
from channel import Channel  # noqa: E402
from mlse_model import DECIDED, TileConfig  # noqa: E402

# noisy corners of the supported range: h0, h1, h2 and the nl amplitude
CORNERS = {
    "small h0, large h1 and h2": (16, 9, 4, 4),
    "largest ISI": (21, 12, 6, 5),
    "large h1, no h2": (24, 14, 0, 6),
    "no h1, large h2": (28, 0, 8, 7),
    "largest h0": (40, 1, 0, 4),
}


def supported_taps(nl_divisor=4, h1_limit=0.6, h2_limit=0.3):
    """Every integer (h0, h1, h2, nl amplitude) of the range, with the largest nl amplitude it allows."""
    for h0 in range(16, 41):
        for h1 in range(0, int(h1_limit * h0 + 1e-9) + 1):
            for h2 in range(0, int(h2_limit * h0 + 1e-9) + 1):
                room = 127 - 3 * (h0 + h1 + h2)
                if room >= 0:
                    yield h0, h1, h2, min(h0 // nl_divisor, room) if nl_divisor else 0


def noiseless_errors(h0, h1, h2, nl, windows, window, seed, lead_in="four"):
    channel = Channel(h0, h1, h2, nl, seed=seed)
    symbols, samples = channel.transmit(DECIDED * windows + window)
    cut, starts = batch.stream_windows(samples, window)
    levels, _, _ = batch.reduced_state(cut, TileConfig(h0=h0, h1=h1, h2=h2, nl=tuple(nl)), window, lead_in)
    sent = symbols[starts[:, None] + np.arange(DECIDED)]
    return int((levels != sent).sum()), levels.size


def sweep(window, nl_divisor, patterns, windows, seed, h1_limit=0.6, h2_limit=0.3, corners_only=False,
          lead_in="four"):
    rng = np.random.default_rng(seed)
    errors = symbols = configs = failing = 0
    worst = None
    for h0, h1, h2, amplitude in supported_taps(nl_divisor, h1_limit, h2_limit):
        if corners_only and h1 != int(h1_limit * h0 + 1e-9):
            continue
        for _ in range(patterns):
            nl = list(rng.choice([-amplitude, amplitude], 16)) if amplitude else [0] * 16
            count, size = noiseless_errors(h0, h1, h2, nl, windows, window, int(rng.integers(1 << 31)), lead_in)
            errors += count
            symbols += size
            configs += 1
            failing += count > 0
            if count and (worst is None or count > worst[0]):
                worst = (count, (h0, h1, h2, amplitude))
    return {"configs": configs, "symbols": symbols, "errors": errors, "failing": failing, "worst": worst}


def random_points(window, nl_divisor, points, windows, seed, h1_limit=0.6, h2_limit=0.3):
    """Random real points of the range rounded to integers, with nl entries uniform within the amplitude."""
    rng = np.random.default_rng(seed)
    errors = symbols = done = 0
    while done < points:
        h0 = int(rng.integers(16, 41))
        h1 = int(rng.integers(0, int(h1_limit * h0 + 1e-9) + 1))
        h2 = int(rng.integers(0, int(h2_limit * h0 + 1e-9) + 1))
        room = 127 - 3 * (h0 + h1 + h2)
        if room < 0:
            continue
        amplitude = min(h0 // nl_divisor, room) if nl_divisor else 0
        nl = list(rng.integers(-amplitude, amplitude + 1, 16))
        count, size = noiseless_errors(h0, h1, h2, nl, windows, window, int(rng.integers(1 << 31)))
        errors += count
        symbols += size
        done += 1
    return {"configs": points, "symbols": symbols, "errors": errors}


def compare(corner, sigma_ratio, windows, window=24, seed=1):
    """Symbol error rates of the four-chain lead-in, a single chain from zero and a 16-state detector."""
    h0, h1, h2, amplitude = CORNERS[corner]
    rng = np.random.default_rng(seed)
    nl = list(rng.choice([-amplitude, amplitude], 16))
    channel = Channel(h0, h1, h2, nl, sigma=sigma_ratio * h0, seed=int(rng.integers(1 << 31)))
    symbols, samples = channel.transmit(DECIDED * windows + window)
    cut, starts = batch.stream_windows(samples, window)
    sent = symbols[starts[:, None] + np.arange(DECIDED)]
    cfg = TileConfig(h0=h0, h1=h1, h2=h2, nl=tuple(nl))
    four, _, _ = batch.reduced_state(cut, cfg, window, lead_in="four")
    zero, _, _ = batch.reduced_state(cut, cfg, window, lead_in="zero")
    full = batch.full_state(cut, cfg, window)
    size = sent.size
    return {"four": (four != sent).sum() / size, "zero": (zero != sent).sum() / size,
            "full": (full != sent).sum() / size, "symbols": size}


def main():
    parser = argparse.ArgumentParser(description="Noiseless tap range sweep and noisy lead-in comparison")
    parser.add_argument("--windows", type=int, default=300, help="windows per configuration in the sweep")
    parser.add_argument("--patterns", type=int, default=6, help="random nl sign patterns per tap triple")
    parser.add_argument("--window", type=int, nargs="*", default=[24])
    parser.add_argument("--divisors", type=int, nargs="*", default=[4, 5, 6, 8],
                        help="nl amplitude limits as divisors of h0, 0 for no nl")
    parser.add_argument("--random-points", type=int, default=2000)
    parser.add_argument("--compare-windows", type=int, default=200000)
    parser.add_argument("--h1-limit", type=float, default=0.6, help="largest h1 as a fraction of h0")
    parser.add_argument("--h2-limit", type=float, default=0.3, help="largest h2 as a fraction of h0")
    parser.add_argument("--corners-only", action="store_true", help="sweep only the triples with the largest h1")
    parser.add_argument("--lead-in", choices=["four", "zero"], default="four",
                        help="the specified four chains, or a single chain from zero, in the sweep")
    parser.add_argument("--skip", choices=["sweep", "compare"], nargs="*", default=[])
    arguments = parser.parse_args()

    if "sweep" not in arguments.skip:
        print(f"h1 up to {arguments.h1_limit}*h0, h2 up to {arguments.h2_limit}*h0"
              + (", largest h1 only" if arguments.corners_only else "") + f", {arguments.lead_in} lead-in")
        print("WINDOW  nl limit   configs      symbols  errors  failing  worst (errors, h0 h1 h2 nl)")
        for window in arguments.window:
            for divisor in arguments.divisors:
                start = time.time()
                result = sweep(window, divisor, arguments.patterns, arguments.windows, seed=window * 100 + divisor,
                               h1_limit=arguments.h1_limit, h2_limit=arguments.h2_limit,
                               corners_only=arguments.corners_only, lead_in=arguments.lead_in)
                print(f"{window:6}  h0/{divisor:<6} {result['configs']:8} {result['symbols']:12} {result['errors']:7}"
                      f" {result['failing']:8}  {result['worst']}  ({time.time() - start:.0f} s)", flush=True)
                result = random_points(window, divisor, arguments.random_points, arguments.windows,
                                       seed=window * 100 + divisor + 1, h1_limit=arguments.h1_limit,
                                       h2_limit=arguments.h2_limit)
                print(f"{window:6}  h0/{divisor:<6} {result['configs']:8} {result['symbols']:12} {result['errors']:7}"
                      "           random points", flush=True)

    if "compare" not in arguments.skip:
        print("corner                       sigma/h0   symbols   four chains   one chain   16 states   ratio")
        for corner in CORNERS:
            for ratio in (0.25, 0.3):
                result = compare(corner, ratio, arguments.compare_windows)
                print(f"{corner:28} {ratio:8} {result['symbols']:9} {result['four']:13.2e} {result['zero']:11.2e}"
                      f" {result['full']:11.2e} {result['four'] / max(result['full'], 1e-12):7.2f}", flush=True)


if __name__ == "__main__":
    main()
