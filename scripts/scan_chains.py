#!/usr/bin/env python3
# Scan chain tracer for structural netlists

import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def expression(self):
        """A connection expression as a list of atoms, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            atoms = []
            while True:
                atoms += self.expression()
                if self.take() == "}":
                    return atoms
        if kind == "number":
            self.take()
            return [("const", value)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("bits", name, high, low)]
        return [("whole", name)]


def constant_bits(text):
    """Expand a sized constant into one token per bit, most significant first."""
    if "'" not in text:
        return ["1'b0" if bit == "0" else "1'b1" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), f"0{width}b")
    else:
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += "x" * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, atoms):
        bits = []
        for atom in atoms:
            if atom[0] == "const":
                bits += constant_bits(atom[1])
            elif atom[0] == "bits":
                _, name, high, low = atom
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                name = atom[1]
                if name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits.append(name)
        return bits


def parse_modules(text):
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        if parser.peek()[1] == "#":
            parser.take("#")
            depth = 0
            while True:
                value = parser.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                value = parser.take()
                if value not in (",", "input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            parser.take(")")
        parser.take(";")
        while True:
            value = parser.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                declared_range = None
                while True:
                    kind, item = parser.peek()
                    if item == "[":
                        parser.take("[")
                        high = int(parser.take())
                        parser.take(":")
                        low = int(parser.take())
                        parser.take("]")
                        declared_range = (high, low)
                    elif item in (",",):
                        parser.take()
                    elif item == ";":
                        parser.take()
                        break
                    elif item in ("wire", "reg", "logic", "signed"):
                        parser.take()
                    else:
                        name = parser.take()
                        if declared_range is not None:
                            module.ranges[name] = declared_range
                        if value in ("input", "output", "inout"):
                            module.direction[name] = value
            elif value == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module.assigns.append((left, right))
            elif value in ("specify", "initial", "always", "function", "task"):
                raise NetlistError(f"module {module.name} holds behaviour ({value}), not a netlist")
            else:
                cell = value
                if parser.peek()[1] == "#":
                    parser.take("#")
                    depth = 0
                    while True:
                        item = parser.take()
                        depth += item == "("
                        depth -= item == ")"
                        if depth == 0:
                            break
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    atoms = [] if parser.peek()[1] == ")" else parser.expression()
                    parser.take(")")
                    pins[pin] = atoms
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


def cell_outputs(models_text):
    """Output pins of every cell model, read from the Verilog written from Liberty."""
    outputs = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", models_text, re.S | re.M):
        name, header, body = match.group(1), match.group(2), match.group(3)
        outputs[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
        outputs[name] |= set(re.findall(r"output\s+(?:wire\s+|logic\s+|reg\s+)?(\w+)", header))
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.index = {}

    def port_width(self, module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            return abs(high - low) + 1
        return 1

    def driver_map(self, module):
        """For every net bit: what drives it, as (kind, instance, pin bit, cell)."""
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, atoms in pins.items():
                bits = module.bits_of(atoms)
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    width = self.port_width(child, pin)
                    if width == 1 and pin not in child.ranges:
                        pin_bits = [pin]
                    else:
                        high, low = child.ranges[pin]
                        step = -1 if high >= low else 1
                        pin_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    for net, pin_bit in zip(bits, pin_bits):
                        drivers[net] = ("module", name, pin_bit, cell)
                elif cell in self.outputs:
                    if pin in self.outputs[cell]:
                        for net in bits:
                            drivers[net] = ("cell", name, pin, cell)
        for left, right in module.assigns:
            for net, source in zip(module.bits_of(left), module.bits_of(right)):
                drivers[net] = ("assign", None, source, None)
        self.drivers[module.name] = drivers
        return drivers

    def instance(self, module, name):
        if module.name not in self.index:
            self.index[module.name] = {entry[1]: (entry[0], entry[2]) for entry in module.instances}
        if name not in self.index[module.name]:
            raise NetlistError(f"no instance {name} in {module.name}")
        return self.index[module.name][name]

    def pin_net(self, module, instance_name, pin_bit):
        cell, pins = self.instance(module, instance_name)
        pin, _, index = pin_bit.partition("[")
        atoms = pins.get(pin)
        if atoms is None:
            raise NetlistError(f"{module.name}/{instance_name} has no connection on {pin}")
        bits = module.bits_of(atoms)
        if not index:
            if len(bits) != 1:
                raise NetlistError(f"{module.name}/{instance_name}.{pin} is a bus")
            return bits[0]
        child = self.modules[cell]
        high, low = child.ranges[pin]
        position = abs(high - int(index[:-1]) if high >= low else int(index[:-1]) - high)
        return bits[position]

    def trace(self, module_name, port_bit, path=""):
        """Follow a chain back from an output port bit to an input port; returns flops, inverters, input."""
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = 0
        inverters = 0
        net = port_bit
        visited = set()
        while True:
            base = net.split("[")[0]
            if module.direction.get(base) == "input":
                return flops, inverters, net
            if net in visited:
                raise NetlistError(f"{path}{module_name}: the chain loops at net {net}")
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{path}{module_name}: net {net} has no driver")
            kind, instance_name, pin, cell = driver
            if kind == "assign":
                if pin.startswith("1'b"):
                    raise NetlistError(f"{path}{module_name}: net {net} is tied to {pin}")
                net = pin
            elif kind == "module":
                child_flops, child_inverters, child_input = self.trace(cell, pin, f"{path}{instance_name}/")
                flops += child_flops
                inverters += child_inverters
                net = self.pin_net(module, instance_name, child_input)
            elif SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise NetlistError(f"{path}{instance_name} ({cell}) drives the chain from {pin}, not QN")
                flops += 1
                inverters += 1
                net = self.pin_net(module, instance_name, "SI")
            elif BUFFER.match(cell):
                net = self.pin_net(module, instance_name, "A")
            elif INVERTER.match(cell):
                inverters += 1
                net = self.pin_net(module, instance_name, "A")
            else:
                raise NetlistError(f"{path}{module_name}: net {net} is driven by {instance_name} ({cell}), "
                                   "which is neither a scan flop nor a buffer")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist back from its output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the chain lengths here as the shift bench's plusargs")
    parser.add_argument("--stubs", help="write empty models of the cells without pins (taps, fillers) here")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print(f"scan_chains: reading {path}", flush=True)
        with open(path) as handle:
            modules.update(parse_modules(handle.read()))
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in the netlists")
    with open(arguments.cells) as handle:
        design = Design(modules, cell_outputs(handle.read()))

    # stub the physical cells, fail on any other cell without a model
    missing = set()
    pinless = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules or cell in design.outputs:
                continue
            (missing if pins else pinless).add(cell)
    if missing:
        sys.exit(f"scan_chains: no model for {', '.join(sorted(missing))}")
    if arguments.stubs:
        with open(arguments.stubs, "w") as handle:
            handle.write("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(pinless)))

    chains = []
    failed = 0
    for chain in range(arguments.chains):
        output = f"scan_out[{chain}]"
        wanted = f"scan_in[{chain}]"
        try:
            flops, inverters, start = design.trace(arguments.top, output)
        except NetlistError as error:
            print(f"scan_chains: chain {chain}: broken: {error}")
            failed += 1
            chains.append({"chain": chain, "flops": 0, "inverters": 0, "broken": str(error)})
            continue
        note = ""
        if start != wanted:
            note = f", but a chain must start at {wanted}"
            failed += 1
        elif inverters % 2 != flops % 2:
            note = f", with {inverters - flops} inverters besides the flops, which turn its polarity"
        print(f"scan_chains: chain {chain}: {flops} flops from {start} to {output}{note}")
        chains.append({"chain": chain, "flops": flops, "inverters": inverters, "start": start})
    print(f"scan_chains: {len(chains) - failed} of {len(chains)} chains run from their own scan_in")

    # every flop must sit on a chain
    def count_flops(name):
        total = 0
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                total += count_flops(cell)
            elif SCAN_FLOP.match(cell):
                total += 1
        return total

    plain = sorted({cell for module in modules.values() for cell, _, _ in module.instances if PLAIN_FLOP.match(cell)})
    if plain:
        print(f"scan_chains: the netlist still holds flops or latches without scan: {', '.join(plain)}")
        failed += 1

    on_chains = sum(chain["flops"] for chain in chains)
    in_netlist = count_flops(arguments.top)
    print(f"scan_chains: {on_chains} of the netlist's {in_netlist} scan flops are on the chains")
    if on_chains != in_netlist:
        failed += 1

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(" ".join(f"+flops{chain['chain']}={chain['flops']}" for chain in chains if chain["flops"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
