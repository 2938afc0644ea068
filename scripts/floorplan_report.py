#!/usr/bin/env python3
# Floorplan tables from a routed nextpnr JSON

import argparse
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
CLOCK_TYPES = ("DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")

# Units in the order of the tables: name, cell name pattern
UNITS = [
    ("slice {0}", r"^u_trigger_path\.g_slice\[(\d+)\]\."),
    ("link delay and clip", r"^u_trigger_path\.g_link\["),
    ("trigger path, rest", r"^u_trigger_path\."),
    ("loop group {0}", r"^u_threshold_loop\.g_group\[(\d+)\]\."),
    ("loop, sweep and RAMs", r"^u_threshold_loop\."),
    ("board {0} receiver", r"^u_link_receivers\.g_board\[(\d+)\]\."),
    ("cable {0} receiver", r"^u_link_receivers\.g_cable\[(\d+)\]\."),
    ("receivers, rest", r"^u_link_receivers\."),
    ("core registers", r"^u_core_registers\."),
    ("event builder", r"^u_event_builder\."),
    ("frame FIFO", r"^u_frame_fifo\."),
    ("HyperRAM queue", r"^u_hyperram_queue\."),
    ("transmit FIFO", r"^u_transmit_fifo\."),
    ("event source", r"^u_event_source\."),
    ("Ethernet bridge", r"^u_eth_register_bridge\."),
    ("register file", r"^u_register_file\."),
    ("timebase", r"^u_timebase\."),
    ("clocks and resets", r"^u_clock_reset\."),
]
PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Print the floorplan tables of a routed design.")
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("--bels", help="device site list written by an earlier run (JSON); "
                        "made with nextpnr-ecp5 when missing")
    return parser.parse_args()


# Site list of the device, read from nextpnr's chip database
def device_sites(path):
    if path and pathlib.Path(path).exists():
        with open(path) as handle:
            return json.load(handle)
    if shutil.which("nextpnr-ecp5") is None:
        raise ValueError("nextpnr-ecp5 is not installed")
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "sites.py"
        output = pathlib.Path(folder) / "sites.json"
        script.write_text(
            "import json\n"
            "sites = {}\n"
            "for bel in ctx.getBels():\n"
            "    kind = str(ctx.getBelType(bel))\n"
            "    loc = ctx.getBelLocation(bel)\n"
            "    sites.setdefault(kind, []).append([loc.x, loc.y])\n"
            f"json.dump(sites, open({str(output)!r}, 'w'))\n")
        result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--run", str(script)],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not output.exists():
            raise ValueError("nextpnr-ecp5 did not list the device sites:\n" + result.stderr[-2000:])
        sites = json.loads(output.read_text())
    if path:
        with open(path, "w") as handle:
            json.dump(sites, handle)
    return sites


def unit_of(name):
    for label, pattern in PATTERNS:
        match = pattern.search(name)
        if match:
            return label.format(*match.groups())
    return "top level"


def placed_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, expected the one top level")
    cells = []
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ValueError(f"cell {name} is not placed")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            raise ValueError(f"unparsed BEL {bel!r} of cell {name}")
        cells.append((name, cell["type"], int(found.group(1)), int(found.group(2))))
    return cells


def spread(values):
    values = sorted(values)
    low = values[len(values) // 10]
    high = values[(len(values) * 9) // 10]
    return low, high


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    arguments = parse_arguments()
    cells = placed_cells(arguments.design)
    sites = device_sites(arguments.bels)
    print(f"floorplan_report: {len(cells)} placed cells from {arguments.design}", file=sys.stderr)

    # logic of each unit, its central 80 % in X and Y
    logic = collections.defaultdict(list)
    rams = collections.defaultdict(list)
    for name, kind, x, y in cells:
        if kind in LOGIC_TYPES:
            logic[unit_of(name)].append((x, y))
        elif kind == "DP16KD":
            rams[unit_of(name)].append((x, y))
    rows = []
    order = {label.format(""): index for index, (label, _) in enumerate(UNITS)}
    for unit in sorted(logic, key=lambda unit: (order.get(re.sub(r"\d+", "", unit), 99), unit)):
        points = logic[unit]
        x_low, x_high = spread([x for x, _ in points])
        y_low, y_high = spread([y for _, y in points])
        ebr_columns = sorted({x for x, _ in rams.get(unit, [])})
        if len(ebr_columns) > 6:
            ebr_columns = [f"{len(ebr_columns)} columns, {ebr_columns[0]}-{ebr_columns[-1]}"]
        rows.append([unit, len(points), f"{x_low}-{x_high}", f"{y_low}-{y_high}",
                     len(rams.get(unit, [])), ",".join(map(str, ebr_columns)) or "-"])
    print(table(["Unit", "Logic sites", "X (central 80 %)", "Y (central 80 %)", "EBRs",
                 "EBR columns"], rows))
    print()

    # use of each site type against the device
    used = collections.Counter(kind for _, kind, _, _ in cells)
    rows = [[kind, used[kind], len(sites.get(kind, [])),
             f"{100.0 * used[kind] / len(sites[kind]):.1f}" if sites.get(kind) else "-"]
            for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO",
                         "IOLOGIC", "SIOLOGIC") + CLOCK_TYPES]
    print(table(["Site", "Used", "Device", "%"], rows))
    print()

    # free logic sites in each third of the die
    comb_sites = collections.Counter((x, y) for x, y in sites.get("TRELLIS_COMB", []))
    if not comb_sites:
        raise ValueError("the site list holds no TRELLIS_COMB site")
    columns = max(x for x, _ in comb_sites) + 1
    rows_of_die = max(y for _, y in comb_sites) + 1
    used_at = collections.Counter((x, y) for _, kind, x, y in cells if kind == "TRELLIS_COMB")
    rows = []
    for third_x in range(3):
        for third_y in range(3):
            tiles = [(x, y) for (x, y) in comb_sites
                     if x * 3 // columns == third_x and y * 3 // rows_of_die == third_y]
            total = sum(comb_sites[tile] for tile in tiles)
            taken = sum(used_at[tile] for tile in tiles)
            rows.append([f"X {third_x * columns // 3}-{(third_x + 1) * columns // 3 - 1}",
                         f"Y {third_y * rows_of_die // 3}-{(third_y + 1) * rows_of_die // 3 - 1}",
                         total, total - taken, f"{100.0 * taken / total:.1f}" if total else "-"])
    print(table(["Columns", "Rows", "Logic cells", "Free", "Used %"], rows))
    print()

    # clock resources and the nets they drive
    rows = []
    for name, kind, x, y in sorted(cells, key=lambda cell: (cell[1], cell[0])):
        if kind in CLOCK_TYPES:
            rows.append([kind, name, f"X{x}/Y{y}"])
    print(table(["Site", "Cell", "Location"], rows))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"floorplan_report: error: {error}", file=sys.stderr)
        sys.exit(1)
