# Hold and crossing checks on small routed inputs

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "signoff"
HOLD = ROOT / "scripts" / "check_hold.py"
CROSSINGS = ROOT / "scripts" / "check_crossings.py"


def run(script, *args):
    result = subprocess.run([sys.executable, str(script), *map(str, args)], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_hold_passes():
    status, output = run(HOLD, CASES / "routed.sdf")
    assert status == 0
    assert "check_hold: PASS: 2 endpoints on 1 clocks, worst slack 398 ps" in output


# hold_short.sdf is routed.sdf with 980 to 1,120 ps of extra clock wire in front of one capture
# flip-flop, which leaves its hold slack at -332 ps
def test_hold_fails_on_late_capture_clock():
    status, output = run(HOLD, CASES / "hold_short.sdf")
    assert status == 1
    assert "-332 ps at count_TRELLIS_FF_Q_1/DI" in output
    assert "check_hold: FAIL: 1 of 2 endpoints have negative hold slack" in output


def test_hold_fails_on_unparsed_line(tmp_path):
    text = (CASES / "routed.sdf").read_text().replace("(IOPATH A F", "(COND A (IOPATH A F", 1)
    bad = tmp_path / "bad.sdf"
    bad.write_text(text)
    status, output = run(HOLD, bad)
    assert status == 1
    assert "unparsed line" in output or "unreadable" in output


def test_hold_fails_without_interconnect(tmp_path):
    lines = [line for line in (CASES / "routed.sdf").read_text().splitlines() if "INTERCONNECT" not in line]
    bad = tmp_path / "bare.sdf"
    bad.write_text("\n".join(lines) + "\n")
    status, output = run(HOLD, bad)
    assert status == 1
    assert "no INTERCONNECT section" in output


def test_hold_fails_on_missing_file(tmp_path):
    status, output = run(HOLD, tmp_path / "none.sdf")
    assert status == 1
    assert "check_hold: FAIL" in output


def test_crossing_within_bound():
    status, output = run(CROSSINGS, CASES / "routed.sdf", CASES / "cells.json", "--doc", CASES / "crossings.rst")
    assert status == 0
    assert "3.437     8.0  PASS" in output


# crossings_tight.rst plants a 2 ns bound on the 3.437 ns request crossing
def test_crossing_over_planted_bound():
    status, output = run(CROSSINGS, CASES / "routed.sdf", CASES / "cells.json",
                         "--doc", CASES / "crossings_tight.rst")
    assert status == 1
    assert "3.437     2.0  FAIL, over the bound" in output


# crossings_missing.rst names a synchronizer that the netlist does not contain
def test_crossing_not_found():
    status, output = run(CROSSINGS, CASES / "routed.sdf", CASES / "cells.json",
                         "--doc", CASES / "crossings_missing.rst")
    assert status == 1
    assert "FAIL, not found" in output


# carry_join.sdf adds a sys chain whose spare upper half carries into a core chain, as the
# pre-pack step joins them, and carry_join.json is the synthesized netlist without that link
def test_joined_carry_link_cut():
    status, output = run(CROSSINGS, CASES / "carry_join.sdf", CASES / "carry_join.json",
                         "--doc", CASES / "crossings.rst")
    assert status == 0
    assert "1 carry links of joined chains cut, 1 of them between launching clocks" in output
    assert "unlisted" not in output
    assert "3.437     8.0  PASS" in output


# The same link is a real path when the synthesized netlist has it
def test_netlist_carry_link_kept(tmp_path):
    netlist = json.loads((CASES / "carry_join.json").read_text())
    cells = netlist["modules"]["sector_trigger_top"]["cells"]
    cells["tally_CCU2C_S0"]["connections"]["CIN"] = cells["spare_CCU2C_S0"]["connections"]["COUT"]
    linked = tmp_path / "linked.json"
    linked.write_text(json.dumps(netlist))
    status, output = run(CROSSINGS, CASES / "carry_join.sdf", linked, "--doc", CASES / "crossings.rst")
    assert status == 1
    assert "0 carry links of joined chains cut" in output
    assert "unlisted sys to core: 1 endpoints, longest 1.393 ns" in output
    assert "1.393 ns at tally_TRELLIS_FF_Q/DI" in output


# A loaded upper half is not a spare half, so its carry is not taken as a constant
def test_loaded_upper_half_kept(tmp_path):
    netlist = json.loads((CASES / "carry_join.json").read_text())
    cells = netlist["modules"]["sector_trigger_top"]["cells"]
    cells["tally_TRELLIS_FF_Q"]["connections"]["DI"] = cells["spare_CCU2C_S0"]["connections"]["S1"]
    loaded = tmp_path / "loaded.json"
    loaded.write_text(json.dumps(netlist))
    status, output = run(CROSSINGS, CASES / "carry_join.sdf", loaded, "--doc", CASES / "crossings.rst")
    assert status == 1
    assert "unlisted sys to core" in output


def test_joined_carry_link_over_planted_bound():
    status, output = run(CROSSINGS, CASES / "carry_join.sdf", CASES / "carry_join.json",
                         "--doc", CASES / "crossings_tight.rst")
    assert status == 1
    assert "3.437     2.0  FAIL, over the bound" in output


SETUP = ROOT / "scripts" / "setup_paths.py"


# The setup listing ranks the two register inputs of routed.sdf and traces the worst one back
# to the flip-flop that launches it.
def test_setup_listing_and_path():
    status, output = run(SETUP, CASES / "routed.sdf", "--clock", "pll_a/CLKOP", "--period", "8")
    assert status == 0
    assert "2 endpoints on u_clock_reset.pll_a/CLKOP, 0 below zero slack at 8.0 ns, worst 6921 ps" in output
    assert "path to count_TRELLIS_FF_Q_1/DI (6921 ps):" in output
    assert "395 ps  count_TRELLIS_FF_Q/Q [TRELLIS_FF]" in output


def test_setup_listing_below_zero_at_short_period():
    status, output = run(SETUP, CASES / "routed.sdf", "--clock", "pll_a/CLKOP", "--period", "1")
    assert status == 0
    assert "1 below zero slack at 1.0 ns, worst -79 ps" in output


def test_setup_listing_fails_on_unknown_clock():
    status, output = run(SETUP, CASES / "routed.sdf", "--clock", "no_such_clock", "--period", "8")
    assert status == 1
    assert "setup_paths: FAIL: no endpoint on a clock named like 'no_such_clock'" in output


HOLD_SDF = CASES / "hold_crossings.sdf"
HOLD_CELLS = CASES / "hold_cells.json"
HOLD_LIST = CASES / "hold_crossings.rst"
EDGE = "\\$gbuf\\$edge_clk/CLKO"
BANK = "u_link_receivers.g_bank\\[0\\]"
BUFFER = "u_link_receivers.bank_edge_clk\\[0\\]\\$eclk6_0\\$buffer"


def planted(tmp_path, old, new):
    text = HOLD_SDF.read_text()
    assert old in text
    changed = tmp_path / "planted.sdf"
    changed.write_text(text.replace(old, new))
    return changed


# Both phase samples and the read words arrive within their bounds and after the capturing
# edge, with the cable clock followed through its divider to PLL A
def test_crossing_with_hold_passes():
    status, output = run(CROSSINGS, HOLD_SDF, HOLD_CELLS, "--doc", HOLD_LIST)
    assert status == 0
    assert "1.265     4.0  PASS with hold, 1 endpoints" in output
    assert "min  setup  1.039 ns, slack  2.961 ns, hold slack  0.843 ns" in output
    assert "clock followed through CLKDIVF, ECLKSYNCB, TRELLIS_ECLKBUF without a delay" in output
    assert "max  setup  2.173 ns, slack  1.827 ns, hold slack  1.942 ns" in output
    assert "2.069     3.0  PASS with hold, 2 endpoints" in output
    assert "min  setup  1.709 ns, slack  1.291 ns, hold slack  2.213 ns" in output


# A cable toggle wire of 3.9 to 4.7 ns takes the phase sample past the next edge clock edge
def test_crossing_with_hold_too_late(tmp_path):
    sdf = planted(tmp_path, "cable_sample_TRELLIS_FF_Q/M (900:1000:1100) (900:1000:1100)",
                  "cable_sample_TRELLIS_FF_Q/M (3900:4300:4700) (3900:4300:4700)")
    status, output = run(CROSSINGS, sdf, HOLD_CELLS, "--doc", HOLD_LIST)
    assert status == 1
    assert "5.773     4.0  FAIL, over the bound" in output
    assert "max  setup  5.773 ns, slack -1.773 ns" in output


# 1.5 to 1.8 ns of edge clock wire in front of the core sample lets the toggle reach it
# before the edge that launches it has been taken
def test_crossing_with_hold_violated(tmp_path):
    sdf = planted(tmp_path, f"{EDGE} {BANK}.restart.core_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0)",
                  f"{EDGE} {BANK}.restart.core_sample_TRELLIS_FF_Q/CLK (1500:1650:1800) (1500:1650:1800)")
    status, output = run(CROSSINGS, sdf, HOLD_CELLS, "--doc", HOLD_LIST)
    assert status == 1
    assert "FAIL, hold" in output
    assert "min  setup -0.461 ns, slack  4.461 ns, hold slack -0.657 ns" in output


# Without the core toggle wire the row has no endpoint to evaluate
def test_crossing_with_hold_missing_path(tmp_path):
    sdf = planted(tmp_path, f"(INTERCONNECT {BANK}.restart.core_toggle_TRELLIS_FF_Q/Q {BANK}.restart.core_sample_TRELLIS_FF_Q/M "
                  "(700:780:860) (700:780:860))\n", "")
    status, output = run(CROSSINGS, sdf, HOLD_CELLS, "--doc", HOLD_LIST)
    assert status == 1
    assert "FAIL, not evaluated" in output
    assert "no endpoint" in output


# Without the wire from the edge clock gate to the bank's edge clock buffer the cable clock
# cannot be followed back to PLL A
def test_crossing_with_hold_missing_clock_path(tmp_path):
    sdf = planted(tmp_path, f"(INTERCONNECT {BANK}.edge_gate/ECLKO {BUFFER}/ECLKI (60:66:72) (60:66:72))\n", "")
    status, output = run(CROSSINGS, sdf, HOLD_CELLS, "--doc", HOLD_LIST)
    assert status == 1
    assert "FAIL, not evaluated" in output
    assert "no clock path from a PLL output to u_link_receivers.bank_edge_clk[0]$eclk6_0$buffer/ECLKI" in output


# A row bounded with hold needs an edge relation in the check
def test_crossing_with_hold_unknown_relation(tmp_path):
    doc = tmp_path / "crossings.rst"
    doc.write_text(HOLD_LIST.read_text().replace("``cable_toggle``", "``cable_phase``"))
    status, output = run(CROSSINGS, HOLD_SDF, HOLD_CELLS, "--doc", doc)
    assert status == 1
    assert "FAIL, no edge relation for hold" in output
