#!/usr/bin/env python3
# Equivalence proof of the carry chain clean-up

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "syn" / "carry_chains.py"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

# Cells that stay in the proof as logic, every other cell is cut
LOGIC = {"LUT4", "CCU2C"}
CONSTANTS = {"GND": "0", "VCC": "1"}

# Faults planted in copies of the script, each a text replacement that must match once
MUTANTS = {
    "join_without_zeroing": ('    tail.setParam("INIT1", "0000000000000000")\n', ""),
    "drop_loaded_cout": ('if net is not None and len(net.users) == 0:',
                         ('if net is not None and all(net.users[i].port != "CIN"'
                          ' for i in range(len(net.users))):')),
    "join_after_constant_one": ('net.driver.cell.type == "GND"',
                                'net.driver.cell.type in ("GND", "VCC")'),
}


class ProofError(Exception):
    pass


def log(message):
    print(f"prove_carry_chains: {message}", flush=True)


def mutate(name, folder):
    old, new = MUTANTS[name]
    text = SCRIPT.read_text()
    if text.count(old) != 1:
        raise ProofError(f"mutant {name} no longer matches {SCRIPT.name}")
    copy = folder / f"carry_chains_{name}.py"
    copy.write_text(text.replace(old, new))
    return copy


# Pack with the script and dump the netlist before and after it

def pack(netlist, lpf, script, folder, timeout):
    for stage in ("before", "after"):
        (folder / f"{stage}.json").unlink(missing_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(netlist)]
    command += ["--lpf", str(lpf)] if lpf else ["--out-of-context"]
    command += ["--pre-pack", str(script), "--pack-only", "--log", str(folder / "pack.log")]
    log("$ " + " ".join(command))
    if shutil.which(command[0]) is None:
        raise ProofError(f"{command[0]} is not installed")
    environment = dict(os.environ, CARRY_CHAINS_DUMP=str(folder))
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise ProofError(f"nextpnr-ecp5 did not finish in {timeout} s")
    (folder / "pack.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ProofError(f"nextpnr-ecp5 failed with code {result.returncode}, see {folder / 'pack.out'}")
    counts = {}
    for label, pattern in (("disconnected", r"carry_chains: (\d+) unloaded carry outputs disconnected"),
                           ("chains", r"carry_chains: (\d+) chains\n"),
                           ("joined", r"carry_chains: (\d+) chains joined")):
        found = re.search(pattern, result.stdout)
        if found is None:
            raise ProofError(f"the script printed no '{label}' count, see {folder / 'pack.out'}")
        counts[label] = int(found.group(1))
    for stage in ("before", "after"):
        if not (folder / f"{stage}.json").is_file():
            raise ProofError(f"the script wrote no {stage}.json")
    log(f"packed in {time.time() - start:.0f} s: {counts['disconnected']} carry outputs disconnected, "
        f"{counts['chains']} chains, {counts['joined']} joined")
    return counts


# Cut the netlist at every cell that is not logic

def read_dump(path):
    module = json.loads(path.read_text())["modules"]["netlist"]
    names = {bits["bits"][0]: name for name, bits in module["netnames"].items()}
    return module["cells"], names


def cut(cells, names):
    drivers = {}
    users = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "output":
                if bits[0] in drivers:
                    raise ProofError(f"net {names[bits[0]]} has two drivers")
                drivers[bits[0]] = (name, port)
            else:
                users.setdefault(bits[0], []).append((name, port))

    # Name each net by its driver, a cut output becomes an input of the proof
    ports = {}
    value = {}
    for bit, (name, port) in drivers.items():
        kind = cells[name]["type"]
        if kind in CONSTANTS:
            value[bit] = CONSTANTS[kind]
        elif kind not in LOGIC:
            ports[f"{name}:{port}"] = {"direction": "input", "bits": [bit]}
    for bit in users:
        if bit not in drivers:
            ports[f"undriven:{names[bit]}"] = {"direction": "input", "bits": [bit]}

    # Compare every input of a cut cell
    logic = {}
    for name, cell in cells.items():
        if cell["type"] in CONSTANTS:
            continue
        if cell["type"] in LOGIC:
            logic[name] = {"type": cell["type"], "parameters": cell["parameters"],
                           "port_directions": cell["port_directions"],
                           "connections": {port: [value.get(bits[0], bits[0])]
                                           for port, bits in cell["connections"].items()}}
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                output = bits[0] if bits[0] not in value else value[bits[0]]
                ports[f"{name}:{port}"] = {"direction": "output", "bits": [output]}
    netnames = {names[bit]: {"hide_name": 0, "bits": [bit]}
                for bit in set(drivers) | set(users) if bit not in value}
    return {"ports": ports, "cells": logic, "netnames": netnames}, drivers


def check_loops(module, drivers):
    # Order the logic so that every driver comes before its loads
    cells = module["cells"]
    waiting = {}
    loads = {}
    for name, cell in cells.items():
        sources = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and isinstance(bits[0], int):
                driver = drivers.get(bits[0], (None,))[0]
                if driver in cells:
                    sources.add(driver)
        waiting[name] = len(sources)
        for source in sources:
            loads.setdefault(source, []).append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        for load in loads.get(name, []):
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if done != len(cells):
        stuck = sorted(name for name, count in waiting.items() if count > 0)
        raise ProofError(f"{len(stuck)} logic cells lie on combinational loops, for example {stuck[:3]}")


def by_name(cell, names):
    connections = {port: names[bits[0]] for port, bits in cell["connections"].items()}
    return {**cell, "connections": connections}


def compare(before, before_names, after, after_names):
    # List what the script changed, and refuse a change to a cut cell
    changed = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        old = old and by_name(old, before_names)
        new = new and by_name(new, after_names)
        if old is None or new is None:
            raise ProofError(f"cell {name} exists only {'after' if old is None else 'before'} the script")
        if old["type"] != new["type"]:
            raise ProofError(f"cell {name} changed its type")
        if old["type"] not in LOGIC and old["parameters"] != new["parameters"]:
            raise ProofError(f"the script changed the parameters of the {old['type']} {name}")
        if old != new:
            changed.append(name)
    return changed


# Prove the two cut netlists equal with Yosys

YOSYS_SCRIPT = """\
read_verilog -DNO_INCLUDES {library}
read_json {netlists}
miter -equiv -make_assert -make_outcmp gold gate miter
hierarchy -top miter
flatten -noscopeinfo
tee -q -o {folder}/stat.txt stat
opt -fast
tee -q -a {folder}/stat.txt stat
sat -verify -prove-asserts -show-outputs -timeout {timeout}
"""


def prove(folder, timeout):
    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            raise ProofError(f"{tool} is not installed")
    for stale in ("proof.log", "stat.txt"):
        (folder / stale).unlink(missing_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    library = pathlib.Path(datdir) / "ecp5" / "cells_sim.v"
    if not datdir or not library.is_file():
        raise ProofError(f"{library} is missing")
    script = folder / "proof.ys"
    script.write_text(YOSYS_SCRIPT.format(library=library, netlists=folder / "cut.json", folder=folder,
                                          timeout=timeout))
    command = ["yosys", "-q", "-l", str(folder / "proof.log"), "-s", str(script)]
    log("$ " + " ".join(command))
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout + 600)
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys did not finish in {timeout + 600} s")
    text = (folder / "proof.log").read_text() if (folder / "proof.log").is_file() else ""
    solved = "SAT proof finished - no model found: SUCCESS!" in text
    failed = "SAT proof finished - model found: FAIL!" in text
    log(f"yosys finished in {time.time() - start:.0f} s with code {result.returncode}")
    if result.returncode == 0 and solved and not failed:
        return True
    if failed:
        return False
    raise ProofError(f"the proof did not decide (code {result.returncode}), see {folder / 'proof.log'}\n"
                     + result.stderr[-2000:])


def remaining(folder):
    # Miter cells before and after merging the logic that both sides share
    text = (folder / "stat.txt").read_text()
    return [int(count) for count in re.findall(r"^\s+(\d+) cells$", text, flags=re.M)]


def differences(folder):
    # Outputs whose compare is low in the counterexample
    text = (folder / "proof.log").read_text()
    return re.findall(r"^\s+\\cmp_(\S+)\s+0\s+0\s+0$", text, flags=re.M)


def check_dumps(counts, before_names, after_names, changed):
    # Refuse dumps that do not show the joins the script reported
    pattern = re.compile(r"\$carry_join\d+")
    joins_before = sum(1 for name in before_names.values() if pattern.fullmatch(name))
    joins_after = sum(1 for name in after_names.values() if pattern.fullmatch(name))
    if joins_before != 0 or joins_after != counts["joined"]:
        raise ProofError(f"the dumps hold {joins_before} and {joins_after} join nets, "
                         f"the script reported {counts['joined']} joins")
    if counts["joined"] + counts["disconnected"] > 0 and not changed:
        raise ProofError("the script reported changes that the dumps do not show")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=ROOT / "build" / "syn" / "sector_trigger_top.json",
                        type=pathlib.Path)
    parser.add_argument("--lpf", default=ROOT / "constraints" / "sector_trigger.lpf",
                        help="constraints, or an empty string to pack out of context")
    parser.add_argument("--out", default=ROOT / "build" / "carry_proof", type=pathlib.Path)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="prove a copy of the script with a fault")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the proof fails")
    parser.add_argument("--timeout", default=1800, type=int, help="seconds for each tool")
    args = parser.parse_args()

    folder = args.out / (args.mutant or "script")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        # Pack with the script and read both dumps
        if not args.netlist.is_file():
            raise ProofError(f"{args.netlist} is missing, run make synth")
        script = mutate(args.mutant, folder) if args.mutant else SCRIPT
        log(f"proving {script} on {args.netlist}")
        counts = pack(args.netlist, args.lpf, script, folder, args.timeout)
        before, before_names = read_dump(folder / "before.json")
        after, after_names = read_dump(folder / "after.json")
        changed = compare(before, before_names, after, after_names)
        check_dumps(counts, before_names, after_names, changed)
        log(f"{len(before)} cells, {len(changed)} logic cells changed by the script")

        # Cut both netlists at the same cells
        gold, gold_drivers = cut(before, before_names)
        gate, gate_drivers = cut(after, after_names)
        check_loops(gold, gold_drivers)
        check_loops(gate, gate_drivers)
        inputs = sum(1 for port in gold["ports"].values() if port["direction"] == "input")
        log(f"cut at {inputs} inputs and {len(gold['ports']) - inputs} compared outputs, "
            f"{len(gold['cells'])} logic cells")
        one_side = sorted(set(gold["ports"]) ^ set(gate["ports"]))

        # Prove every compared output equal
        if one_side:
            log(f"FAIL: {len(one_side)} cut ports exist on one side only, for example {one_side[:3]}")
            proved = False
        else:
            (folder / "cut.json").write_text(json.dumps({"creator": "scripts/prove_carry_chains.py",
                                                         "modules": {"gold": gold, "gate": gate}}))
            proved = prove(folder, args.timeout)
            sizes = remaining(folder)
            if len(sizes) != 2:
                raise ProofError(f"{folder / 'stat.txt'} holds {len(sizes)} cell counts, expected 2")
            log(f"miter of {sizes[0]} cells, {sizes[1]} left after merging the shared logic")
            if not proved:
                differing = differences(folder)
                log(f"FAIL: {len(differing)} compared outputs differ in the counterexample, "
                    f"for example {differing[:4]}, see {folder / 'proof.log'}")
    except ProofError as error:
        log(f"FAIL: {error}")
        return 1

    if args.expect_fail:
        if proved:
            log(f"FAIL: the planted fault {args.mutant} was not caught")
            return 1
        log(f"PASS: the planted fault {args.mutant} was caught")
        return 0
    if not proved:
        return 1
    log(f"PASS: the clean-up leaves the function unchanged, {counts['joined']} joins and "
        f"{counts['disconnected']} disconnected carry outputs proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
