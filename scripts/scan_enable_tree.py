#!/usr/bin/env python3
"""Buffer tree of a port's net"""

import argparse
import re
import sys
from collections import Counter, defaultdict

REPEATER = re.compile(r"^(BUF|INV|HB)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path, module):
    """Every instance of the module, as (master, name, {pin: net})."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit("scan_enable_tree: cannot run: no module %s in %s" % (module, path))
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(");") + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\"), {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    return instances


def sink_kind(master, pin):
    if master.startswith("ICG"):
        return "clock gate %s" % pin
    if master.startswith(("SDF", "DFF", "ASYNC")):
        return "flop %s" % pin
    if "_ASAP7_" not in master:
        return "%s pin %s" % (master, pin)
    return "logic %s" % pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--sink", action="append", default=[], help="an instance whose depth is printed")
    arguments = parser.parse_args()

    # index the loads of every net
    instances = read_netlist(arguments.netlist, arguments.module)
    print("scan_enable_tree: %s, %d instances in %s" % (arguments.netlist, len(instances), arguments.module))
    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if not (REPEATER.match(master) and pin == "Y"):
                loads[net].append((master, name, pin, pins))

    # walk the tree from the port through buffers and inverters
    repeaters = Counter()
    sinks = Counter()
    depth_of = {}
    frontier = [(arguments.port, 0)]
    while frontier:
        net, level = frontier.pop()
        for master, name, pin, pins in loads[net]:
            if REPEATER.match(master) and pin == "A":
                repeaters[master] += 1
                frontier.append((pins["Y"], level + 1))
            else:
                sinks[sink_kind(master, pin)] += 1
                depth_of[name] = level
    if not sinks:
        sys.exit("scan_enable_tree: cannot run: %s reaches no sink" % arguments.port)

    # report the tree
    print("scan_enable_tree: %d repeaters (%s)" % (
        sum(repeaters.values()), ", ".join("%d %s" % (count, master) for master, count in repeaters.most_common())))
    for kind, count in sorted(sinks.items()):
        print("scan_enable_tree: %6d sinks on %s" % (count, kind))
    depths = Counter(depth_of.values())
    print("scan_enable_tree: %d sinks, deepest at %d repeaters" % (sum(sinks.values()), max(depths)))
    print("scan_enable_tree: sinks by depth: %s" % ", ".join("%d at %d" % (depths[level], level)
                                                          for level in sorted(depths)))
    for name in arguments.sink:
        if name in depth_of:
            print("scan_enable_tree: %s is %d repeaters deep" % (name, depth_of[name]))
        else:
            print("scan_enable_tree: %s is not on the tree" % name)


if __name__ == "__main__":
    main()
