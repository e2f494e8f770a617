#!/usr/bin/env python3
"""Share of flops behind clock gates"""

import argparse
import glob
import gzip
import os
import re
import sys

GATED_SHARE = 0.95
TILE_COUNT = 8
TILE_CLOCK_PINS = ("core_clk", "ring_clk")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Kind, pin directions and clock pin of every cell."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 2000])
                pins[pin.group(1)] = direction.group(1) if direction else "input"
            cell = {"pins": pins, "kind": "logic", "clock": None}
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
                enable = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?clock_gate_enable_pin\s*:\s*true", body)
                cell["enable"] = enable.group(1) if enable else "ENA"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                cell["kind"] = "flop"
                clocked = re.search(r"clocked_on\s*:\s*\"!?(\w+)\"", body)
                cell["clock"] = clocked.group(1) if clocked else "CLK"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                cell["kind"] = "latch"
            cells[name] = cell
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters, port directions and net connections of a DEF."""
    design = {"masters": {}, "ports": {}, "nets": {}}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                pending = ""
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            item, pending = pending, ""
            words = item.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            if section == "COMPONENTS":
                design["masters"][name] = words[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", item)
                design["ports"][name] = direction.group(1) if direction else "INPUT"
            elif section == "NETS":
                head = item.split(" + ")[0]
                design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not design["masters"] or not design["nets"]:
        raise ValueError("%s has no COMPONENTS or NETS" % path)
    return design


class Level:
    """The clock network of one level, traced from each flop's clock pin back to a gate or a port."""

    def __init__(self, design, cells, macros):
        self.design = design
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.pin_net = {}
        self.constants = set()
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if design["ports"].get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = design["masters"].get(instance)
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
        self.memo = {}

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, "input")
        if master in self.macros:
            return self.macros[master].get(pin, "input")
        return None

    def sources(self, net, depth=0):
        """The set of what the net's clock comes from: ('gate', name), ('port', name) or ('other', name)."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = {("other", "loop")}
        found = set()
        driver = self.driver.get(net)
        if driver is None:
            found.add(("other", "undriven " + net))
        elif driver[0] == "PIN":
            found.add(("port", driver[1]))
        else:
            instance, pin = driver
            master = self.design["masters"][instance]
            cell = self.cells.get(master)
            if cell is None:
                found.add(("other", "%s of %s" % (pin, master)))
            elif cell["kind"] == "gate":
                enable = self.pin_net.get((instance, cell["enable"]))
                enable_driver = self.driver.get(enable)
                tied = enable_driver and self.design["masters"].get(enable_driver[0], "").startswith("TIEHI")
                if tied:
                    found |= {("tied", instance)} | self.sources(self.pin_net.get((instance, "CLK")), depth + 1)
                else:
                    found.add(("gate", instance))
            elif cell["kind"] in ("flop", "latch"):
                found.add(("other", "register output " + instance))
            elif master.startswith("TIE"):
                found.add(("other", "constant"))
            else:
                for input_pin, direction in cell["pins"].items():
                    if direction == "input" and (instance, input_pin) in self.pin_net:
                        found |= self.sources(self.pin_net[(instance, input_pin)], depth + 1)
        self.memo[net] = found
        return found

    def flops(self):
        for instance, master in self.design["masters"].items():
            cell = self.cells.get(master)
            if cell and cell["kind"] == "flop":
                yield instance, self.pin_net.get((instance, cell["clock"]))

    def classify(self):
        """Gated flops, and the ungated ones by the ports their clocks reach."""
        gated = 0
        ungated = {}
        for instance, net in self.flops():
            found = self.sources(net) if net else {("other", "no clock net")}
            blocking = {source for source in found if source[0] != "gate"}
            if not blocking:
                gated += 1
            else:
                key = tuple(sorted(blocking))
                ungated.setdefault(key, []).append(instance)
        return gated, ungated


def share_text(gated, total):
    return "%d of %d flops (%.2f%%)" % (gated, total, 100.0 * gated / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--liberty", nargs="*", help="cell Liberty files; default the kit's typical LVT, SLVT and RVT")
    arguments = parser.parse_args()

    print("check_clock_gating: tile %s, top %s" % (arguments.tile_def, arguments.top_def))
    libraries = arguments.liberty
    if not libraries:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*")))
    for path in [arguments.tile_def, arguments.top_def] + libraries:
        if not os.path.isfile(path):
            print("check_clock_gating: cannot run: %s is missing" % path)
            sys.exit(1)
    if not libraries:
        print("check_clock_gating: cannot run: no Liberty files")
        sys.exit(1)
    cells = read_liberty(libraries)
    try:
        tile_design = read_def(arguments.tile_def)
        top_design = read_def(arguments.top_def)
    except ValueError as error:
        print("check_clock_gating: cannot run: %s" % error)
        sys.exit(1)

    # trace each level on its own
    tile_ports = {name: direction.lower() for name, direction in tile_design["ports"].items()}
    tile = Level(tile_design, cells, {})
    top = Level(top_design, cells, {"mlse_tile": tile_ports})
    results = {}
    misses = 0
    for name, level in (("tile", tile), ("top", top)):
        gated, ungated = level.classify()
        total = gated + sum(len(flops) for flops in ungated.values())
        results[name] = (gated, total, ungated)
        print("%s: %s behind a clock gate of the %s" % (name, share_text(gated, total), name))
        for sources, flops in sorted(ungated.items(), key=lambda item: -len(item[1])):
            print("  %6d ungated, clock from %s, e.g. %s" % (
                len(flops), ", ".join("%s %s" % source for source in sources), flops[0]))
        passed = total > 0 and gated >= GATED_SHARE * total
        print("%s  %s: at least %.0f%% of flops behind clock gates" % ("pass" if passed else "MISS", name, 100 * GATED_SHARE))
        misses += 0 if passed else 1

    # follow each tile's clock pins into the top
    tiles = sorted(instance for instance, master in top_design["masters"].items() if master == "mlse_tile")
    if len(tiles) != TILE_COUNT:
        print("MISS  the top places %d tiles, %d expected" % (len(tiles), TILE_COUNT))
        misses += 1
    tile_gated, tile_total, tile_ungated = results["tile"]
    top_gated, top_total, _ = results["top"]
    block_gated = top_gated
    for instance in tiles:
        pins_gated = {}
        for pin in TILE_CLOCK_PINS:
            net = top.pin_net.get((instance, pin))
            found = top.sources(net) if net else {("other", "unconnected")}
            pins_gated[pin] = all(source[0] == "gate" for source in found)
        print("%s: core_clk %s, ring_clk %s" % (instance, *("behind a top gate" if pins_gated[pin] else "ungated"
                                                           for pin in TILE_CLOCK_PINS)))
        block_gated += tile_gated
        for sources, flops in tile_ungated.items():
            if all(kind == "port" and pins_gated.get(name, False) for kind, name in sources):
                block_gated += len(flops)
    block_total = TILE_COUNT * tile_total + top_total
    own_gated = TILE_COUNT * tile_gated + top_gated
    print("block, each level's own gates: %s" % share_text(own_gated, block_total))
    print("block, with the top's tile gates: %s" % share_text(block_gated, block_total))
    passed = block_total > 0 and block_gated >= GATED_SHARE * block_total
    print("%s  block: at least %.0f%% of flops behind clock gates" % ("pass" if passed else "MISS", 100 * GATED_SHARE))
    misses += 0 if passed else 1
    print("FIGURE gated_flops_pct %.2f" % (100.0 * block_gated / block_total if block_total else 0.0))
    print("FIGURE gated_flops_own_level_pct %.2f" % (100.0 * own_gated / block_total if block_total else 0.0))
    print("check_clock_gating: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
