# Reset load check on small designs

import json
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "reset_loads.sv"
SCRIPT = ROOT / "scripts" / "check_reset_loads.py"
TCL = ROOT / "syn" / "reset_loads.tcl"
BUILD = ROOT / "build" / "flow" / "reset_loads"
TIMEOUT = 120


def run(command, env=None, timeout=TIMEOUT):
    print("$ " + " ".join(map(str, command)), flush=True)
    if shutil.which(str(command[0])) is None:
        pytest.fail(f"{command[0]} is not installed")
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env,
                              cwd=ROOT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command[0]} did not finish in {timeout} s")


def netlist(top):
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = BUILD / f"{top}.f"
    sources.write_text(f"{ROOT / 'rtl' / 'cdc.sv'}\n{CASES}\n")
    out = BUILD / f"{top}.json"
    env = dict(__import__("os").environ, RESET_LOADS_TOP=top, RESET_LOADS_SOURCES=str(sources),
               RESET_LOADS_OUT=str(out))
    result = run(["yosys", "-q", "-c", str(TCL)], env=env)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def check(path, top, *options):
    result = run(["python3", str(SCRIPT), str(path), "--top", top, *options])
    print(result.stdout + result.stderr)
    return result


@pytest.mark.parametrize("top, expected", [
    ("kept_behind_async", "kept loads behind register last"),
    ("kept_behind_reset_net", "held loads behind reset rst"),
    ("pipeline_behind_async", "out loads behind register first"),
    ("ram_behind_async", "write port 0 loads behind register address, register write"),
])
def test_load_behind_reset_fails(top, expected):
    result = check(netlist(top), top)
    assert result.returncode == 1
    assert expected in result.stdout
    assert "reset loads: FAIL" in result.stdout


def test_sampled_reset_passes_with_its_waiver(tmp_path):
    path = netlist("kept_behind_sync")
    result = check(path, "kept_behind_sync")
    assert result.returncode == 1
    assert "sync_reset.sample" in result.stdout
    waivers = tmp_path / "waivers.txt"
    waivers.write_text("sync_reset\\.sample(\\[\\d+\\])? | reset synchronizer\n")
    result = check(path, "kept_behind_sync", "--waivers", str(waivers))
    assert result.returncode == 0
    assert "reset loads: pass" in result.stdout


def test_crossing_is_not_a_load():
    result = check(netlist("crossing_behind_async"), "crossing_behind_async")
    assert result.returncode == 0
    assert "reset loads: pass" in result.stdout


def test_unused_waiver_fails(tmp_path):
    waivers = tmp_path / "waivers.txt"
    waivers.write_text("no_such_register | stale\n")
    result = check(netlist("crossing_behind_async"), "crossing_behind_async", "--waivers", str(waivers))
    assert result.returncode == 1
    assert "matches no load" in result.stdout


@pytest.mark.parametrize("text", ["pattern without reason\n", "( | broken pattern\n"])
def test_bad_waiver_file_fails(tmp_path, text):
    waivers = tmp_path / "waivers.txt"
    waivers.write_text(text)
    result = check(netlist("crossing_behind_async"), "crossing_behind_async", "--waivers", str(waivers))
    assert result.returncode == 1
    assert "reset loads: FAIL" in result.stdout


def test_missing_or_unreadable_netlist_fails(tmp_path):
    result = check(tmp_path / "missing.json", "top")
    assert result.returncode == 1
    broken = tmp_path / "broken.json"
    broken.write_text("{")
    result = check(broken, "top")
    assert result.returncode == 1
    empty = tmp_path / "empty.json"
    empty.write_text(json.dumps({"modules": {"top": {"cells": {}, "netnames": {}}}}))
    result = check(empty, "top")
    assert result.returncode == 1
    assert "no cells" in result.stdout
