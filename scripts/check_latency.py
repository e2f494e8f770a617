#!/usr/bin/env python3
"""Latency of the workload run against the window"""

import argparse
import os
import re
import sys

ALLOWANCE_CYCLES = 14


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the workload run's log")
    arguments = parser.parse_args()

    print("check_latency: %s" % arguments.log)
    if not os.path.isfile(arguments.log):
        print("check_latency: cannot run: %s is missing" % arguments.log)
        sys.exit(1)
    text = open(arguments.log, errors="replace").read()

    # read the bench's figures
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", text, re.M):
        figures[name] = value
    misses = 0
    for name in ("latency_cycles", "window_symbols"):
        if name not in figures:
            print("MISS  the log prints FIGURE %s" % name)
            misses += 1
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    passed_run = verdicts == ["BENCH PASS"]
    print("%s  the run ends with BENCH PASS" % ("pass" if passed_run else "MISS"))
    misses += 0 if passed_run else 1
    if misses:
        print("check_latency: %d misses" % misses)
        sys.exit(1)

    latency = int(figures["latency_cycles"])
    window = int(figures["window_symbols"])
    limit = window + ALLOWANCE_CYCLES
    passed = 0 < latency <= limit
    print("%s  latency %d core cycles, at most WINDOW + %d = %d" % ("pass" if passed else "MISS", latency,
                                                                    ALLOWANCE_CYCLES, limit))
    print("FIGURE latency_cycles %d" % latency)
    print("FIGURE latency_margin_cycles %d" % (limit - latency))
    print("check_latency: %s" % ("pass" if passed else "1 miss"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
