#!/usr/bin/env python3
"""Floorplan and scan check of a placed tile"""

import argparse
import glob
import math
import os
import re
import sys

TAP_REACH_UM = 30.0
CLOCK_CENTRE_SHARE = 0.05

PIN_SIDES = [
    ("win_*", "top"),
    ("dec_*", "bottom"),
    ("cfg_loaded", "bottom"),
    ("ring_in_*", "left"),
    ("core_rst_n", "left"),
    ("ring_rst_n", "left"),
    ("scan_en", "left"),
    ("scan_in*", "left"),
    ("core_clk", "left"),
    ("ring_clk", "left"),
    ("ring_out_*", "right"),
    ("scan_out*", "right"),
]
CLOCK_PINS = ["core_clk", "ring_clk"]
SCAN_CHAINS = [("scan_in[0]", "scan_out[0]"), ("scan_in[1]", "scan_out[1]")]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [item.strip() for item in re.split(r"^\s*-\s", match.group(2), flags=re.M) if item.strip()]
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = [
        (int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]
    parts = sections(text)
    design["components"] = []
    for item in parts.get("COMPONENTS", []):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["components"].append(
            {"name": unescape(words[0]), "master": words[1],
             "at": (int(place.group(2)), int(place.group(3))) if place else None}
        )
    design["pins"] = []
    for item in parts.get("PINS", []):
        name = unescape(item.split()[0])
        use = re.search(r"\+ USE (\w+)", item)
        layers = re.findall(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"].append(
            {"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
             "at": (int(place.group(1)), int(place.group(2))) if place else None}
        )
    design["nets"] = {}
    for item in parts.get("NETS", []):
        name = unescape(item.split()[0])
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", text))
    return design


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def side_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(design, sizes, settings, report):
    units = design["units"]
    row_height = float(settings["row_height"])
    core = sum(sites * step * row_height for _, _, sites, step in design["rows"]) / units
    area = 0.0
    unknown = set()
    for component in design["components"]:
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        area += width * height
    report.check(not unknown, "every placed master has a size in the cell views%s" % (
        "" if not unknown else ": missing " + ", ".join(sorted(unknown))))
    target = float(settings["target_utilization"])
    allowance = float(settings["growth_allowance"])
    low = target / (1 + allowance) - 0.03
    utilization = area / core
    report.check(low <= utilization <= target,
                 "utilization %.1f%% of a %.0f um2 core lies in %.1f%% to %.1f%% (%.0f%% once the tree and repair "
                 "add up to %.0f%%)" % (100 * utilization, core, 100 * low, 100 * target, 100 * target, 100 * allowance))


def check_pins(design, settings, report):
    die = design["die"]
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pattern, side in PIN_SIDES:
        chosen = [pin for pin in signal_pins if matches(pin["name"], pattern)]
        wrong = [pin["name"] for pin in chosen if pin["at"] is None or side_of(pin["at"], die) != side]
        report.check(chosen and not wrong, "%d pins %s on the %s edge%s" % (
            len(chosen), pattern, side, "" if not wrong else ": off it " + " ".join(wrong[:5])))
    height = die[3] - die[1]
    for name in CLOCK_PINS:
        pin = next((pin for pin in signal_pins if pin["name"] == name), None)
        offset = abs(pin["at"][1] - (die[1] + height / 2)) / height if pin and pin["at"] else 1.0
        report.check(offset <= CLOCK_CENTRE_SHARE, "%s within %.0f%% of the edge's middle (%.1f%%)" % (
            name, 100 * CLOCK_CENTRE_SHARE, 100 * offset))
    unplaced = [pin["name"] for pin in signal_pins if pin["at"] is None]
    report.check(not unplaced, "every signal pin is placed")
    top = layer_number(settings["signal_layers"].split("-")[1])
    high = sorted({layer for pin in signal_pins for layer in pin["layers"] if layer_number(layer) > top})
    report.check(not high, "signal pins lie on M%d or below%s" % (top, "" if not high else ": " + " ".join(high)))
    supply = settings["supply_pin_layer"]
    for use in ("POWER", "GROUND"):
        layers = {layer for pin in design["pins"] if pin["use"] == use for layer in pin["layers"]}
        report.check(layers == {supply}, "%s pins on %s (%s)" % (use.lower(), supply, " ".join(sorted(layers)) or "none"))


def check_layers(design, settings, report):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[1]
        report.check(layer_number(top) <= 6, "settings: %s end at %s, M6 at most" % (key.replace("_", " "), top))
    high = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > 6)
    report.check(not high, "no wire above M6%s" % ("" if not high else ": " + " ".join(high)))


def check_taps(design, settings, report):
    units = design["units"]
    tap_master = settings["tap_cell"]
    taps = {}
    for component in design["components"]:
        if component["master"] == tap_master and component["at"]:
            taps.setdefault(component["at"][1], []).append(component["at"][0])
    report.check(bool(taps), "%d tap cells placed" % sum(len(xs) for xs in taps.values()))
    worst = 0.0
    for component in design["components"]:
        if component["master"] == tap_master or not component["at"]:
            continue
        x, y = component["at"]
        row = taps.get(y, [])
        reach = min((abs(x - tap) for tap in row), default=math.inf) / units
        worst = max(worst, reach)
    report.check(worst <= TAP_REACH_UM, "every cell within %.0f um of a tap in its row (worst %.1f um)" % (
        TAP_REACH_UM, worst))


def check_scan(design, report):
    masters = {component["name"]: component["master"] for component in design["components"]}
    plain = sorted(name for name, master in masters.items() if master.startswith("DFF"))
    scan = {name for name, master in masters.items() if master.startswith("SDF")}
    report.check(scan and not plain, "%d scan flops and no plain flop%s" % (
        len(scan), "" if not plain else ": " + " ".join(plain[:5])))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def next_hop(net, scan_out, visited, inverted=False, depth=0):
        """The next flop of a chain, or the output pin, behind the buffers and inverter pairs of repair."""
        connections = design["nets"].get(net, [])
        if not inverted:
            if ("PIN", scan_out) in connections:
                return "PIN"
            for instance, pin in connections:
                if pin == "SI" and instance in scan and instance not in visited:
                    return instance
        if depth < 8:
            for instance, pin in connections:
                master = masters.get(instance, "")
                if pin == "A" and master.startswith(("BUF", "HB", "INV")) and (instance, "Y") in net_of:
                    found = next_hop(net_of[(instance, "Y")], scan_out, visited,
                                     inverted ^ master.startswith("INV"), depth + 1)
                    if found:
                        return found
        return None

    visited = set()
    for scan_in, scan_out in SCAN_CHAINS:
        net = net_of.get(("PIN", scan_in))
        length = 0
        hop = next_hop(net, scan_out, visited) if net else None
        while hop not in (None, "PIN"):
            visited.add(hop)
            length += 1
            hop = next_hop(net_of.get((hop, "QN")), scan_out, visited)
        report.check(hop == "PIN" and length > 0, "chain %s to %s runs through %d scan flops" % (scan_in, scan_out, length))
    missing = len(scan - visited)
    report.check(missing == 0, "every scan flop lies on a chain (%d off)" % missing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_*.lef"))
    print("check_floorplan: %s against %s" % (arguments.def_path, arguments.settings))
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_path)
    report = Report()
    check_utilization(design, read_lef_sizes(lefs), settings, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_taps(design, settings, report)
    check_scan(design, report)
    print("check_floorplan: %s" % ("pass" if report.misses == 0 else "%d misses" % report.misses))
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
