#!/usr/bin/env python3
"""Peak memory of a command and every process it starts

Runs the command and samples the resident memory of its whole process tree every few seconds, so that tools that
run side by side count together. Prints the peak and the time at which it was reached, and exits with the
command's status.
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def resident_kib(pid):
    try:
        with open("/proc/%d/status" % pid) as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    children = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident_kib(pid)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--log", help="file that gets one line a sample")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(arguments.command)
    peak = 0
    peak_at = 0.0
    log = open(arguments.log, "w") if arguments.log else None
    while process.poll() is None:
        sample = tree_kib(process.pid)
        elapsed = time.time() - start
        if sample > peak:
            peak, peak_at = sample, elapsed
        if log:
            log.write("%.0f %.3f\n" % (elapsed, sample / 1048576.0))
            log.flush()
        time.sleep(arguments.interval)
    if log:
        log.close()
    print("peak_memory: %.2f GiB at %.0f s of %.0f s, exit %d"
          % (peak / 1048576.0, peak_at, time.time() - start, process.returncode), flush=True)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
