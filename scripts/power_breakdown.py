#!/usr/bin/env python3
"""Full-load power by class and by unit"""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

SESSIONS = ("u_tile0", "u_tile7", "block")
CLASSES = ("clock tree", "clock gates", "flop clock pins", "flop data", "logic", "hold and delay cells", "leakage")
LABELS = ("tree", "gates", "ff clock", "ff data", "logic", "hold", "leakage")
SUM_LIMIT = 0.001
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"

# Units by instance name, first match first. Only registers and clock gates keep their RTL names, and the
# delay banks of later releases sit with the delay lines.
TILE_UNITS = [
    ("delay lines", r"^u_trellis\.\S*bank|^u_(bank|pointer)_gate\.|^u_trellis\.(g_skew|g_pair_sample)\["
                    r"|^u_trellis\.(u_pair_sample_first\.|pair_sample_first|skewed_second)"
                    r"|^u_trellis\.g_reliability\[\d+\]\.u_delay\.|^sample\["),
    ("branch metrics", r"^u_trellis\.(g_branch\[|u_branch_first\.|u_branch_second\.)"),
    ("add-compare-select", r"^u_trellis\.(g_acs\[|u_acs_second\.|u_metric_first\.|metric_first\[)"),
    ("slicers", r"^u_trellis\.(g_leadin\[|g_leadin_select\[|u_join_|g_chain\[|select_first|select_last)"),
    ("pair stage", r"^u_trellis\.(g_pair\[|u_pair_first\.|u_pair_second\.)"),
    ("reliability", r"^u_trellis\.g_reliability\[\d+\]\.(u_reliability\.|u_pair\.|pair\[)"),
    ("decision", r"^u_trellis\.u_decision\."),
    ("tap products", r"^u_tap_products\."),
    ("register nodes", r"^(u_ring_node|u_config)\."),
    ("valid chain and clock gates", r"^(valid\[|g_gate\[|core_rst_n_pin|ring_rst_n_pin)"),
]
TOP_UNITS = [
    ("input stage", r"^u_input\."),
    ("side delay line", r"^u_side_delay\."),
    ("gearbox", r"^u_gearbox\."),
    ("ring", r"^(u_node|u_config)\."),
    ("rate and resets", r"^(u_rate|u_reset)\."),
    ("clock tree", r"^(u_core_clock_mux|u_ring_clock_mux)\.|^gen_upper_clock\["),
]
LEVELS = {
    "tile": {"units": TILE_UNITS, "tree_unit": None, "repeater_unit": None,
             "line": r"^(.+?\.u_\w+)\.g_stage\[|^(u_trellis\.g_pair_sample\[\d+\])\."},
    "top": {"units": TOP_UNITS, "tree_unit": "clock tree", "repeater_unit": "repeaters",
            "line": r"^(u_side_delay)\."},
}
OTHER = "other"
FEEDTHROUGH = "feedthroughs"
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SCAN_PIN = re.compile(r"^(SI|SE|scan_\w+)(\[\d+\])?$")


def say(text):
    print("power_breakdown: " + text, flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def milliwatts(watts):
    return 1000.0 * watts


def read_table(path):
    if not os.path.isfile(path):
        fail("cannot run: %s is missing" % path)
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail("cannot run: %s is empty" % path)
    return rows


def read_totals(log):
    """The first report's total, and its groups, from a power log."""
    text = open(log, errors="replace").read()
    total = re.search(r"^Total\s+%s\s+%s\s+%s\s+%s" % ((NUMBER,) * 4), text, re.M)
    if not total:
        fail("cannot run: %s has no power report" % log)
    groups = {}
    report = text[:total.end()]
    for name in ("Sequential", "Combinational", "Clock"):
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s" % ((name,) + (NUMBER,) * 4), report, re.M)
        if not match:
            fail("cannot run: %s has no %s line" % (log, name))
        groups[name.lower()] = float(match.group(4))
    return float(total.group(4)), groups


# run one power session and check its report
def run_session(arguments, session):
    folder = os.path.join(arguments.out, session)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "session.log")
    inputs = os.path.join(arguments.activity, "inputs")
    environment = dict(os.environ)
    environment.update({
        "POWER_STATE": "workload",
        "POWER_LEVEL": session,
        "POWER_VCD": os.path.join(arguments.activity, "workload.vcd"),
        "POWER_TILE_NETLIST": os.path.join(inputs, "tile.v"),
        "POWER_TOP_NETLIST": os.path.join(inputs, "top.v"),
        "POWER_TILE_SPEF": os.path.join(inputs, "tile.spef"),
        "POWER_TOP_SPEF": os.path.join(inputs, "top.spef"),
        "POWER_TOP_SDC": "constraints/mlse_top.func.sdc",
        "POWER_TILE_SDC": "constraints/mlse_tile.func.sdc",
        "BREAKDOWN_TABLES": folder,
    })
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    for name in ("cells.tsv", "pins.tsv", "flop_clock.tsv", "ports.tsv", "clocks.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    command = shlex.split(arguments.timer) + ["-exit", "scripts/power_breakdown.tcl"]
    say("%s: power session started, log %s" % (session, log))
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    text = open(log, errors="replace").read()
    if status != 0 or "power_breakdown: done" not in text:
        fail("cannot run: the power session of %s failed (exit %d), see %s" % (session, status, log))
    total, groups = read_totals(log)
    say("%s: session total %.3f mW" % (session, milliwatts(total)))
    return folder, total, groups


class Level:
    """One session's cells, nets and their attribution."""

    def __init__(self, session, folder, total, groups):
        self.session = session
        self.kind = "top" if session == "block" else "tile"
        self.spec = LEVELS[self.kind]
        self.total = total
        self.groups = groups
        self.patterns = [(name, re.compile(pattern)) for name, pattern in self.spec["units"]]
        self.line = re.compile(self.spec["line"])
        self.read(folder)

    # read the session's tables
    def read(self, folder):
        self.cells = {}
        for row in read_table(os.path.join(folder, "cells.tsv")):
            try:
                power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
                area = float(row["area"])
            except (TypeError, ValueError):
                fail("cannot run: unparsed line for %s in %s/cells.tsv" % (row.get("instance"), folder))
            self.cells[row["instance"]] = {"master": row["master"], "kind": row["kind"], "area": area,
                                           "internal": power[0], "switching": power[1], "leakage": power[2],
                                           "total": power[3]}
        self.clock_internal = {}
        for row in read_table(os.path.join(folder, "flop_clock.tsv")):
            if row["instance"] not in self.cells:
                fail("cannot run: %s in flop_clock.tsv is no cell of the session" % row["instance"])
            self.clock_internal[row["instance"]] = float(row["internal_w"])
        flops = [name for name, cell in self.cells.items() if cell["kind"] == "flop"]
        if len(flops) != len(self.clock_internal):
            fail("cannot run: %d flops but %d flops with their clock alone" % (len(flops), len(self.clock_internal)))

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for row in read_table(os.path.join(folder, "pins.tsv")):
            name, pin, role, net = row["instance"], row["pin"], row["role"], row["net"]
            if name not in self.cells:
                fail("cannot run: pin %s/%s belongs to no cell of the session" % (name, pin))
            if role == "output":
                self.drivers[net].append(name)
                self.outputs[name].append(net)
            else:
                self.loads[net].append((name, pin, role))
                self.inputs[name].append((pin, role, net))
        self.ports = {}
        for row in read_table(os.path.join(folder, "ports.tsv")):
            self.ports[row["port"]] = row["direction"]
            if row["net"] == "-":
                continue
            if row["direction"] == "input":
                self.drivers[row["net"]].append("port:" + row["port"])
            else:
                self.loads[row["net"]].append(("port:" + row["port"], row["port"], "output"))
        self.sources = [row["source"] for row in read_table(os.path.join(folder, "clocks.tsv"))]
        missing = [source for source in self.sources if source not in self.ports]
        if missing:
            fail("cannot run: clock source %s is not a port" % ", ".join(missing))

    def named_unit(self, name):
        for unit, pattern in self.patterns:
            if pattern.search(name):
                return unit
        return None

    def is_delay_cell(self, name):
        master = self.cells[name]["master"]
        return name.startswith("hold") or (re.match(r"^(input|output)\d+$", name) is not None
                                           and master.startswith("HB"))

    # find the clock network from the clock ports, through buffers, inverters, muxes and clock gates
    # The router's tree buffers (clkbuf*) count too when their clock is not defined in the functional mode, as
    # for the scan clock.
    def find_clock_network(self):
        self.clock_cells = set()
        self.sinks = {}
        frontier = []
        for source in self.sources:
            frontier.extend(net for net, drivers in self.drivers.items() if "port:" + source in drivers)
        frontier.extend(net for name in self.cells if name.startswith("clkbuf") for net in self.outputs[name])
        for name in self.cells:
            if name.startswith("clkbuf"):
                self.clock_cells.add(name)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, role in self.loads[net]:
                if name.startswith("port:"):
                    continue
                kind = self.cells[name]["kind"]
                if kind in ("flop", "tile") or (kind == "gate" and role != "clock"):
                    continue
                self.clock_cells.add(name)
                frontier.extend(self.outputs[name])

    # count the register clock pins that each clock cell serves, by unit, through the gates
    def served(self, name, stack=()):
        if name in self.sinks:
            return self.sinks[name]
        counts = Counter()
        for net in self.outputs[name]:
            for load, pin, role in self.loads[net]:
                if load.startswith("port:") or load in stack:
                    continue
                kind = self.cells[load]["kind"]
                if kind == "tile":
                    counts["tiles"] += 1
                elif kind == "flop" and role == "clock":
                    counts[self.named_unit(load) or OTHER] += 1
                elif load in self.clock_cells:
                    counts.update(self.served(load, stack + (name,)))
        self.sinks[name] = counts
        return counts

    # give each cell its class and its units
    def attribute(self):
        self.find_clock_network()
        self.shares = {}
        self.classes = {}
        for name, cell in self.cells.items():
            kind = cell["kind"]
            if kind == "tile":
                continue
            if kind == "flop":
                self.classes[name] = "flop"
            elif kind == "gate":
                self.classes[name] = "clock gates"
            elif name in self.clock_cells:
                self.classes[name] = "clock tree"
            elif self.is_delay_cell(name):
                self.classes[name] = "hold and delay cells"
            else:
                self.classes[name] = "logic"

            unit = self.named_unit(name)
            if unit:
                self.shares[name] = {unit: 1.0}
            elif name in self.clock_cells or kind == "gate":
                if self.spec["tree_unit"]:
                    self.shares[name] = {self.spec["tree_unit"]: 1.0}
                else:
                    counts = self.served(name) or Counter([OTHER])
                    served = sum(counts.values())
                    self.shares[name] = {unit: count / served for unit, count in counts.items()}
            elif (self.spec["repeater_unit"] and kind == "buffer" and not self.is_delay_cell(name)
                  and not SYNTHESIS_NAME.match(name)):
                self.shares[name] = {self.spec["repeater_unit"]: 1.0}

        # split the rest evenly over the units of the registers in their fan-out, or else in their fan-in
        self.fanout_memo = {}
        self.fanin_memo = {}
        sys.setrecursionlimit(100000)
        for name in self.classes:
            if name in self.shares:
                continue
            units = self.fanout(name) or self.fanin(name) or frozenset([FEEDTHROUGH])
            self.shares[name] = {unit: 1.0 / len(units) for unit in units}

    def endpoint_units(self, name):
        if name in self.clock_cells or self.cells[name]["kind"] in ("flop", "gate"):
            return frozenset(self.shares[name]) if name in self.shares else frozenset([OTHER])
        return None

    def fanout(self, name):
        if name in self.fanout_memo:
            return self.fanout_memo[name]
        self.fanout_memo[name] = frozenset()
        units = set()
        for net in self.outputs[name]:
            for load, pin, role in self.loads[net]:
                if load.startswith("port:") or self.cells[load]["kind"] == "tile":
                    continue
                fixed = self.endpoint_units(load)
                units |= fixed if fixed is not None else self.fanout(load)
        self.fanout_memo[name] = frozenset(units)
        return self.fanout_memo[name]

    def fanin(self, name):
        if name in self.fanin_memo:
            return self.fanin_memo[name]
        self.fanin_memo[name] = frozenset()
        units = set()
        for pin, role, net in self.inputs[name]:
            for driver in self.drivers[net]:
                if driver.startswith("port:") or self.cells[driver]["kind"] == "tile":
                    continue
                fixed = self.endpoint_units(driver)
                units |= fixed if fixed is not None else self.fanin(driver)
        self.fanin_memo[name] = frozenset(units)
        return self.fanin_memo[name]

    # split each cell's power into its classes
    def class_power(self, name):
        cell = self.cells[name]
        dynamic = cell["internal"] + cell["switching"]
        kind = self.classes[name]
        if kind == "flop":
            clock = min(self.clock_internal[name], cell["internal"])
            parts = {"flop clock pins": clock, "flop data": dynamic - clock}
        else:
            parts = {kind: dynamic}
        parts["leakage"] = cell["leakage"]
        return parts

    # add up the units and check them against the session
    def tabulate(self):
        self.units = defaultdict(lambda: {"flops": 0, "cells": 0.0, "area": 0.0, **{name: 0.0 for name in CLASSES}})
        for name in self.classes:
            parts = self.class_power(name)
            for unit, share in self.shares[name].items():
                row = self.units[unit]
                row["cells"] += share
                row["area"] += share * self.cells[name]["area"]
                if self.cells[name]["kind"] == "flop" and share == 1.0:
                    row["flops"] += 1
                for kind, watts in parts.items():
                    row[kind] += share * watts
        self.level_total = sum(cell["total"] for name, cell in self.cells.items() if cell["kind"] != "tile")
        self.tile_total = sum(cell["total"] for cell in self.cells.values() if cell["kind"] == "tile")
        self.unit_total = sum(sum(row[kind] for kind in CLASSES) for row in self.units.values())

        # hold the parts to the report
        checks = [("units against the cells", self.unit_total, self.level_total),
                  ("cells against the report", self.level_total + self.tile_total, self.total)]
        for label, parts, whole in checks:
            difference = parts - whole
            relative = abs(difference) / whole if whole else 1.0
            say("%s: %s: %.4f mW against %.4f mW, difference %+.4f mW (%.4f%%)" % (
                self.session, label, milliwatts(parts), milliwatts(whole), milliwatts(difference), 100 * relative))
            if relative > SUM_LIMIT:
                fail("%s: the parts differ from the whole by more than %.1f%%" % (self.session, 100 * SUM_LIMIT))
        unassigned = sorted(name for name in self.classes if OTHER in self.shares[name])
        if unassigned:
            say("%s: %d cells belong to no unit, among them %s" % (self.session, len(unassigned),
                                                                   ", ".join(unassigned[:5])))

    # find where a delay cell's paths start and end
    def path_ends(self, name):
        starts, ends = set(), set()
        seen = {name}
        frontier = [name]
        while frontier:
            cell = frontier.pop()
            for net in self.outputs[cell]:
                for load, pin, role in self.loads[net]:
                    if load.startswith("port:"):
                        ends.add(("port", load[5:], pin))
                    elif self.cells[load]["kind"] in ("flop", "gate", "tile") or load in self.clock_cells:
                        ends.add((self.cells[load]["kind"], load, pin))
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        seen = {name}
        frontier = [name]
        while frontier:
            cell = frontier.pop()
            for pin, role, net in self.inputs[cell]:
                for driver in self.drivers[net]:
                    if driver.startswith("port:"):
                        starts.add(("port", driver[5:]))
                    elif self.cells[driver]["kind"] in ("flop", "gate", "tile") or driver in self.clock_cells:
                        starts.add((self.cells[driver]["kind"], driver))
                    elif driver not in seen:
                        seen.add(driver)
                        frontier.append(driver)
        return starts, ends

    def path_kind(self, starts, ends):
        if any(SCAN_PIN.match(pin) for kind, load, pin in ends):
            return "scan chain"
        if ends and all(kind == "tile" for kind, load, pin in ends):
            return "register to tile pin"
        if ends and all(kind == "port" for kind, load, pin in ends):
            return "register to output port"
        if ends and all(kind == "flop" for kind, load, pin in ends):
            if starts and all(kind == "port" for kind, source in starts):
                return "input port to pin register"
            if starts and all(kind == "tile" for kind, source in starts):
                return "tile pin to register"
            first = {self.line_of(kind, cell) for kind, cell in starts}
            last = {self.line_of(kind, load) for kind, load, pin in ends}
            if len(first | last) == 1 and None not in last:
                return "within " + re.sub(r"\[\d+\]", "[*]", last.pop())
            if None not in last:
                return "into a delay line"
            if starts and all(kind == "flop" for kind, source in starts):
                return "register to register"
        return "other"

    def line_of(self, kind, name):
        match = self.line.match(name) if kind == "flop" else None
        return next(group for group in match.groups() if group) if match else None

    def delay_cells(self):
        groups = defaultdict(lambda: {"cells": 0.0, "area": 0.0, "power": 0.0, "endpoints": set()})
        for name, kind in self.classes.items():
            if kind != "hold and delay cells":
                continue
            starts, ends = self.path_ends(name)
            path = self.path_kind(starts, ends)
            cell = self.cells[name]
            for unit, share in self.shares[name].items():
                group = groups[(unit, path)]
                group["cells"] += share
                group["area"] += share * cell["area"]
                group["power"] += share * cell["total"]
                group["endpoints"].update((load, pin) for kind, load, pin in ends)
        return groups


def print_units(level, writer):
    whole = level.level_total
    say("%s by unit, mW (share of the %s's %.3f mW)" % (level.session, level.kind, milliwatts(whole)))
    header = "%-28s %6s %8s" % ("unit", "flops", "cells") + "".join(" %9s" % label for label in LABELS)
    print(header + " %9s %7s" % ("total", "share"))
    order = sorted(level.units, key=lambda unit: -sum(level.units[unit][kind] for kind in CLASSES))
    sums = {kind: 0.0 for kind in CLASSES}
    for unit in order:
        row = level.units[unit]
        total = sum(row[kind] for kind in CLASSES)
        print("%-28s %6d %8.0f" % (unit, row["flops"], row["cells"])
              + "".join(" %9.3f" % milliwatts(row[kind]) for kind in CLASSES)
              + " %9.3f %6.1f%%" % (milliwatts(total), 100 * total / whole))
        writer.writerow([level.session, unit, row["flops"], "%.1f" % row["cells"], "%.3f" % row["area"]]
                        + ["%.4f" % milliwatts(row[kind]) for kind in CLASSES]
                        + ["%.4f" % milliwatts(total), "%.2f" % (100 * total / whole)])
        for kind in CLASSES:
            sums[kind] += row[kind]
    print("%-28s %6d %8d" % ("sum", sum(row["flops"] for row in level.units.values()), len(level.classes))
          + "".join(" %9.3f" % milliwatts(sums[kind]) for kind in CLASSES)
          + " %9.3f %6.1f%%" % (milliwatts(sum(sums.values())), 100 * sum(sums.values()) / whole))
    print("%-28s %15s" % ("share", "") + "".join(" %8.1f%%" % (100 * sums[kind] / whole) for kind in CLASSES))


def print_delay_cells(level, writer):
    groups = level.delay_cells()
    if not groups:
        say("%s: no hold or delay cells" % level.session)
        return
    count = sum(group["cells"] for group in groups.values())
    area = sum(group["area"] for group in groups.values())
    power = sum(group["power"] for group in groups.values())
    level_area = sum(cell["area"] for cell in level.cells.values() if cell["kind"] != "tile")
    say("%s: %.0f hold and delay cells, %.2f um2 (%.1f%% of the cell area), %.3f mW (%.1f%% of the %s)" % (
        level.session, count, area, 100 * area / level_area, milliwatts(power), 100 * power / level.level_total,
        level.kind))
    print("%-28s %-48s %8s %9s %9s %9s" % ("unit", "path", "cells", "endpoints", "um2", "mW"))
    for (unit, path), group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
        print("%-28s %-48s %8.0f %9d %9.2f %9.4f" % (unit, path, group["cells"], len(group["endpoints"]),
                                                     group["area"], milliwatts(group["power"])))
        writer.writerow([level.session, unit, path, "%.1f" % group["cells"], len(group["endpoints"]),
                         "%.3f" % group["area"], "%.4f" % milliwatts(group["power"])])


def print_registers(level, writer):
    groups = defaultdict(lambda: {"flops": 0, "clock": 0.0, "data": 0.0})
    for name, kind in level.classes.items():
        if kind != "flop":
            continue
        indexed = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
        instance = re.match(r"^(.*\.u_\w+)\.", indexed)
        group = groups[(level.named_unit(name) or OTHER, instance.group(1) if instance else indexed)]
        parts = level.class_power(name)
        group["flops"] += 1
        group["clock"] += parts["flop clock pins"]
        group["data"] += parts["flop data"] + parts["leakage"]
    say("%s: the flops' own power by register group, mW" % level.session)
    print("%-28s %-48s %6s %9s %9s %9s" % ("unit", "group", "flops", "ff clock", "ff data", "share"))
    for (unit, name), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
        power = group["clock"] + group["data"]
        writer.writerow([level.session, unit, name, group["flops"], "%.4f" % milliwatts(group["clock"]),
                         "%.4f" % milliwatts(group["data"])])
        if power >= 0.01 * level.level_total:
            print("%-28s %-48s %6d %9.3f %9.3f %8.1f%%" % (unit, name, group["flops"], milliwatts(group["clock"]),
                                                         milliwatts(group["data"]), 100 * power / level.level_total))


def print_tree(level):
    if level.spec["tree_unit"] is None:
        return
    power = Counter()
    for name in level.classes:
        if level.shares[name] != {level.spec["tree_unit"]: 1.0}:
            continue
        served = level.served(name)
        total = sum(served.values())
        for unit, number in served.items():
            power[unit] += level.cells[name]["total"] * number / total if total else 0.0
        if not total:
            power[OTHER] += level.cells[name]["total"]
    whole = sum(power.values())
    say("%s: the clock tree's %.3f mW by the clock pins it serves" % (level.session, milliwatts(whole)))
    for unit, watts in power.most_common():
        print("  %-26s %9.3f mW %6.1f%%" % (unit, milliwatts(watts), 100 * watts / whole if whole else 0.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", default="build/targets/breakdown/activity",
                        help="folder of a power-state run of the workload, with its dump and input copies")
    parser.add_argument("--out", default="build/targets/breakdown")
    parser.add_argument("--timer", default="openroad", help="the command that runs the power script")
    parser.add_argument("--jobs", type=int, default=1, help="power sessions side by side")
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier run in --out")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    # check the inputs of the power-state run
    needed = [os.path.join(arguments.activity, name) for name in
              ("workload.vcd", "workload.window", "workload.power.log", "workload.u_tile0.power.log",
               "workload.u_tile7.power.log", "inputs/tile.v", "inputs/top.v", "inputs/tile.spef", "inputs/top.spef")]
    needed += ["scripts/power_states.tcl", "scripts/power_breakdown.tcl", "constraints/mlse_top.func.sdc",
               "constraints/mlse_tile.func.sdc"]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail("cannot run: %s missing" % ", ".join(missing))
    window = open(os.path.join(arguments.activity, "workload.window")).read().split()
    if len(window) != 3:
        fail("cannot run: unparsed window in %s/workload.window" % arguments.activity)
    say("window %s to %s ns, %s core cycles, from %s" % (*window, arguments.activity))
    os.makedirs(arguments.out, exist_ok=True)

    # run the three sessions, or read their tables again
    results = {}
    if arguments.reuse:
        for session in SESSIONS:
            folder = os.path.join(arguments.out, session)
            results[session] = (folder, *read_totals(os.path.join(folder, "session.log")))
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {session: pool.submit(run_session, arguments, session) for session in SESSIONS}
            results = {session: future.result() for session, future in futures.items()}

    # hold each session to the power-state run's own figure
    states_log = os.path.join(arguments.activity, "workload.power.log")
    reference = {"block": read_totals(states_log)[0]}
    for session in SESSIONS[:2]:
        reference[session] = read_totals(os.path.join(arguments.activity, "workload.%s.power.log" % session))[0]
    for session in SESSIONS:
        difference = results[session][1] - reference[session]
        say("%s: %.3f mW here, %.3f mW in the power-state run (%+.4f mW)" % (
            session, milliwatts(results[session][1]), milliwatts(reference[session]), milliwatts(difference)))
        if abs(difference) > SUM_LIMIT * reference[session]:
            fail("%s: the session differs from the power-state run" % session)

    # attribute and print each level
    unit_path = os.path.join(arguments.out, "units.csv")
    hold_path = os.path.join(arguments.out, "delay_cells.csv")
    group_path = os.path.join(arguments.out, "registers.csv")
    with open(unit_path, "w", newline="") as unit_stream, open(hold_path, "w", newline="") as hold_stream, \
            open(group_path, "w", newline="") as group_stream:
        units = csv.writer(unit_stream)
        units.writerow(["session", "unit", "flops", "cells", "area_um2"] + [kind.replace(" ", "_") + "_mw"
                                                                            for kind in CLASSES]
                       + ["total_mw", "share_pct"])
        holds = csv.writer(hold_stream)
        holds.writerow(["session", "unit", "path", "cells", "endpoints", "area_um2", "power_mw"])
        registers = csv.writer(group_stream)
        registers.writerow(["session", "unit", "group", "flops", "flop_clock_pins_mw", "flop_data_mw"])
        levels = {}
        for session in SESSIONS:
            folder, total, groups = results[session]
            say("%s: reading %s" % (session, folder))
            level = Level(session, folder, total, groups)
            level.attribute()
            level.tabulate()
            levels[session] = level
            print_units(level, units)
            print_registers(level, registers)
            print_tree(level)
            print_delay_cells(level, holds)

    # compare the classes with the report's own groups
    for session in SESSIONS[:2]:
        level = levels[session]
        sums = {kind: sum(row[kind] for row in level.units.values()) for kind in CLASSES}
        leak = {name: level.cells[name]["leakage"] for name in level.classes}
        sequential = sums["flop clock pins"] + sums["flop data"] + sum(
            leak[name] for name in leak if level.classes[name] == "flop")
        clock = sums["clock tree"] + sums["clock gates"] + sum(
            leak[name] for name in leak if level.classes[name] in ("clock tree", "clock gates"))
        say("%s: sequential %.3f mW (report %.3f), clock network %.3f mW (report %.3f)" % (
            session, milliwatts(sequential), milliwatts(level.groups["sequential"]), milliwatts(clock),
            milliwatts(level.groups["clock"])))

    # tie the top to the tiles that the block session holds
    block = levels["block"]
    tiles = {name: cell["total"] for name, cell in block.cells.items() if cell["kind"] == "tile"}
    alone = {"u_tile%d" % number: levels["u_tile0" if number < 4 else "u_tile7"].total for number in range(8)}
    say("block: top %.3f mW, tiles %.3f mW in the block session, %.3f mW alone" % (
        milliwatts(block.level_total), milliwatts(sum(tiles.values())), milliwatts(sum(alone.values()))))
    say("block: %.3f mW less the tiles alone leaves %.3f mW, the top's figure in the power-state check" % (
        milliwatts(block.total), milliwatts(block.total - sum(alone.values()))))
    for name in sorted(tiles):
        print("  %-8s %9.3f mW in the block, %9.3f mW alone" % (name, milliwatts(tiles[name]),
                                                               milliwatts(alone.get(name, 0.0))))
    print("FIGURE breakdown_tile_mw %.3f" % milliwatts(levels["u_tile0"].level_total))
    print("FIGURE breakdown_top_mw %.3f" % milliwatts(block.level_total))
    say("wrote %s, %s and %s" % (unit_path, hold_path, group_path))


if __name__ == "__main__":
    main()
