#!/usr/bin/env python3
"""Functional ECO: the logic that a patched netlist adds to a routed database

Registers keep their names from synthesis to the routed database, while gates and nets are renamed by every run.
Both netlists are therefore simulated on the same random values of every register output, port and tile output,
and a net is known by the values it takes. A register that is new, or whose inputs now take other values, is
carried over with the part of its input cone that the database does not already compute. A net of that cone whose
values some net of the database takes, and that reads no new register, is not copied: the database's net serves.
Equal values over 16,384 random patterns, biased block by block so that wide decodes are hit too, and again over a
second, independent set, stand in for equal functions here. One set of 4,096 patterns matched ten nets that differ
in one or two patterns of 4,096, which the sign-off's equivalence check found. The equivalence check proves the
result.
"""

import argparse
import collections
import glob
import gzip
import random
import re
import sys

WIDTH = 16384
BLOCK = 64
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99)
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^(DFF|SDF|ICG)")


# cell library
def read_liberty(paths):
    """Output pin functions of every cell, as Python expressions over the input pin names."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                stop = body.find("\n    pin (", pin_match.end())
                pin_body = body[pin_match.end():stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "input",
                             function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


class Netlist:
    """A flat gate-level netlist: instances with named pin connections, one bit a net."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.read()

    def read(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.read_port(keyword, statement.split(None, 1)[1])
            elif keyword == "assign":
                self.read_assign(statement)
            elif keyword in ("wire", "module", "endmodule", "inout"):
                continue
            elif "(" in statement:
                self.read_instance(statement)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit("eco_logic: %s in %s has two drivers" % (net, self.path))
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def read_port(self, direction, text):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.+)", text.strip(), flags=re.S)
        for name in (word.strip() for word in match.group(4).split(",")):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, index)] = direction
            else:
                self.ports[name] = direction

    def read_assign(self, statement):
        # an output port driven straight from a net: kept as a buffer of its own
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if not match:
            raise SystemExit("eco_logic: cannot read '%s'" % statement[:80])
        target, source = normalise(match.group(1)), normalise(match.group(2))
        self.instances["assign:" + target] = ("assign", {"A": source, "Y": target})

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit("eco_logic: cannot read '%s'" % statement[:80])
        master, name, body = match.group(1), normalise(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, flags=re.S):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = normalise(bit)
            elif net:
                pins[pin] = normalise(net)
        self.instances[name] = (master, pins)

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "Y"
        if master in self.library:
            return self.library[master].get(pin, ("input",))[0] == "output"
        # the tile, a black box in synthesis
        return re.match(r"(dec_|cfg_loaded|ring_out_|scan_out)", pin) is not None

    def is_register(self, name):
        return REGISTER.match(self.instances[name][0]) is not None


def normalise(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


# simulation
def leaf_value(key, salt=""):
    generator = random.Random("/".join(key) + salt)
    value = 0
    for block in range(WIDTH // BLOCK):
        bias = BIASES[generator.randrange(len(BIASES))]
        bits = 0
        for bit in range(BLOCK):
            if generator.random() < bias:
                bits |= 1 << bit
        value |= bits << (block * BLOCK)
    return value


class Simulation:
    """Values of every net of a netlist over the random patterns."""

    def __init__(self, netlist, new_registers=(), salt=""):
        self.netlist = netlist
        self.salt = salt
        self.values = {}
        self.reads_new = {}
        self.new_registers = set(new_registers)
        self.compiled = {}

    def leaf(self, net):
        """The key of a net that starts a cone, or None for a gate's output."""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        if master == "assign":
            return None
        if master not in self.netlist.library or self.netlist.is_register(name):
            return ("register", name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.reads_new[current] = leaf[0] == "register" and leaf[1] in self.new_registers
                if leaf[0] == "const":
                    self.values[current] = MASK if leaf[1] == "1'b1" else 0
                elif leaf[0] == "undriven":
                    self.values[current] = 0
                else:
                    self.values[current] = leaf_value(leaf, self.salt)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.reads_new[current] = any(self.reads_new[n] for n in inputs.values())
            if master == "assign":
                self.values[current] = self.values[inputs["A"]]
            else:
                function = self.netlist.library[master][pin][1]
                if function is None:
                    raise SystemExit("eco_logic: %s has no function on %s" % (master, pin))
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                scope = {p: self.values[n] for p, n in inputs.items()}
                scope["MASK"] = MASK
                self.values[current] = eval(self.compiled[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the cell library's Liberty files")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl file of lists for the ECO stage")
    arguments = parser.parse_args()

    print("eco_logic: reading the cell library")
    library = read_liberty(sorted(glob.glob(arguments.liberty + "/asap7sc7p5t_*_SS_nldm_*.lib*")))
    print("eco_logic: reading %s and %s" % (arguments.database, arguments.patched))
    database = Netlist(arguments.database, library)
    patched = Netlist(arguments.patched, library)
    database_registers = {n for n in database.instances if n in patched.instances and database.is_register(n)}
    patched_registers = {n for n in patched.instances if patched.is_register(n)}
    added = sorted(patched_registers - database_registers)
    database_values = Simulation(database)
    patched_values = Simulation(patched, added)
    database_check = Simulation(database, salt="check")
    patched_check = Simulation(patched, added, salt="check")
    missing = sorted(n for n in patched_registers - set(added) if n not in database.instances)
    if missing:
        raise SystemExit("eco_logic: registers of the patched netlist missing from the database: %s" % missing[:5])

    # every value that the database computes, by its value
    print("eco_logic: simulating %d and %d nets" % (len(database.driver), len(patched.driver)))
    known = collections.defaultdict(list)
    for net in sorted(set(database.driver) | set(database.ports)):
        if database.ports.get(net) == "output":
            continue
        known[database_values.value(net)].append(net)

    # registers whose inputs take other values
    def data_pins(netlist, name):
        master, pins = netlist.instances[name]
        return {pin: net for pin, net in pins.items()
                if not netlist.is_output(master, pin) and pin not in ("CLK", "SI", "SE")}

    changed = []
    for name in sorted(patched_registers - set(added)):
        patched_pins = data_pins(patched, name)
        database_pins = data_pins(database, name)
        for pin, net in patched_pins.items():
            if pin not in database_pins:
                raise SystemExit("eco_logic: %s has no pin %s in the database" % (name, pin))
            value = patched_values.value(net)
            if (patched_values.reads_new[net] or value != database_values.value(database_pins[pin])
                    or patched_check.value(net) != database_check.value(database_pins[pin])):
                changed.append((name, pin))
    print("eco_logic: %d registers added, %d register pins changed" % (len(added), len(changed)))
    for name, pin in changed:
        print("eco_logic: changed %s/%s" % (name, pin))

    # the cones, copied where the database lacks a value
    # Each copied gate joins the clock domain of the register whose cone it was first copied for.
    new_name = {}
    connections = []
    copied = []
    group = {name: clock_domain(patched, patched.instances[name][1]["CLK"]) for name in added}
    owner = [None]
    rejected = [0]

    def source(net):
        leaf = patched_values.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in added:
            return ("new", net_name(arguments.prefix, net))
        value = patched_values.value(net)
        if not patched_values.reads_new[net] and value in known:
            check = patched_check.value(net)
            matches = [n for n in known[value] if database_check.value(n) == check]
            rejected[0] += len(known[value]) - len(matches)
            if matches:
                return ("net",) + tuple(matches[:64])
        if leaf is not None:
            raise SystemExit("eco_logic: %s starts a cone but the database has no net of its value" % net)
        name, _ = patched.driver[net]
        if name not in new_name:
            new_name[name] = arguments.prefix + sanitise(name)
            copied.append(name)
            group[name] = owner[0]
            master, pins = patched.instances[name]
            for pin, input_net in sorted(pins.items()):
                if patched.is_output(master, pin):
                    connections.append((new_name[name], pin, ("new", net_name(arguments.prefix, input_net))))
                else:
                    connections.append((new_name[name], pin, source(input_net)))
        return ("new", net_name(arguments.prefix, net))

    for name in added:
        owner[0] = group[name]
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            if patched.is_output(master, pin):
                connections.append((name, pin, ("new", net_name(arguments.prefix, net))))
            elif pin == "CLK":
                driver = patched.driver.get(net)
                if driver and driver[0] in added:
                    connections.append((name, pin, ("new", net_name(arguments.prefix, net))))
                else:
                    twins = [sink for sink, sink_pin in patched.sinks[net]
                             if sink in database_registers and sink_pin == "CLK"]
                    if not twins:
                        raise SystemExit("eco_logic: no start register shares the clock of %s" % name)
                    connections.append((name, pin, ("clock",) + tuple(twins)))
            else:
                connections.append((name, pin, source(net)))
    rewired = []
    for name, pin in changed:
        owner[0] = clock_domain(patched, patched.instances[name][1]["CLK"])
        rewired.append((name, pin, source(data_pins(patched, name)[pin])))

    cells = [(name, patched.instances[name][0], group[name]) for name in added]
    cells += [(new_name[name], patched.instances[name][0], group[name]) for name in copied]
    if any(master == "assign" for _, master, _ in cells):
        raise SystemExit("eco_logic: the new logic drives a port straight from a net")
    print("eco_logic: %d cells to add, %d registers and %d gates, and %d pins to rewire"
          % (len(cells), len(added), len(copied), len(rewired)))
    print("eco_logic: %d nets of equal values on the first set of patterns differed on the second" % rejected[0])

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_logic.py from %s and %s\n" % (arguments.database, arguments.patched))
        out.write("set eco_cells {\n%s}\n" % "".join("    {%s %s %s}\n" % (braced(n), m, g) for n, m, g in cells))
        out.write("set eco_registers {\n%s}\n" % "".join("    %s\n" % braced(n) for n in added))
        out.write("set eco_pins {\n%s}\n" % "".join(
            "    {%s %s {%s}}\n" % (braced(n), p, " ".join(braced(x) for x in r)) for n, p, r in connections))
        out.write("set eco_rewire {\n%s}\n" % "".join(
            "    {%s %s {%s}}\n" % (braced(n), p, " ".join(braced(x) for x in r)) for n, p, r in rewired))
    print("eco_logic: wrote %s" % arguments.out)


def clock_domain(netlist, net):
    """core or ring, by the clock port that a clock net comes from, scan_clk aside."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ("core_clk", "ring_clk"):
            return current.split("_")[0]
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        master, pins = netlist.instances[driver[0]]
        if REGISTER.match(master):
            stack.append(pins["CLK"])
        else:
            stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
    raise SystemExit("eco_logic: %s comes from neither core_clk nor ring_clk" % net)


def net_name(prefix, net):
    return prefix + "n_" + sanitise(net)


def sanitise(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def braced(word):
    return "{%s}" % word


if __name__ == "__main__":
    sys.exit(main())
