#!/usr/bin/env python3
"""Power of the routed block in its three operating states"""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys

STATES = {
    "workload": "traffic",
    "half_rate": "traffic",
    "idle_ring": "ring",
}
FULL_LOAD_STATE = "workload"
GRADE_PERIODS_NS = {"830mhz": 1.205, "1ghz": 1.000}
TILE_COUNT = 8
# Two tiles run as netlists, and each stands for its group: tile 0 for tiles 0 to 3, which run at both
# rates, and tile 7 for tiles 4 to 7, which stop at half rate.
SIMULATED_TILES = {"u_tile0": ["u_tile1", "u_tile2", "u_tile3"], "u_tile7": ["u_tile4", "u_tile5", "u_tile6"]}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

CLOCK_GATE_MODEL = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    reg latched;
    always_latch begin
        if (!CLK) begin
            latched = ENA | SE;
        end
    end
    assign GCLK = CLK & latched;
endmodule
"""


def say(text):
    print("power_states: " + text, flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def masters(path):
    found = set()
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M):
        found.add(match.group(1))
    return found


def build_models(arguments, used):
    """Cell models from the typical Liberty, clock gates and physical cells written here."""
    folder = os.path.join(arguments.out, "models")
    os.makedirs(folder, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*")))
    if not libraries:
        fail("cannot run: no typical Liberty under %s" % platform)

    # convert Liberty functions to Verilog
    # The readers take plain text, so compressed views are unpacked into the model folder first.
    cells = os.path.join(folder, "cells.v")
    if not os.path.isfile(cells):
        script = []
        for library in libraries:
            plain = os.path.join(folder, os.path.basename(library).replace(".gz", ""))
            if library.endswith(".gz"):
                subprocess.run("gunzip -c %s > %s" % (shlex.quote(library), shlex.quote(plain)), shell=True, check=True)
            else:
                subprocess.run(["cp", library, plain], check=True)
            script.append("read_liberty -ignore_miss_func -ignore_miss_dir %s" % plain)
        script.append("write_verilog -noattr %s" % cells)
        open(os.path.join(folder, "cells.ys"), "w").write("\n".join(script) + "\n")
        say("converting %d Liberty files to cell models" % len(libraries))
        log = os.path.join(folder, "cells.log")
        with open(log, "w") as stream:
            status = subprocess.run(["yosys", "-q", os.path.join(folder, "cells.ys")], stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0:
            if os.path.exists(cells):
                os.remove(cells)
            fail("cannot run: the cell models failed (exit %d), see %s" % (status, log))
    modelled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))

    # write what the Liberty functions leave out
    extra = []
    for name in sorted(used - modelled):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=name))
        elif name.startswith(PHYSICAL_ONLY):
            extra.append("module %s;\nendmodule\n" % name)
        else:
            fail("cannot run: cell %s has no model" % name)
    own = os.path.join(folder, "own_cells.v")
    open(own, "w").write("// Cells without a Liberty function\n\n" + "\n".join(extra))
    return [cells, own]


def copy_netlists(arguments):
    """Run-time copies in which the simulated tiles instantiate the tile netlist under its own name."""
    folder = os.path.join(arguments.out, "netlists")
    os.makedirs(folder, exist_ok=True)
    tile_text = open(arguments.tile_netlist).read()
    tile_text, renamed = re.subn(r"^module mlse_tile\b", "module mlse_tile_gates", tile_text, count=1, flags=re.M)
    if renamed != 1:
        fail("cannot run: %s has no module mlse_tile" % arguments.tile_netlist)
    top_text = open(arguments.top_netlist).read()
    for tile in SIMULATED_TILES:
        top_text, swapped = re.subn(r"^(\s*)mlse_tile\s+%s\b" % tile, r"\1mlse_tile_gates %s" % tile, top_text,
                                    count=1, flags=re.M)
        if swapped != 1:
            fail("cannot run: %s has no instance %s of mlse_tile" % (arguments.top_netlist, tile))
    tile_copy = os.path.join(folder, "tile_gates.v")
    top_copy = os.path.join(folder, "top_gates.v")
    open(tile_copy, "w").write(tile_text)
    open(top_copy, "w").write(top_text)
    return tile_copy, top_copy


def write_file_list(arguments, models, netlists):
    """The bench with the top's netlist, two tile netlists and RTL for the other six tiles."""
    rtl = sorted(glob.glob(os.path.join(arguments.sources, "rtl", "common", "*.sv")))
    rtl += sorted(glob.glob(os.path.join(arguments.sources, "rtl", "tile", "*.sv")))
    if not rtl:
        fail("cannot run: no tile RTL under %s" % arguments.sources)
    files = ["tb/mlse_top_tb.sv", "scripts/power_states.sv"] + rtl + models + list(netlists)
    file_list = os.path.join(arguments.out, "files.f")
    open(file_list, "w").write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return file_list


def simulate(arguments, file_list, state):
    """One bench run in the simulator, dumping the window's activity."""
    dump = os.path.join(arguments.out, "%s.raw.vcd" % state)
    log = os.path.join(arguments.out, "%s.sim.log" % state)
    if os.path.exists(dump):
        os.remove(dump)
    command = ["tools/bench_sim.sh", file_list, "mlse_top_tb", str(arguments.seed), os.path.join(arguments.out, "cache"),
               "+test=%s" % state, "+period_ns=%s" % GRADE_PERIODS_NS[arguments.grade], "+dump=%s" % dump, "+window=%s" % STATES[state]]
    say("%s: simulating" % state)
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    text = open(log, errors="replace").read()
    opens = re.search(r"power_window: opens at ([\d.]+) ns", text)
    closes = re.search(r"power_window: closes at ([\d.]+) ns after (\d+) core cycles", text)
    if status != 0 or not opens or not closes or not os.path.isfile(dump):
        fail("cannot run: the %s run gave no window (exit %s), see %s" % (state, status, log))
    errors = re.findall(r"^.*(?:\$error|BENCH FAIL|Assertion failed|%Error|Error:).*$", text, re.M)
    if errors:
        fail("the %s run on the netlists reported an error before the window closed: %s" % (state, errors[0]))
    window = (float(opens.group(1)), float(closes.group(1)), int(closes.group(2)))
    say("%s: window %.3f to %.3f ns, %d core cycles" % (state, *window))

    # hold the full-load window to the one that sign-off reads from the bench
    if state == FULL_LOAD_STATE:
        figures = dict(re.findall(r"^FIGURE (full_load_\w+) (\S+)$", text, re.M))
        names = ("full_load_from_ns", "full_load_to_ns", "full_load_cycles")
        if any(name not in figures for name in names):
            fail("cannot run: the %s run printed no full-load figures, see %s" % (state, log))
        bench = (float(figures[names[0]]), float(figures[names[1]]), int(figures[names[2]]))
        if abs(bench[0] - window[0]) > 0.0005 or abs(bench[1] - window[1]) > 0.0005 or bench[2] != window[2]:
            fail("the %s window differs from the bench's figures full_load_from_ns %s, full_load_to_ns %s and "
                 "full_load_cycles %s" % (state, *bench))
        say("%s: the window is the bench's full-load window" % state)
    return dump, window


def scope_blocks(header, parent):
    """Line ranges of each scope directly under the named one, in a VCD header."""
    blocks = {}
    depth = 0
    inside = None
    start = None
    name = None
    for number, line in enumerate(header):
        words = line.split()
        if words[:1] == ["$scope"]:
            depth += 1
            if inside is None and words[2] == parent:
                inside = depth
            elif inside is not None and depth == inside + 1:
                name, start = words[2], number
        elif words[:1] == ["$upscope"]:
            if inside is not None and depth == inside + 1 and name is not None:
                blocks[name] = (start, number + 1)
                name = None
            if inside is not None and depth == inside:
                break
            depth -= 1
    return blocks


def rework_dump(raw, final):
    """Give every tile the activity of its group's simulated tile.

    Only the header changes. A copied scope names the same signal codes as its source, as VCD allows, and the RTL
    tile's own scope stays under a name that matches no instance, so that its codes are still declared."""
    header = []
    with open(raw) as stream:
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
    blocks = scope_blocks(header, "dut")
    missing = [tile for tile in SIMULATED_TILES if tile not in blocks]
    if missing:
        fail("cannot run: %s has no activity of %s" % (raw, ", ".join(missing)))
    replaced = {copy: source for source, copies in SIMULATED_TILES.items() for copy in copies}
    starts = {start: (name, end) for name, (start, end) in blocks.items()}
    output = []
    number = 0
    while number < len(header):
        if number in starts and starts[number][0] in replaced:
            name, end = starts[number]
            first, last = blocks[replaced[name]]
            output.append(header[first].replace(" %s " % replaced[name], " %s " % name, 1))
            output.extend(header[first + 1:last])
            output.append(header[number].replace(" %s " % name, " %s_rtl " % name, 1))
            output.extend(header[number + 1:end])
            number = end
            continue
        output.append(header[number])
        number += 1
    with open(raw, "rb") as source, open(final, "wb") as target:
        target.write("".join(output).encode())
        size = sum(len(line.encode()) for line in header)
        source.seek(size)
        while True:
            chunk = source.read(1 << 24)
            if not chunk:
                break
            target.write(chunk)
    say("%s: tiles %s take the activity of their group" % (os.path.basename(final),
                                                          " ".join(sorted(tile for tile in replaced if tile in blocks))))


def grade_sdc(arguments):
    return os.path.normpath(os.path.join(arguments.sources, "constraints", "grade_%s.sdc" % arguments.grade))


def power_session(arguments, state, level, window):
    """One power report, of the block or of one tile alone, from the state's dump."""
    suffix = "" if level == "block" else "." + level
    log = os.path.join(arguments.out, "%s%s.power.log" % (state, suffix))
    environment = dict(os.environ)
    environment.update({
        "POWER_STATE": state,
        "POWER_LEVEL": level,
        "POWER_VCD": os.path.join(arguments.out, "%s.vcd" % state),
        "POWER_TILE_NETLIST": arguments.tile_netlist,
        "POWER_TOP_NETLIST": arguments.top_netlist,
        "POWER_TILE_SPEF": arguments.tile_spef or "",
        "POWER_TOP_SPEF": arguments.top_spef or "",
        "POWER_GRADE_SDC": grade_sdc(arguments),
        "POWER_TOP_SDC": os.path.normpath(os.path.join(arguments.sources, "constraints", "mlse_top.func.sdc")),
        "POWER_TILE_SDC": os.path.normpath(os.path.join(arguments.sources, "constraints", "mlse_tile.func.sdc")),
    })
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    command = shlex.split(arguments.timer) + ["-exit", "scripts/power_states.tcl"]
    with open(log, "w") as stream:
        stream.write("window: %s, %.3f to %.3f ns, %d core cycles\n" % (state, window[0], window[1], window[2]))
        if not arguments.tile_spef:
            stream.write("parasitics: none\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    text = open(log, errors="replace").read()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if status != 0 or not total:
        fail("cannot run: the power report of %s, %s failed (exit %d), see %s" % (state, level, status, log))
    say("%s, %s: %.3f mW" % (state, level, 1000 * float(total.group(4))))
    return log, total.groups()


def add_tile_lines(log, tiles):
    """List every tile's power under the block's report, each from its group's simulated tile."""
    with open(log, "a") as stream:
        stream.write("\ntiles, each alone with the activity of its group's simulated tile\n")
        stream.write("     Internal    Switching      Leakage        Total\n")
        for source, copies in SIMULATED_TILES.items():
            for tile in [source] + copies:
                stream.write(" %s %s %s %s %s\n" % (*tiles[source], tile))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", default="build/signoff/mlse_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/mlse_top/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/mlse_tile/parasitics/TT.spef")
    parser.add_argument("--top-spef", default="build/signoff/mlse_top/parasitics/TT.spef")
    parser.add_argument("--sources", default=".", help="the folder that holds rtl/ and constraints/")
    parser.add_argument("--grade", choices=sorted(GRADE_PERIODS_NS), default="1ghz",
                        help="the speed grade: its core period drives the bench, its constraints file the timing")
    parser.add_argument("--no-parasitics", action="store_true", help="leave wire loads out; the check then fails")
    parser.add_argument("--states", nargs="*", default=list(STATES))
    parser.add_argument("--timer", default="openroad", help="the command that runs the power script")
    parser.add_argument("--jobs", type=int, default=1, help="power sessions side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse-dumps", action="store_true",
                        help="take each state's dump from an earlier run on the same netlists")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/targets/power")
    arguments = parser.parse_args()

    if arguments.no_parasitics:
        arguments.tile_spef = arguments.top_spef = None
    constraints = os.path.join(arguments.sources, "constraints")
    inputs = [arguments.tile_netlist, arguments.top_netlist, "tb/mlse_top_tb.sv",
              grade_sdc(arguments), os.path.join(constraints, "mlse_top.func.sdc"),
              os.path.join(constraints, "mlse_tile.func.sdc"),
              "tools/bench_sim.sh"]
    inputs += [path for path in (arguments.tile_spef, arguments.top_spef) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("cannot run: %s missing" % ", ".join(missing))
    unknown = [state for state in arguments.states if state not in STATES]
    if unknown:
        fail("cannot run: unknown state %s" % ", ".join(unknown))
    os.makedirs(arguments.out, exist_ok=True)
    say("tile %s, top %s, parasitics %s, grade %s at %.3f ns" % (
        arguments.tile_netlist, arguments.top_netlist, "none" if arguments.no_parasitics else "typical",
        arguments.grade, GRADE_PERIODS_NS[arguments.grade]))
    if os.path.normpath(arguments.sources) != ".":
        say("tile RTL and constraints from %s" % arguments.sources)

    # copy the inputs first, because a sign-off run empties its folder when it starts again
    inputs = os.path.join(arguments.out, "inputs")
    os.makedirs(inputs, exist_ok=True)
    for name, suffix in (("tile_netlist", "tile.v"), ("top_netlist", "top.v"), ("tile_spef", "tile.spef"),
                         ("top_spef", "top.spef")):
        path = getattr(arguments, name)
        if path:
            copy = os.path.join(inputs, suffix)
            subprocess.run(["cp", path, copy], check=True)
            setattr(arguments, name, copy)

    # put the bench on the netlists
    used = masters(arguments.tile_netlist) | masters(arguments.top_netlist)
    models = build_models(arguments, used)
    netlists = copy_netlists(arguments)
    file_list = write_file_list(arguments, models, netlists)

    # simulate each state in turn, then weigh the activities side by side
    windows = {}
    for state in arguments.states:
        dump = os.path.join(arguments.out, "%s.vcd" % state)
        record = os.path.join(arguments.out, "%s.window" % state)
        if arguments.reuse_dumps and os.path.isfile(dump) and os.path.isfile(record):
            windows[state] = tuple(float(value) for value in open(record).read().split())
            say("%s: reusing %s" % (state, dump))
            continue
        raw, windows[state] = simulate(arguments, file_list, state)
        rework_dump(raw, dump)
        os.remove(raw)
        open(record, "w").write("%.3f %.3f %d\n" % windows[state])
    sessions = [(state, level) for state in arguments.states for level in ["block"] + list(SIMULATED_TILES)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(power_session, arguments, *session, windows[session[0]])
                   for session in sessions}
        results = {session: future.result() for session, future in futures.items()}
    for state in arguments.states:
        log = results[(state, "block")][0]
        add_tile_lines(log, {tile: results[(state, tile)][1] for tile in SIMULATED_TILES})
        say("wrote %s" % log)


if __name__ == "__main__":
    main()
