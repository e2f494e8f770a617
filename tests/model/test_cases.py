# Committed test cases against the generator

import pathlib

import gen_cases

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


def test_committed_cases_are_current(tmp_path):
    for name, build in gen_cases.RUNS.items():
        build(24).finish(tmp_path)
        for file in ("info.hex", "ops.hex", "words.hex", "expect.hex"):
            committed = (CASES / name / file).read_text()
            assert committed == (tmp_path / name / file).read_text(), f"{name}/{file} differs, rerun gen_cases.py"


def test_every_run_fits_the_testbench():
    assert len(gen_cases.RUNS) <= 12
    for name in gen_cases.RUNS:
        info = [int(line, 16) for line in (CASES / name / "info.hex").read_text().splitlines()[1:]]
        assert info[0] == gen_cases.FORMAT_VERSION
        assert info[2] < 4096 and info[3] <= 1024 and info[4] <= 16384
