# Release 1.2 model and runs

import contextlib
import filecmp
import importlib
import json
import pathlib
import shutil
import subprocess
import sys

import pytest

from test_cases import register_map_rows

ROOT = pathlib.Path(__file__).resolve().parents[2]
PATCHED = ROOT / "build" / "eco1" / "src" / "model"
CASES = ROOT / "tests" / "cases"
FILES = ("info.hex", "ops.hex", "words.hex", "expect.hex")

READ, POLL, DRAIN, CORE_RESET, RING_RESET = 0x11, 0x12, 0x30, 0x20, 0x21


@contextlib.contextmanager
def own_modules(folder, names):
    """Import modules from folder under their own names, leaving every module already imported as it was."""
    saved = {name: sys.modules.pop(name) for name in names if name in sys.modules}
    sys.path.insert(0, str(folder))
    try:
        yield
    finally:
        sys.path.remove(str(folder))
        for name in names:
            sys.modules.pop(name, None)
        sys.modules.update(saved)


@pytest.fixture(scope="module")
def patched():
    """The patched model that make eco1-sources writes. A missing copy fails every test that needs it."""
    if not (PATCHED / "gen_cases.py").exists():
        pytest.fail(f"no patched model in {PATCHED}: run make eco1-sources")
    names = ("mlse_model", "channel", "gen_cases")
    with own_modules(PATCHED, names):
        modules = {name: importlib.import_module(name) for name in names}
    for module in modules.values():
        assert pathlib.Path(module.__file__).parent == PATCHED
    gen_cases = modules["gen_cases"]

    # The tile bench's files are found from the model's folder, which in the copy is not the project's.
    gen_cases.TILE_BENCH = ROOT / "tests" / "tile_bench"
    gen_cases.TILE_DATAPATH = ROOT / "tests" / "cases" / "tile" / "datapath"
    return modules


def operations(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def opcode(op):
    return op >> 88


def field(op, high, low):
    return (op >> low) & ((1 << (high - low + 1)) - 1)


def is_slip_read(op):
    return opcode(op) == READ and field(op, 75, 72) == 0 and field(op, 71, 64) == 0x05


# patched copy

def test_patched_copy_is_the_patch_applied(tmp_path):
    if not PATCHED.is_dir():
        pytest.fail(f"no patched model in {PATCHED}: run make eco1-sources")
    shutil.copytree(ROOT / "model", tmp_path / "model", ignore=shutil.ignore_patterns("__pycache__"))
    with open(ROOT / "eco" / "eco1" / "model.patch") as patch:
        subprocess.run(["patch", "-p1", "--quiet"], stdin=patch, cwd=tmp_path, check=True)
    for source in sorted((tmp_path / "model").iterdir()):
        assert filecmp.cmp(source, PATCHED / source.name, shallow=False), \
            f"{source.name} in {PATCHED} is not the patched model: run make eco1-sources"


# runs

def test_committed_eco1_runs_are_current(patched, tmp_path):
    gen_cases = patched["gen_cases"]
    assert sorted(gen_cases.ECO1_RUNS) == sorted(path.name for path in (CASES / "eco1").iterdir())
    for name, build in gen_cases.ECO1_RUNS.items():
        build(24).finish(tmp_path)
        for file in FILES:
            committed = (CASES / "eco1" / name / file).read_text()
            assert committed == (tmp_path / name / file).read_text(), \
                f"eco1/{name}/{file} differs, run make eco1-cases"


def test_release_1_1_runs_are_unchanged_without_eco1(patched, tmp_path):
    for name, build in patched["gen_cases"].RUNS.items():
        build(24).finish(tmp_path)
        for file in FILES:
            assert (CASES / name / file).read_text() == (tmp_path / name / file).read_text(), f"{name}/{file}"


def test_every_eco1_run_keeps_the_release_1_1_run():
    """Every operation and word of the release 1.1 run stands in the ECO's run in the same order.

    A drain names its segment by number, and the second core reset of eco1/core_reset adds a segment before the
    last drain, so drains are matched on their time-out alone.
    """
    def key(op):
        return op & ~(0xFFFF << 48) if opcode(op) == DRAIN else op

    for folder in sorted((CASES / "eco1").iterdir()):
        added = iter([key(op) for op in operations(folder / "ops.hex")])
        for index, op in enumerate(operations(CASES / folder.name / "ops.hex")):
            assert key(op) in added, f"eco1/{folder.name} lacks operation {index} of {folder.name}"
        words = iter((folder / "words.hex").read_text().splitlines()[1:])
        for index, word in enumerate((CASES / folder.name / "words.hex").read_text().splitlines()[1:]):
            assert word in words, f"eco1/{folder.name} lacks word {index} of {folder.name}"


def test_bench_list_fits_the_testbench():
    design = json.loads((ROOT / "designs" / "mlse_top_eco1.json").read_text())
    runs = [entry.removeprefix("+test=") for entry in design["bench"]["plusargs"]]
    assert len(runs) <= 12
    assert sorted(run for run in runs if run.startswith("eco1/")) == \
        sorted(f"eco1/{path.name}" for path in (CASES / "eco1").iterdir())
    for run in runs:
        info = [int(line, 16) for line in (CASES / run / "info.hex").read_text().splitlines()[1:]]
        assert info[0] == 1 and info[1] == 24
        assert info[2] < 4096 and info[3] <= 2048 and info[4] <= 32768
        assert (CASES / run / "ops.hex").read_text().startswith("// generated by model/gen_cases.py")
        if run.startswith("eco1/"):
            assert f"run {run}," in (CASES / run / "ops.hex").read_text().splitlines()[0]


def test_first_reads_after_each_reset_are_of_the_count():
    """The read in the first ring cycle after the added core reset returns 0, core_in_reset is polled low and the
    count read as 0 again. The read after the added ring reset returns the whole count under a full mask."""
    ops = operations(CASES / "eco1" / "core_reset" / "ops.hex")
    release = [index for index, op in enumerate(ops) if opcode(op) == CORE_RESET and field(op, 80, 80) == 0][-1]
    first, poll, second = ops[release + 1:release + 4]
    assert is_slip_read(first) and field(first, 47, 32) == 0
    assert opcode(poll) == POLL and field(poll, 31, 16) == 0x08 and field(poll, 47, 32) == 0
    assert is_slip_read(second) and field(second, 47, 32) == 0 and field(second, 31, 16) == 0xFFFF

    ops = operations(CASES / "eco1" / "ring_reset" / "ops.hex")
    release = [index for index, op in enumerate(ops) if opcode(op) == RING_RESET and field(op, 87, 80) == 0][-1]
    read = ops[release + 1]
    assert is_slip_read(read) and field(read, 31, 16) == 0xFFFF and field(read, 47, 32) > 0


def test_slip_count_register_matches_the_interface_document(patched):
    text = (ROOT / "doc" / "interface.rst").read_text()
    rows = register_map_rows(text, "Release 1.2 adds one field to the top node:")
    listed = {int(address, 16): (field_name, int(width), int(reset, 16), access)
              for address, field_name, width, reset, access, _ in rows}
    gen_cases = patched["gen_cases"]
    added = [entry for entry in gen_cases.ECO1_TOP_MAP if entry not in gen_cases.TOP_MAP]
    assert len(added) == 1
    addr, name, width, reset, access = added[0]
    assert listed == {addr: (f"``{name}`` (15:0)", width, reset, access)}


# slip counting rules

def counter(patched, *cycles, half_rate=False):
    """Count the slips of core cycles given as (valid, lock, phase) or the strings "clear" and "reset"."""
    slips = patched["mlse_model"].SlipCounter()
    for cycle in cycles:
        if cycle == "reset":
            slips.cycle(False, reset=True)
        elif cycle == "clear":
            slips.cycle(False, clear=True)
        else:
            slips.cycle(*cycle, half_rate=half_rate)
    return slips


def steady(first, count, step=4):
    """Locked words whose phase follows the gearbox's prediction, from phase first."""
    return [(True, 1, (first + step * index) % 10) for index in range(count)]


def test_a_locked_word_off_the_prediction_is_a_slip(patched):
    assert counter(patched, *steady(3, 4), (True, 1, 0), *steady(4, 3)).count == 1
    assert counter(patched, *steady(3, 2), (True, 1, 2), (True, 1, 9), (True, 1, 5)).count == 3


def test_steady_phases_are_no_slip_at_either_rate(patched):
    assert counter(patched, *steady(7, 40)).count == 0
    assert counter(patched, *steady(5, 40, step=2), half_rate=True).count == 0
    assert counter(patched, *steady(5, 3, step=2), (True, 1, 0), *steady(2, 3, step=2), half_rate=True).count == 1


def test_the_first_alignment_is_no_slip(patched):
    assert counter(patched, (True, 0, 3), (True, 1, 6), *steady(0, 3)).count == 0


def test_phases_10_to_15_are_no_slip(patched):
    high = [(True, 1, phase) for phase in range(10, 16)]
    assert counter(patched, *steady(1, 2), *high, *steady(3, 2)).count == 0
    assert counter(patched, *high, *steady(2, 2)).count == 0


def test_unlocked_words_are_no_slip(patched):
    assert counter(patched, *steady(6, 2), (True, 0, 1), (True, 0, 7), *steady(2, 2)).count == 0


def test_idle_cycles_after_a_locked_word_are_no_slip(patched):
    # The side line holds the last word's lock and phase, which no longer match the prediction.
    idle = [(False, 1, 2)] * 5
    assert counter(patched, *steady(2, 1), *idle, *steady(6, 1), *idle, *steady(0, 1)).count == 0


def test_the_first_alignment_after_a_rate_change_is_no_slip_and_the_count_stays(patched):
    slips = counter(patched, *steady(3, 2), (True, 1, 8), "clear", (True, 1, 1), *steady(5, 2))
    assert slips.count == 1


def test_a_core_reset_clears_the_count_and_its_first_alignment_is_no_slip(patched):
    slips = counter(patched, *steady(3, 2), (True, 1, 8), (True, 1, 1), "reset", (True, 1, 4), *steady(8, 2))
    assert slips.count == 0


def test_a_word_in_the_clearing_cycle_is_no_slip(patched):
    slips = counter(patched, *steady(3, 2))
    assert not slips.cycle(True, 1, 9, clear=True)
    assert not slips.cycle(True, 1, 2)
    assert not slips.cycle(True, 1, 0, reset=True)
    assert slips.count == 0


def test_the_count_wraps_at_2_to_the_16(patched):
    slips = counter(patched, *steady(0, 1))
    for index in range(65536 + 3):
        assert slips.cycle(True, 1, 5 * (index % 2))
    assert slips.count == 3

    slips.count = 0xFFFF
    assert slips.cycle(True, 1, 5 * ((index + 1) % 2))
    assert slips.count == 0
