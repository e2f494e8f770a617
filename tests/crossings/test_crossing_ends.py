"""The crossing-end check passes a netlist whose crossing registers are scan flops on scan_en, and fails others"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_crossing_ends.py"

CROSSINGS = "set tile_crossing_ends {\n    u_config.h0*\n    u_config.u_ack_sync.stage1*\n}\n"

GOOD = """module mlse_tile (scan_en, core_clk, ring_clk, d, si);
 input scan_en;
 input core_clk;
 input ring_clk;
 input d;
 input si;
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(enable_net));
 INVx1_ASAP7_75t_L enable_low (.A(enable_net),
    .Y(enable_low_net));
 INVx1_ASAP7_75t_L enable_high (.A(enable_low_net),
    .Y(enable_high_net));
 SDFHx1_ASAP7_75t_L \\u_config.h0[0]$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .QN(q0),
    .SE(enable_net),
    .SI(si));
 SDFHx1_ASAP7_75t_L \\u_config.u_ack_sync.stage1$_DFF_P_  (.CLK(ring_clk),
    .D(d),
    .QN(q1),
    .SE(enable_high_net),
    .SI(q0));
endmodule
"""


def run(tmp_path, netlist):
    (tmp_path / "crossings.tcl").write_text(CROSSINGS)
    (tmp_path / "tile.v").write_text(netlist)
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "tile.v"),
                           "--crossings", str(tmp_path / "crossings.tcl")], capture_output=True, text=True)


def test_scan_flops_on_scan_enable_pass(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout


def test_plain_flop_fails(tmp_path):
    bad = GOOD.replace("SDFHx1_ASAP7_75t_L \\u_config.h0", "DFFHQNx1_ASAP7_75t_L \\u_config.h0")
    assert bad != GOOD
    result = run(tmp_path, bad)
    assert result.returncode == 1
    assert "not a scan flop" in result.stdout


def test_enable_from_elsewhere_fails(tmp_path):
    bad = GOOD.replace(".SE(enable_net)", ".SE(d)")
    result = run(tmp_path, bad)
    assert result.returncode == 1
    assert "no buffer tree" in result.stdout


def test_inverted_enable_fails(tmp_path):
    bad = GOOD.replace(".SE(enable_high_net)", ".SE(enable_low_net)")
    result = run(tmp_path, bad)
    assert result.returncode == 1
    assert "odd number of inverters" in result.stdout


def test_unmatched_name_fails(tmp_path):
    bad = GOOD.replace("u_ack_sync", "u_other_sync")
    result = run(tmp_path, bad)
    assert result.returncode == 1
    assert "matches no register" in result.stdout
