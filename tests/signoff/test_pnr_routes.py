# Route table check of the place-and-route summary on a small routed design

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "signoff"
SUMMARY = ROOT / "scripts" / "pnr_summary.py"
ROUTED = CASES / "routes.json"
TABLE = CASES / "routes.rst"


def run(tmp_path, routed=ROUTED, table=TABLE):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Routing globals...\n"
                   "Info: Max frequency for clock '$glbnet$core_clk': 200.00 MHz (PASS at 125.00 MHz)\n")
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": {"$glbnet$core_clk": {"achieved": 200.0, "constraint": 125.0}}}))
    result = subprocess.run([sys.executable, str(SUMMARY), "--log", str(log), "--report", str(report),
                             "--routed", str(routed), "--doc", str(table), "--seed", "1"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_routes_match_table(tmp_path):
    status, output = run(tmp_path)
    assert status == 0
    assert "4 clock and reset nets against 4 rows" in output
    assert "0 failing" in output
    assert "core_rst[0]" in output and "u_link_receivers.bank_edge_clk[0]" in output


# Each table change must fail the summary with the given words
TABLE_CHANGES = {
    "other route": ("``core_rst``                            local ",
                    "``core_rst``                            global", "FAIL, table gives global"),
    "net without row": ("``u_link_receivers.bank_edge_clk``      edge clock lane capture\n", "",
                        "FAIL, not in the table"),
    "row without net": ("``core_rst``                            local      counter, one copy\n",
                        "``core_rst``                            local      counter, one copy\n"
                        "``hram_clk``                            global     none\n",
                        "FAIL, not in the routed design"),
    "no table": ("Clock and reset routes\n", "Clock and reset nets\n", "route table: FAIL"),
    "unknown route": ("edge clock lane capture", "eclk       lane capture", "route 'eclk' is none of"),
}


@pytest.mark.parametrize("name", TABLE_CHANGES)
def test_fails_on_table_change(tmp_path, name):
    old, new, words = TABLE_CHANGES[name]
    text = TABLE.read_text()
    assert old in text
    table = tmp_path / "table.rst"
    table.write_text(text.replace(old, new))
    status, output = run(tmp_path, table=table)
    assert status == 1
    assert words in output


# The core reset of 15bd831 ran on a DCCA, which the table no longer allows
def reset_on_global(module):
    module["cells"]["core_reset_buffer"] = {
        "type": "DCCA", "parameters": {},
        "port_directions": {"CLKI": "input", "CLKO": "output"},
        "connections": {"CLKI": [20], "CLKO": [4]}}
    module["cells"]["u_clock_reset.g_core_reset[0].stage_TRELLIS_FF_Q"]["connections"]["Q"] = [20]
    module["netnames"]["core_rst_local"] = {"bits": [20], "attributes": {"ROUTING": "X4/Y46/Q0;;5"}}
    module["netnames"]["core_rst[0]"]["attributes"]["ROUTING"] = (
        "X0/Y0/G_CLKO_TDCC1;;5;X4/Y4/G_HPBX0100;X4/Y4/G_VPTX0100->G_HPBX0100;5;"
        "X4/Y4/LSR0;X4/Y4/G_HPBX0100->LSR0;5")


def reset_unrouted(module):
    module["netnames"]["core_rst[0]"]["attributes"]["ROUTING"] = ""


def request_on_global_wires(module):
    module["netnames"]["u_clock_reset.core_reset_request"]["attributes"]["ROUTING"] += (
        ";X4/Y4/G_HPBX0200;X4/Y4/G_VPTX0200->G_HPBX0200;5")


DESIGN_CHANGES = {
    "reset on a global network": (reset_on_global, "global      FAIL, table gives local"),
    "unrouted reset": (reset_unrouted, "FAIL, not routed"),
    "global wires without a DCCA": (request_on_global_wires, "FAIL, route not classified"),
}


@pytest.mark.parametrize("name", DESIGN_CHANGES)
def test_fails_on_design_change(tmp_path, name):
    change, words = DESIGN_CHANGES[name]
    design = json.loads(ROUTED.read_text())
    change(design["modules"]["top"])
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps(design))
    status, output = run(tmp_path, routed=routed)
    assert status == 1
    assert words in output
