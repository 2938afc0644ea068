#!/usr/bin/env python3
"""Synthesize and pack each unit out of context and compare it with the unit table."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "resources"

# unit table rows of the requirements: LUTs and RAMs
ROWS = {
    "receivers": ("Backplane and cable receivers", 8_800, 0),
    "trigger": ("Channel delay and clip, patch slices", 21_400, 20),
    "readout_core": ("Trigger formation, ring, event builder", 4_500, 79),
    "queue": ("HyperRAM controller and queue", 2_500, 8),
    "mac": ("RGMII MAC, frames, register bridge", 3_500, 6),
    "loop": ("Per-patch scalers and threshold loop", 5_500, 2),
    "control": ("Clocks, resets, timestamps, registers", 1_500, 0),
}

# modules synthesized for each row
UNITS = {
    "receivers": ["link_receivers"],
    "trigger": ["trigger_path"],
    "readout_core": ["event_builder", "frame_fifo"],
    "queue": ["hyperram_queue"],
    "mac": ["eth_register_bridge", "event_source"],
    "loop": ["threshold_loop"],
    "control": ["clock_reset", "timebase", "core_registers", "register_file"],
}

UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def unit_figures(module):
    out = OUT / module
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{module}.json"
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"
    stat = out / "stat.txt"
    script = (f"read_slang -v {cells} --empty-blackboxes -f rtl/sources.f --top {module}; "
              f"synth_ecp5 -nowidelut -top {module} -json {netlist}; tee -q -o {stat} stat")
    print(f"unit_resources: {module}: synthesis", flush=True)
    run(["yosys", "-q", "-p", script], out / "synth.log")
    used = {}
    for line in stat.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            used[fields[1]] = int(fields[0])
    for name in ("LUT4", "TRELLIS_FF"):
        if name not in used:
            raise RuntimeError(f"{module}: {name} missing from {stat}")
    used["LUT"] = used["LUT4"] + 2 * used.get("CCU2C", 0)

    # Pack where the unit has no I/O cell, which out-of-context packing cannot place
    print(f"unit_resources: {module}: pack", flush=True)
    try:
        run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
             "--pre-pack", "syn/carry_chains.py", "--pack-only", "--json", str(netlist), "--log", str(out / "pack.log")], out / "pack.out")
    except RuntimeError:
        if "must be connected" not in (out / "pack.out").read_text():
            raise
        print(f"unit_resources: {module}: has I/O cells, synthesis figures only", flush=True)
        return used
    lines = (out / "pack.log").read_text().splitlines()
    if "Info: Device utilisation:" not in lines:
        raise RuntimeError(f"{module}: no utilisation section in {out / 'pack.log'}")
    for line in lines[lines.index("Info: Device utilisation:") + 1:]:
        match = UTILISATION.match(line.replace("\t", " "))
        if not match:
            break
        if match[1] in ("TRELLIS_COMB", "TRELLIS_FF"):
            used["packed_" + match[1]] = int(match[2])
    if "packed_TRELLIS_COMB" not in used:
        raise RuntimeError(f"{module}: TRELLIS_COMB missing from {out / 'pack.log'}")
    print(f"unit_resources: {module}: {used['LUT']} LUTs, {used['packed_TRELLIS_COMB']} logic "
          f"cells, {used['TRELLIS_FF']} flip-flops, {used.get('DP16KD', 0)} EBR", flush=True)
    return used


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("rows", nargs="*", help="rows to run (default: all)")
    args = parser.parse_args(argv)
    rows = args.rows or list(ROWS)
    for row in rows:
        if row not in ROWS:
            parser.error(f"unknown row {row}")

    modules = sorted({module for row in rows for module in UNITS[row]})
    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(modules, pool.map(unit_figures, modules)))

    table = ["| Row | LUTs | Logic cells packed | Flip-flops | EBR | Table LUTs | Table RAMs "
             "| LUTs over the table |",
             "|---|---|---|---|---|---|---|---|"]
    for row in rows:
        title, luts, rams = ROWS[row]
        used = [results[m] for m in UNITS[row]]
        lut = sum(u["LUT"] for u in used)
        ffs = sum(u["TRELLIS_FF"] for u in used)
        ebr = sum(u.get("DP16KD", 0) for u in used)
        packed = [u.get("packed_TRELLIS_COMB") for u in used]
        comb = f"{sum(packed):,}" if None not in packed else "not packed (I/O cells)"
        table.append(f"| {title} ({', '.join(UNITS[row])}) | {lut:,} | {comb} | {ffs:,} | {ebr} | "
                     f"{luts:,} | {rams} | {100 * (lut - luts) / luts:+.0f} % |")
    (OUT / "units.md").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"unit_resources: wrote {OUT / 'units.md'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
