# Carry chain clean-up on packed netlists

import json
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGN = ROOT / "tests" / "cases" / "flow" / "carry_chains.sv"
SCRIPT = ROOT / "syn" / "carry_chains.py"
BUILD = ROOT / "build" / "flow" / "carry_chains"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
TIMEOUT = 120

sys.path.insert(0, str(ROOT / "scripts"))
import prove_carry_chains  # noqa: E402

MUTANTS = prove_carry_chains.MUTANTS
PROVE = ROOT / "scripts" / "prove_carry_chains.py"

# Operand widths of the twelve units, in the order of their operands and results
WIDTHS = [5, 6, 7, 8, 9, 10, 11, 12, 5, 7, 9, 11]
OPERAND_BASES = np.cumsum([0] + [6 * width for width in WIDTHS])[:-1]
OPERAND_BITS = 6 * sum(WIDTHS)
VECTORS = 4096


def run(command, timeout=TIMEOUT):
    print("$ " + " ".join(map(str, command)), flush=True)
    if shutil.which(str(command[0])) is None:
        pytest.fail(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command[0]} did not finish in {timeout} s")
    if result.returncode != 0:
        pytest.fail(f"{command[0]} failed with code {result.returncode}\n"
                    + result.stdout[-3000:] + result.stderr[-3000:])
    return result


# Netlist evaluation

def bits_of(text):
    return np.array([int(ch) for ch in reversed(text.strip())], dtype=np.uint8)


def lut(init, a, b, c, d):
    return init[a + 2 * b + 4 * c + 8 * d]


def carry_half(init, inject, a, b, c, d, carry_in):
    # One half of a CCU2C as in the Yosys cell model: the LUT4 propagates, its low four bits
    # generate, and INJECT1 "YES" cuts the carry input off the sum.
    propagate = lut(init, a, b, c, d)
    generate = init[a + 2 * b] if inject == "NO" else 0 * a
    total = propagate ^ carry_in if inject == "NO" else propagate
    carry_out = ((propagate ^ 1) & generate) | (propagate & carry_in)
    return total, carry_out


class Netlist:
    def __init__(self, path):
        data = json.loads(path.read_text())
        self.module = next(module for module in data["modules"].values()
                           if int(module.get("attributes", {}).get("top", "0"), 2))
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = name
        self.order = self.sort()

    def count(self, kind):
        return sum(1 for cell in self.cells.values() if cell["type"] == kind)

    def sort(self):
        # Order the combinational cells so that every driver comes before its loads
        waiting = {}
        loads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF":
                continue
            sources = set()
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for bit in bits:
                    driver = self.drivers.get(bit) if isinstance(bit, int) else None
                    if driver is not None and self.cells[driver]["type"] != "TRELLIS_FF":
                        sources.add(driver)
            waiting[name] = len(sources)
            for source in sources:
                loads.setdefault(source, []).append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load in loads.get(name, []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        assert len(order) == len(waiting), "combinational loop in the netlist"
        return order

    def evaluate(self, inputs, floating):
        # Evaluate one clock edge with the inputs held, from an unknown state.
        # Undriven nets, x bits, free carry inputs and the initial state all take the value
        # floating, so two calls with 0 and 1 show whether any output depends on them.
        length = len(next(iter(inputs.values())))
        constant = {"0": np.zeros(length, np.uint8), "1": np.ones(length, np.uint8)}
        unknown = np.full(length, floating, np.uint8)
        values = {}
        for port, signal in inputs.items():
            for bit, column in zip(self.ports[port]["bits"], signal.T if signal.ndim > 1 else [signal]):
                values[bit] = column

        def get(cell, port, idle=None):
            bits = cell["connections"].get(port, [])
            if not bits:
                return unknown if idle is None else constant[idle]
            bit = bits[0]
            if isinstance(bit, str):
                return constant.get(bit, unknown)
            return values.get(bit, unknown)

        def put(cell, port, value):
            for bit in cell["connections"].get(port, []):
                values[bit] = value

        flops = [cell for cell in self.cells.values() if cell["type"] == "TRELLIS_FF"]
        for cell in flops:
            for port in ("CE", "LSR"):
                assert cell["connections"].get(port, ["0"]) in ([], ["0"]), f"flip-flop with {port} is not modelled"
            put(cell, "Q", unknown)

        for edge in range(2):
            for name in self.order:
                self.step(self.cells[name], get, put)
            if edge == 0:
                captured = [get(cell, "DI") for cell in flops]
                for cell, value in zip(flops, captured):
                    put(cell, "Q", value)

        outputs = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                outputs[port] = np.stack([values.get(bit, unknown) if isinstance(bit, int)
                                          else constant.get(bit, unknown) for bit in info["bits"]], axis=1)
        return outputs

    @staticmethod
    def step(cell, get, put):
        kind = cell["type"]
        parameters = cell["parameters"]
        if kind == "LUT4":
            init = bits_of(parameters["INIT"])
            put(cell, "Z", lut(init, *(get(cell, port) for port in "ABCD")))
        elif kind == "CCU2C":
            inputs = {port: get(cell, port) for port in
                      ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")}
            low, middle = carry_half(bits_of(parameters["INIT0"]), parameters["INJECT1_0"].strip(),
                                     inputs["A0"], inputs["B0"], inputs["C0"], inputs["D0"], inputs["CIN"])
            high, carry = carry_half(bits_of(parameters["INIT1"]), parameters["INJECT1_1"].strip(),
                                     inputs["A1"], inputs["B1"], inputs["C1"], inputs["D1"], middle)
            put(cell, "S0", low)
            put(cell, "S1", high)
            put(cell, "COUT", carry)
        elif kind == "TRELLIS_COMB":
            # nextpnr folds constant LUT inputs into INITVAL and leaves those pins unconnected,
            # which the fabric holds high.
            for port in ("M", "F1", "FXA", "FXB", "DI0", "DI1", "WD", "WRE", "WCK", "OFX"):
                assert not cell["connections"].get(port), f"TRELLIS_COMB port {port} is not modelled"
            mode = parameters.get("MODE", "LOGIC").strip()
            init = bits_of(parameters["INITVAL"])
            a, b, c, d = (get(cell, port, idle="1") for port in "ABCD")
            if mode == "LOGIC":
                put(cell, "F", lut(init, a, b, c, d))
            elif mode == "CCU2":
                # Each CCU2C becomes two halves, COMB0 and COMB1, each with its own INIT as
                # INITVAL and INJECT1 as CCU2_INJECT1, chained from FCO to FCI.
                total, carry = carry_half(init, parameters["CCU2_INJECT1"].strip(), a, b, c, d, get(cell, "FCI"))
                put(cell, "F", total)
                put(cell, "FCO", carry)
            else:
                raise AssertionError(f"TRELLIS_COMB mode {mode} is not modelled")
        else:
            raise AssertionError(f"cell type {kind} is not modelled")


# Stimulus and expected results

def field(operands, offset, width):
    weights = 1 << np.arange(width, dtype=np.int64)
    return operands[:, offset:offset + width].astype(np.int64) @ weights


def to_bits(values, width):
    return ((values[:, None] >> np.arange(width)) & 1).astype(np.uint8)


def make_inputs(generator):
    operands = generator.integers(0, 2, size=(VECTORS, OPERAND_BITS), dtype=np.uint8)
    x = generator.integers(0, 2, size=(VECTORS, 8), dtype=np.uint8)
    y = generator.integers(0, 2, size=(VECTORS, 8), dtype=np.uint8)

    # Make equal operands common, so that compares and borrows meet their edge
    equal = np.arange(VECTORS) % 4 == 1
    for base, width in zip(OPERAND_BASES, WIDTHS):
        a, c, d, e, f = (slice(base + j * width, base + (j + 1) * width) for j in (0, 2, 3, 4, 5))
        operands[equal, d] = operands[equal, a]
        operands[equal, f] = operands[equal, e]
        operands[equal, e] = operands[equal, c]
    x[np.arange(VECTORS) % 8 == 3] = y[np.arange(VECTORS) % 8 == 3]

    # Start with all zeros, all ones and ones with zero operands, for full carry runs
    operands[0:3] = [[0], [1], [0]]
    x[0:3], y[0:3] = [[0], [1], [1]], [[0], [1], [0]]
    return {"operands": operands, "x": x, "y": y, "clk": np.zeros(VECTORS, np.uint8)}


def expected_outputs(inputs):
    operands = inputs["operands"]
    slots = []
    for base, width in zip(OPERAND_BASES, WIDTHS):
        mask = (1 << width) - 1
        a, b, c, d, e, f = (field(operands, base + j * width, width) for j in range(6))
        slots += [to_bits((a + b) & mask, width), to_bits((c - d) & mask, width), to_bits((f + 3) & mask, width),
                  to_bits(b + e, width + 1), to_bits((c - e) & (2 * mask + 1), width + 1),
                  to_bits((a >= d).astype(np.int64), 1), to_bits((e < f).astype(np.int64), 1)]
    x = field(inputs["x"], 0, 8)
    y = field(inputs["y"], 0, 8)
    return {"results": np.concatenate(slots, axis=1), "direct": to_bits(x + y, 9),
            "direct_difference": to_bits((x - y) & 127, 7), "above": to_bits((x >= y).astype(np.int64), 1)}


def mismatches(netlist, inputs, expected):
    # Count output bits that differ from the expected value or depend on a floating net
    counts = {}
    low = netlist.evaluate(inputs, 0)
    high = netlist.evaluate(inputs, 1)
    for port, want in expected.items():
        counts[port] = int(np.count_nonzero((low[port] != want) | (high[port] != want)))
    return counts


# Flow steps

def synthesize():
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "carry_chains.json"
    script = (f"read_slang {DESIGN} --top carry_chains\n"
              "synth_ecp5 -nowidelut -top carry_chains\n"
              f"write_json {netlist}\n")
    (BUILD / "synth.ys").write_text(script)
    run(["yosys", "-q", "-l", str(BUILD / "synth.log"), str(BUILD / "synth.ys")])
    return netlist


def pack(netlist, name, script=None):
    packed = BUILD / f"packed_{name}.json"
    command = ["nextpnr-ecp5", *DEVICE, "--out-of-context", "--json", str(netlist), "--pack-only",
               "--write", str(packed), "--log", str(BUILD / f"pack_{name}.log")]
    if script is not None:
        command += ["--pre-pack", str(script)]
    packed.unlink(missing_ok=True)
    result = run(command)
    assert packed.exists(), f"nextpnr wrote no {packed.name}"
    counts = {}
    for label, pattern in (("disconnected", r"carry_chains: (\d+) unloaded carry outputs disconnected"),
                           ("chains", r"carry_chains: (\d+) chains\n"),
                           ("joined", r"carry_chains: (\d+) chains joined")):
        found = re.search(pattern, result.stdout)
        if found:
            counts[label] = int(found.group(1))
    return Netlist(packed), counts


def joins(netlist):
    # Find each joined chain by the net that the script created, and the group of its tail
    groups = []
    for name, info in netlist.module["netnames"].items():
        if not re.fullmatch(r"\$carry_join\d+", name):
            continue
        bit = info["bits"][0]
        ends = [(cell_name, port) for cell_name, cell in netlist.cells.items()
                for port, bits in cell["connections"].items() if bit in bits]
        tail = [cell_name for cell_name, port in ends if port == "FCO"]
        heads = [cell_name for cell_name, port in ends if port == "FCI"]
        assert len(tail) == 1 and len(heads) == 1 and len(ends) == 2, f"{name} joins {ends}"
        assert tail[0].endswith("$CCU2_COMB1") and heads[0].endswith("$CCU2_COMB0"), f"{name} joins {ends}"
        assert netlist.cells[tail[0]]["parameters"]["INITVAL"] == "0" * 16, f"{tail[0]} is not zeroed"
        groups.append(tail[0].rsplit(".", 1)[0] if "." in tail[0] else "")
    return groups


@pytest.fixture(scope="module")
def flow():
    print(f"carry chains: synthesizing {DESIGN.name}", flush=True)
    netlist = synthesize()
    plain, _ = pack(netlist, "plain")
    inputs = make_inputs(np.random.default_rng(20))
    expected = expected_outputs(inputs)
    bits = sum(want.shape[1] for want in expected.values())
    print(f"carry chains: {VECTORS} vectors, {bits} output bits each", flush=True)
    return {"netlist": netlist, "plain": plain, "inputs": inputs, "expected": expected}


def report(label, counts):
    total = sum(counts.values())
    print(f"carry chains: {label}: {total} mismatching output bits {counts}", flush=True)
    return total


def test_synthesized_netlist_matches_arithmetic(flow):
    netlist = Netlist(flow["netlist"])
    assert netlist.count("CCU2C") > 300
    assert report("synthesized netlist", mismatches(netlist, flow["inputs"], flow["expected"])) == 0


def test_pack_without_script_matches_arithmetic(flow):
    assert report("packed without script", mismatches(flow["plain"], flow["inputs"], flow["expected"])) == 0


def test_pack_with_script_matches_arithmetic(flow):
    packed, counts = pack(flow["netlist"], "script", SCRIPT)
    print(f"carry chains: script printed {counts}", flush=True)
    assert counts.get("disconnected", 0) > 0 and counts.get("joined", 0) > 0

    # Check that every join reached the packed netlist, in more than one group
    groups = joins(packed)
    print(f"carry chains: {len(groups)} joins in {len(set(groups))} groups", flush=True)
    assert len(groups) == counts["joined"] and len(set(groups)) > 1

    # Check that the script saved logic cells
    before, after = flow["plain"].count("TRELLIS_COMB"), packed.count("TRELLIS_COMB")
    print(f"carry chains: TRELLIS_COMB {before} without the script, {after} with it", flush=True)
    assert after < before

    assert report("packed with script", mismatches(packed, flow["inputs"], flow["expected"])) == 0


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_mutated_script_is_caught(flow, name):
    packed, counts = pack(flow["netlist"], name, prove_carry_chains.mutate(name, BUILD))
    print(f"carry chains: mutant {name} printed {counts}", flush=True)
    assert report(f"mutant {name}", mismatches(packed, flow["inputs"], flow["expected"])) > 0


# Equivalence proof of the script on the test design

def prove(flow, *options):
    return run([sys.executable, str(PROVE), "--netlist", str(flow["netlist"]), "--lpf", "",
                "--out", str(BUILD / "proof"), *options], timeout=300)


def test_proof_passes_with_script(flow):
    result = prove(flow)
    print(result.stdout, flush=True)
    assert "prove_carry_chains: PASS: the clean-up leaves the function unchanged" in result.stdout


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_proof_catches_mutant(flow, name):
    result = prove(flow, "--mutant", name, "--expect-fail")
    print(result.stdout, flush=True)
    assert f"prove_carry_chains: PASS: the planted fault {name} was caught" in result.stdout


def proof_dumps():
    folder = BUILD / "proof" / "script"
    if not (folder / "after.json").is_file():
        pytest.fail("the proof of the script wrote no dumps")
    return prove_carry_chains.read_dump(folder / "before.json"), prove_carry_chains.read_dump(folder / "after.json")


def test_proof_refuses_changed_flip_flop(flow):
    (before, before_names), (after, after_names) = proof_dumps()
    flop = next(cell for cell in after.values() if cell["type"] == "TRELLIS_FF")
    flop["parameters"]["REGSET"] = "SET"
    with pytest.raises(prove_carry_chains.ProofError, match="changed the parameters"):
        prove_carry_chains.compare(before, before_names, after, after_names)


def test_proof_refuses_dumps_without_joins(flow):
    (before, before_names), _ = proof_dumps()
    counts = {"joined": 32, "disconnected": 61}
    with pytest.raises(prove_carry_chains.ProofError, match="join nets"):
        prove_carry_chains.check_dumps(counts, before_names, before_names, [])


def test_proof_refuses_loop(flow):
    _, (after, after_names) = proof_dumps()
    name, lut = next((name, cell) for name, cell in after.items() if cell["type"] == "LUT4")
    lut["connections"]["A"] = lut["connections"]["Z"]
    module, drivers = prove_carry_chains.cut(after, after_names)
    with pytest.raises(prove_carry_chains.ProofError, match="combinational loops"):
        prove_carry_chains.check_loops(module, drivers)


def test_proof_without_verdict_fails(flow):
    folder = BUILD / "proof" / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cut.json").write_text("{}")
    with pytest.raises(prove_carry_chains.ProofError, match="did not decide"):
        prove_carry_chains.prove(folder, 60)
