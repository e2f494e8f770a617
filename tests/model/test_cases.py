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
        assert info[2] < 4096 and info[3] <= 2048 and info[4] <= 32768


def register_map_rows(text, heading):
    """Rows of one register map table in the interface document, six cells each."""
    section = text.split("Register map\n~~~~~~~~~~~~\n", 1)[1].split("\nCommit\n", 1)[0]
    table = section.split(heading, 1)[1].split("\n\n", 3)[2]
    rows = []
    for line in table.splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    return rows[1:]


def test_register_maps_match_the_interface_document():
    text = (CASES.parents[1] / "doc" / "interface.rst").read_text()
    for heading, register_map in (("Top node:", gen_cases.TOP_MAP), ("Tile node:", gen_cases.TILE_MAP)):
        fields = {}
        for address, field, width, reset, access, _ in register_map_rows(text, heading):
            low = int(field.split("(")[1].rstrip(")").split(":")[-1])
            if "+ ``i``" in address:
                addresses = [int(address.split()[0], 16) + entry for entry in range(16)]
            else:
                addresses = [int(address, 16)]
            for addr in addresses:
                fields.setdefault(addr, []).append((low, int(width), int(reset, 16), access))
        assert sorted(fields) == [addr for addr, _, _, _, _ in register_map], heading
        for addr, name, width, reset, access in register_map:
            rows = fields[addr]
            assert sum(row[1] for row in rows) == width, f"{heading} {addr:02x} width"
            assert sum(row[2] << row[0] for row in rows) == reset, f"{heading} {addr:02x} reset"
            assert {row[3] for row in rows} == set(access.split(", ")), f"{heading} {addr:02x} access"
