#!/usr/bin/env python3
"""Registers that end a path between the tile's trees are scan flops enabled by scan_en"""

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def say(text):
    print("check_crossing_ends: " + text, flush=True)


def crossing_ends(path):
    """The register names of the Tcl list tile_crossing_ends."""
    text = open(path).read()
    match = re.search(r"set\s+tile_crossing_ends\s*\{([^}]*)\}", text)
    if not match:
        raise ValueError("%s sets no tile_crossing_ends list" % path)
    names = match.group(1).split()
    if not names:
        raise ValueError("%s gives an empty tile_crossing_ends list" % path)
    return names


def instances(path, module):
    """Each instance of the module as (cell, name, {pin: net})."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError("%s has no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", ports):
            pins[pin] = net.lstrip("\\").strip()
        found.append((cell, name.lstrip("\\").strip(), pins))
    if not found:
        raise ValueError("%s holds no instance in module %s" % (path, module))
    return found


def trace_enable(net, drivers, port):
    """Follows buffers and inverters back from a net, and returns the inverters passed, or None off the port."""
    inverters = 0
    seen = set()
    while net != port:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        cell, pins = drivers[net]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            net = pins.get("A")
            inverters += 1
        else:
            return None
    return inverters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the tile's scan-inserted netlist")
    parser.add_argument("--crossings", default="constraints/mlse_tile.crossings.tcl")
    parser.add_argument("--module", default="mlse_tile")
    parser.add_argument("--enable", default="scan_en")
    arguments = parser.parse_args()
    say("netlist %s, list %s" % (arguments.netlist, arguments.crossings))
    try:
        patterns = crossing_ends(arguments.crossings)
        cells = instances(arguments.netlist, arguments.module)
    except (OSError, ValueError) as error:
        say("cannot run: %s" % error)
        sys.exit(1)

    # every output net and the cell that drives it
    drivers = {}
    for cell, _, pins in cells:
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # match each pattern and check every register it names
    misses = 0
    total = 0
    for pattern in patterns:
        matched = [(cell, name, pins) for cell, name, pins in cells if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            say("MISS %s matches no register" % pattern)
            misses += 1
            continue
        for cell, name, pins in matched:
            total += 1
            if not SCAN_FLOP.match(cell):
                say("MISS %s is a %s, not a scan flop" % (name, cell))
                misses += 1
                continue
            inverters = trace_enable(pins.get("SE"), drivers, arguments.enable)
            if inverters is None:
                say("MISS %s takes SE from %s, which no buffer tree of %s drives" % (
                    name, pins.get("SE"), arguments.enable))
                misses += 1
            elif inverters % 2:
                say("MISS %s takes SE from %s through an odd number of inverters" % (name, arguments.enable))
                misses += 1
        say("%s: %d registers" % (pattern, len(matched)))
    say("%d registers checked, %d misses" % (total, misses))
    say("pass" if not misses else "fail")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
