# Pin plan and pin check tests

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

from rst_tables import read_tables

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "pins"
BUILD = ROOT / "build" / "pins" / "tests"
LPF = ROOT / "constraints" / "sector_trigger.lpf"
INTERFACE = ROOT / "doc" / "interface.rst"
CHECK = ROOT / "scripts" / "check_pins.py"
sys.path.insert(0, str(ROOT / "scripts"))
GENERATE = ROOT / "scripts" / "gen_pins.py"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

# Expected fault text and fault count of each bad case
BAD_CASES = {
    "bad_missing_pin": (r"bp_data\[2\] has 0 LOCATE statements", 1),
    "bad_bank_voltage": (r"hr_dq\[1\] is LVCMOS25 \(2.5 V\) in bank 4 at 1.8 V", 1),
    "bad_lvds_top": (r"trig_out is LVDS on A2 in bank 0", 1),
    "bad_duplicate_pin": (r"ball R27 is used by acc_line\[0\], acc_line\[1\]", 1),
    "bad_lvds_complement": (r"needs its complement E4 free, but it is used by acc_line\[1\]", 1),
    "bad_lvds_output_c": (r"trig_out is an LVDS output on F4 \(PL14C\)", 1),
    "bad_lvds_input_b": (r"cbl_data\[1\] is an LVDS input on E4 \(PL14B\)", 1),
    "bad_pll_pin": (r"mclk drives a PLL but H6 is not a PLL input", 1),
    "bad_pclk_pin": (r"rgmii_rxc is a primary clock input but N30 is not a PCLK", 1),
    "bad_frequency": (r"FREQUENCY names 'core_clk'", 1),
    "bad_statement": (r"statement not understood: IOBUF ALLPORTS", 1),
    "bad_continued": (r"does not end with ';' on its line", 3),
    "bad_config_bank": (r"acc_line\[1\] is placed on AG1 in bank 8", 1),
    "bad_bus_name": (r"IOBUF names 'hr_dq'", 3),
}

# Edits of the project constraints (pattern, replacement), each of which the check must refuse
MUTATIONS = {
    "missing pin": ([(r'LOCATE COMP "bp_data\[5\]" SITE "\w+";', "")], r"bp_data\[5\] has 0 LOCATE"),
    "wrong standard for bank": ([(r'"hr_dq\[3\]" IO_TYPE=LVCMOS18', '"hr_dq[3]" IO_TYPE=LVCMOS25')],
                                r"hr_dq\[3\] is LVCMOS25 \(2.5 V\) in bank 4 at 1.8 V"),
    "LVDS output on the top bank": ([(r'"trig_out" SITE "\w+"', '"trig_out" SITE "A2"')],
                                    r"trig_out is LVDS on A2 in bank 0"),
    "duplicate pin": ([(r'"led\[1\]" SITE "\w+"', '"led[1]" SITE "N27"')], r"ball N27 is used by led\[1\], rgmii_rxc"),
    "standard against the interface": ([(r'"macc" IO_TYPE=LVDS DIFFRESISTOR=100', '"macc" IO_TYPE=LVCMOS25')],
                                       r"macc is LVCMOS25, the interface gives LVDS"),
}


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not on PATH")
    return path


def run(command, log=None):
    print("running", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"}, timeout=600)
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    return result


def yosys_ports(source, top, name):
    """Port-only JSON of a SystemVerilog top, as the check reads it."""
    BUILD.mkdir(parents=True, exist_ok=True)
    output = BUILD / f"{name}.json"
    script = f"read_slang {source}; hierarchy -top {top}; write_json {output}"
    result = run([tool("yosys"), "-q", "-p", script], BUILD / f"{name}.yosys.log")
    assert result.returncode == 0, result.stdout + result.stderr
    return output


def check(netlist, lpf, *extra):
    result = run([sys.executable, CHECK, netlist, lpf, *extra])
    print(result.stdout[-3000:], result.stderr, flush=True)
    return result


@pytest.fixture(scope="module")
def top_ports():
    return yosys_ports(CASES / "sector_trigger_ports.sv", "sector_trigger_top", "sector_trigger_ports")


@pytest.fixture(scope="module")
def small_ports():
    return yosys_ports(CASES / "pin_check_ports.sv", "pin_check_top", "pin_check_ports")


def test_generated_files_current():
    result = run([sys.executable, GENERATE, "--check"])
    print(result.stdout, result.stderr)
    assert result.returncode == 0, "constraints or pinout tables differ from scripts/gen_pins.py"


def test_project_constraints_pass(top_ports):
    result = check(top_ports, LPF, "--interface", INTERFACE)
    assert result.returncode == 0
    assert "check_pins: PASS, 289 port bits on 289 balls" in result.stdout


def test_small_constraints_pass(small_ports):
    result = check(small_ports, CASES / "pin_check_good.lpf")
    assert result.returncode == 0
    assert "check_pins: PASS" in result.stdout


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_case_fails(small_ports, case):
    pattern, count = BAD_CASES[case]
    result = check(small_ports, CASES / f"{case}.lpf")
    assert result.returncode == 1
    assert re.search(pattern, result.stdout), f"expected fault '{pattern}'"
    assert result.stdout.count("  FAULT ") == count


@pytest.mark.parametrize("name", sorted(MUTATIONS))
def test_project_mutation_fails(top_ports, name):
    edits, pattern = MUTATIONS[name]
    text = LPF.read_text()
    for old, new in edits:
        text, count = re.subn(old, new, text)
        assert count == 1, f"edit '{old}' does not match the constraints once"
    mutated = BUILD / ("mutation_" + re.sub(r"\W+", "_", name) + ".lpf")
    mutated.write_text(text)
    result = check(top_ports, mutated, "--interface", INTERFACE)
    assert result.returncode == 1
    assert re.search(pattern, result.stdout), f"expected fault '{pattern}'"


def test_missing_netlist_fails():
    result = check(BUILD / "no_such_netlist.json", LPF)
    assert result.returncode != 0


@pytest.fixture(scope="module")
def io_netlist():
    """The I/O cell stub, synthesized like the design."""
    BUILD.mkdir(parents=True, exist_ok=True)
    output = BUILD / "sector_trigger_io.json"
    cells = pathlib.Path(run([tool("yosys-config"), "--datdir"]).stdout.strip()) / "ecp5" / "cells_bb.v"
    script = (f"read_slang -v {cells} --empty-blackboxes {CASES / 'sector_trigger_io.sv'} --top sector_trigger_top; "
              f"synth_ecp5 -nowidelut -top sector_trigger_top -json {output}")
    result = run([tool("yosys"), "-q", "-p", script], BUILD / "sector_trigger_io.yosys.log")
    assert result.returncode == 0, result.stdout + result.stderr
    return output


def test_io_stub_passes_check(io_netlist):
    result = check(io_netlist, LPF, "--interface", INTERFACE)
    assert result.returncode == 0
    assert "PLL inputs traced in the netlist: mclk, osc25" in result.stdout


def test_io_stub_packs(io_netlist):
    result = run([tool("nextpnr-ecp5"), *DEVICE, "--lpf", LPF, "--json", io_netlist, "--pack-only"],
                 BUILD / "sector_trigger_io.pack.log")
    print(result.stderr[-2000:])
    assert result.returncode == 0
    assert "ERROR" not in result.stderr


def test_io_stub_pack_refuses_missing_pin(io_netlist):
    mutated = BUILD / "pack_missing_pin.lpf"
    text, count = re.subn(r'LOCATE COMP "led\[2\]" SITE "\w+";', "", LPF.read_text())
    assert count == 1
    mutated.write_text(text)
    result = run([tool("nextpnr-ecp5"), *DEVICE, "--lpf", mutated, "--json", io_netlist, "--pack-only"],
                 BUILD / "pack_missing_pin.log")
    assert result.returncode != 0
    assert "IO 'led[2]' is unconstrained" in result.stderr


# LVDS pio rules as nextpnr and ecppack apply them: lane ball, pair ball, refusing stage, its message.
# B and D pios have no IDDRX2F gearing, so a cable lane there already fails in routing.
LVDS_PROBES = {
    "input on a C pio": ("F4", "B1", None, ""),
    "input on a D pio": ("F5", "B1", "nextpnr", "No wire found for port SLIP"),
    "input on a B pio": ("E4", "B1", "nextpnr", "No wire found for port SLIP"),
    "output on a C pio": ("C4", "F4", "ecppack", "cannot set OUTPUT_LVDS"),
    "output on the top bank": ("F4", "B7", "ecppack", "cannot set OUTPUT_LVDS"),
}


@pytest.fixture(scope="module")
def probe_netlist():
    BUILD.mkdir(parents=True, exist_ok=True)
    output = BUILD / "lvds_probe.json"
    cells = pathlib.Path(run([tool("yosys-config"), "--datdir"]).stdout.strip()) / "ecp5" / "cells_bb.v"
    script = (f"read_slang -v {cells} --empty-blackboxes {CASES / 'lvds_probe.sv'} --top lvds_probe; "
              f"synth_ecp5 -nowidelut -top lvds_probe -json {output}")
    result = run([tool("yosys"), "-q", "-p", script], BUILD / "lvds_probe.yosys.log")
    assert result.returncode == 0, result.stdout + result.stderr
    return output


@pytest.mark.parametrize("name", sorted(LVDS_PROBES))
def test_lvds_pio_rule(probe_netlist, name):
    lane, pair, refused_by, message = LVDS_PROBES[name]
    stem = BUILD / ("probe_" + re.sub(r"\W+", "_", name))
    places = {"mclk": "C5", "lane": lane, "pair_out": pair, "word[0]": "H6", "word[1]": "H5", "word[2]": "K6",
              "word[3]": "K7"}
    lines = ['FREQUENCY PORT "mclk" 125 MHZ;']
    for port, ball in places.items():
        standard = "LVDS" if port in ("mclk", "lane", "pair_out") else "LVCMOS25"
        lines += [f'LOCATE COMP "{port}" SITE "{ball}";', f'IOBUF PORT "{port}" IO_TYPE={standard};']
    stem.with_suffix(".lpf").write_text("\n".join(lines) + "\n")

    # place and route, then pack the bitstream
    routed = run([tool("nextpnr-ecp5"), *DEVICE, "--json", probe_netlist, "--lpf", stem.with_suffix(".lpf"),
                  "--textcfg", stem.with_suffix(".config")], stem.with_suffix(".pnr.log"))
    if refused_by == "nextpnr":
        assert routed.returncode != 0 and message in routed.stderr
        return
    assert routed.returncode == 0, routed.stderr[-2000:]
    packed = run([tool("ecppack"), stem.with_suffix(".config"), stem.with_suffix(".bit")], stem.with_suffix(".pack.log"))
    if refused_by == "ecppack":
        assert packed.returncode != 0 and message in packed.stdout + packed.stderr
        return
    assert packed.returncode == 0, packed.stdout + packed.stderr
    config = stem.with_suffix(".config").read_text()
    assert "PIOC.BASE_TYPE INPUT_LVDS" in config
    assert "IOLOGICC.IDDRXN.MODE IDDRX2" in config


# Pin tables of the pinout page against the Trellis database and the bitstream

PINOUT = ROOT / "doc" / "pinout.rst"
SIDE_PREFIX = {"left": "PL", "right": "PR", "top": "PT", "bottom": "PB"}


def nextpnr_iodb():
    """iodb.json of the device in the Trellis database that the installed nextpnr-ecp5 uses."""
    prefix = pathlib.Path(tool("nextpnr-ecp5")).resolve().parent.parent
    path = prefix / "share" / "trellis" / "database" / "ECP5" / "LFE5U-85F" / "iodb.json"
    if not path.is_file():
        pytest.fail(f"no Trellis iodb.json at {path}")
    return path


def iodb_balls(path):
    """Ball -> (bank, pad, function) read straight from iodb.json."""
    import json
    data = json.loads(pathlib.Path(path).read_text())
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in data["pio_metadata"]}
    last_row = max(row for row, _, _ in metadata)
    last_col = max(col for _, col, _ in metadata)
    balls = {}
    for ball, place in data["packages"]["CABGA756"].items():
        row, col, letter = place["row"], place["col"], place["pio"]
        side = "left" if col == 0 else "right" if col == last_col else "top" if row == 0 else "bottom"
        index = row if side in ("left", "right") else col
        assert row in (0, last_row) or col in (0, last_col), ball
        meta = metadata[(row, col, letter)]
        balls[ball] = (meta["bank"], f"{SIDE_PREFIX[side]}{index}{letter}", meta.get("function", ""), (row, col, letter))
    return balls


def pin_tables(text):
    tables = {header[0]: rows for _, header, rows in read_tables(text)}
    pins = {row[0]: dict(zip(("ball", "bank", "vccio", "pad", "function", "use", "standard", "termination"), row))
            for row in tables["Ball"]}
    banks = {row[0]: row for row in tables["Bank"]}
    return pins, banks


def iodb_faults(text, lpf_text, balls):
    pins, banks = pin_tables(text)
    faults = []
    user_balls = {ball for ball, (bank, _, _, _) in balls.items() if bank != 8}
    for ball in sorted(user_balls ^ set(pins)):
        faults.append(f"ball {ball} is {'missing from' if ball in user_balls else 'not in the package but in'} "
                      "the pin list")
    for ball, pin in sorted(pins.items()):
        if ball not in balls:
            continue
        bank, pad, function, _ = balls[ball]
        if (pin["bank"], pin["pad"], pin["function"]) != (str(bank), pad, function):
            faults.append(f"ball {ball} is bank {bank} {pad} {function or '-'} in iodb.json, the pin list gives "
                          f"bank {pin['bank']} {pin['pad']} {pin['function'] or '-'}")
    for bank, row in banks.items():
        count = sum(1 for owner, _, _, _ in balls.values() if str(owner) == bank)
        if row[2] != str(count):
            faults.append(f"bank {bank} has {count} balls in iodb.json, the bank table gives {row[2]}")
    for name, ball in re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', lpf_text):
        if pins.get(ball, {}).get("use") != f"``{name}``":
            faults.append(f"{name} is on {ball} in the constraints, the pin list gives {pins.get(ball, {}).get('use')}")
    return faults


def test_pin_list_matches_iodb():
    path = nextpnr_iodb()
    from check_pins import IODB
    print(f"iodb.json of nextpnr-ecp5: {path}, of check_pins.py: {IODB}")
    assert path.resolve() == pathlib.Path(IODB).resolve(), "check_pins.py reads another Trellis database"
    faults = iodb_faults(PINOUT.read_text(), LPF.read_text(), iodb_balls(path))
    print("\n".join(faults))
    assert not faults


def bitstream_settings(config, balls):
    """(ball -> {setting: value}, bank -> VCCIO) from a Trellis text configuration."""
    by_place = {place: ball for ball, (_, _, _, place) in balls.items()}
    settings = {}
    vccio = {}
    tile = None
    for line in config.splitlines():
        if line.startswith(".tile "):
            tile = re.match(r"\.tile MIB_R(\d+)C(\d+):(\w+)", line)
            continue
        match = re.match(r"enum: (PIO[A-D]|BANK)\.(\w+) (\S+)", line)
        if not match or tile is None:
            continue
        row, col, kind = int(tile.group(1)), int(tile.group(2)), tile.group(3)
        if match.group(1) == "BANK":
            if match.group(2) == "VCCIO":
                vccio[int(re.fullmatch(r"BANKREF(\d)A?", kind).group(1))] = match.group(3)
            continue

        # The settings of a pio spread over tiles up to two rows below and one column right of
        # it, and pios of one letter lie far enough apart for the owner to be unique.
        letter = match.group(1)[-1]
        places = [(row - down, col - right, letter) for down in range(3) for right in range(2)]
        owners = [by_place[place] for place in places if place in by_place]
        if len(owners) != 1:
            raise ValueError(f"cannot map {line.strip()} in tile R{row}C{col} to one ball ({owners})")
        settings.setdefault(owners[0], {})[match.group(2)] = match.group(3)
    return settings, vccio


def bitstream_faults(text, config, balls):
    pins, banks = pin_tables(text)
    settings, vccio = bitstream_settings(config, balls)
    directions = {port: direction.upper() if direction != "inout" else "BIDIR"
                  for port, (direction, _, _) in check_pins_interface().items()}
    faults = []
    for ball, pin in sorted(pins.items()):
        if not pin["use"].startswith("``"):
            continue
        port = pin["use"].strip("`").split("[")[0]
        found = settings.get(ball, {})
        expected = {"BASE_TYPE": f"{directions[port]}_{pin['standard']}",
                    "PULLMODE": {"100 ohm differential": "NONE", "none": "NONE"}.get(pin["termination"], "DOWN")}
        if pin["termination"] == "100 ohm differential":
            expected["DIFFRESISTOR"] = "100"
        actual = {key: found.get(key, "DOWN" if key == "PULLMODE" else None) for key in expected}
        if "DIFFRESISTOR" in found and "DIFFRESISTOR" not in expected:
            actual["DIFFRESISTOR"] = found["DIFFRESISTOR"]
        if actual != expected:
            faults.append(f"{ball} ({pin['use']}) is {actual} in the bitstream, the pin list gives {expected}")
    for bank, row in banks.items():
        written = {"not set": None, "-": None}.get(row[4], row[4].replace(".", "V").replace(" V", ""))
        if vccio.get(int(bank)) != written:
            faults.append(f"bank {bank} VCCIO bits are {vccio.get(int(bank))} in the bitstream, the bank table gives "
                          f"{row[4]}")
    return faults


def check_pins_interface():
    from check_pins import read_interface
    return read_interface(INTERFACE)


@pytest.fixture(scope="module")
def io_config(io_netlist):
    """Text configuration of the routed I/O stub."""
    config = BUILD / "sector_trigger_io.config"
    result = run([tool("nextpnr-ecp5"), *DEVICE, "--lpf", LPF, "--json", io_netlist, "--threads", "1",
                  "--textcfg", config], BUILD / "sector_trigger_io.route.log")
    assert result.returncode == 0, result.stderr[-2000:]
    return config.read_text()


def test_pin_list_matches_bitstream(io_config):
    faults = bitstream_faults(PINOUT.read_text(), io_config, iodb_balls(nextpnr_iodb()))
    print("\n".join(faults))
    assert not faults


# Edits of the pinout page (pattern, replacement, expected fault), each of which a table check must refuse
PIN_TABLE_EDITS = {
    "wrong bank": ("iodb", r"^B3   0 ", "B3   1 ", r"ball B3 is bank 0 PT4A"),
    "wrong pad": ("iodb", r"PR44A  PCLKT2_1", "PR44B  PCLKT2_1", r"ball N27 is bank 2 PR44A"),
    "bank ball count": ("iodb", r"^(4    bottom )24", r"\g<1>23", r"bank 4 has 24 balls in iodb.json"),
    "wrong termination": ("bitstream", r"(``osc25``                 LVCMOS25 )pull-down \(default\)", r"\g<1>none     ",
                          r"AD32 \(``osc25``\)"),
    "missing resistor": ("bitstream", r"(``macc``                  LVDS     )100 ohm differential", r"\g<1>none",
                         r"C4 \(``macc``\)"),
    "VCCIO bits": ("bitstream", r"^(0    top    56    2.5 V )not set", r"\g<1>2.5 V  ", r"bank 0 VCCIO bits are None"),
}


@pytest.mark.parametrize("name", sorted(PIN_TABLE_EDITS))
def test_pin_table_edit_fails(name, io_config):
    check, pattern, replacement, expected = PIN_TABLE_EDITS[name]
    text, count = re.subn(pattern, replacement, PINOUT.read_text(), count=1, flags=re.M)
    assert count == 1, f"edit '{pattern}' does not match the pinout page"
    balls = iodb_balls(nextpnr_iodb())
    if check == "iodb":
        faults = iodb_faults(text, LPF.read_text(), balls)
    else:
        faults = bitstream_faults(text, io_config, balls)
    print("\n".join(faults))
    assert any(re.search(expected, fault) for fault in faults), f"expected fault '{expected}'"
