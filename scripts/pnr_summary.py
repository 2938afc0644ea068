#!/usr/bin/env python3
# Place-and-route summary
import argparse
import json
import os
import re
import sys

CLOCK_LINE = re.compile(
    r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def parse_log(path):
    clocks = {}
    utilisation = {}
    routed = False
    with open(path, errors="replace") as log:
        for line in log:
            if "Routing" in line or "Running router" in line or "router2" in line:
                routed = True
            match = CLOCK_LINE.search(line)
            if match:
                name, achieved, verdict, target = match.groups()
                # the last report of a clock wins, which is the post-route one
                clocks[name] = (float(achieved), float(target), verdict)
            match = UTIL_LINE.match(line)
            if match:
                utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return clocks, utilisation, routed


# Clock and reset routes
# A net is classified when it drives a clock pin or an asynchronous reset pin. Its route comes
# from the wires of its routing: a global network (G_HPBX wires behind a DCCA), an edge clock
# (ECLK wires and no global wire) or local routing (no global and no ECLK wire).
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"}, "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"}, "IOLOGIC": {"CLK", "ECLK"}, "SIOLOGIC": {"CLK"}, "CLKDIVF": {"CLKI"},
}
RESET_PINS = {"IOLOGIC": {"LSR"}, "SIOLOGIC": {"LSR"}, "CLKDIVF": {"RST"}}
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET", "$PACKER_GND", "$PACKER_VCC"}
ROUTES = ("global", "edge clock", "local")
GLOBAL_WIRE = re.compile(r"^G_HPBX\d+$")
EDGE_WIRE = re.compile(r"^(ECLK[A-D](_IOLOGIC)?|ECLKI\d*|CLKI_CLKDIV\d*|BANK\d+ECLK\d+)$")


def read_route_table(path):
    """Rows of the route table in the clock document, as name to route."""
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == "Clock and reset routes" and set(lines[i + 1].strip()) <= set("~-^="))
    except StopIteration:
        raise ValueError(f"{path} has no section 'Clock and reset routes'")
    borders = [i for i in range(start + 2, len(lines)) if re.match(r"^=+( +=+)+\s*$", lines[i])]
    if len(borders) < 3:
        raise ValueError(f"{path}: the route table is not a simple table with a header")
    header = lines[borders[0] + 1]
    if not (header.startswith("Net") and "Route" in header):
        raise ValueError(f"{path}:{borders[0] + 2}: the route table must start with Net and Route")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    rows = {}
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        if not line.strip():
            continue
        name = line[:columns[1][0]].strip()
        route = line[columns[1][0]:columns[2][0] if len(columns) > 2 else None].strip()
        if not name:
            continue
        match = re.fullmatch(r"``([^`]+)``", name)
        if not match:
            raise ValueError(f"{path}:{number + 1}: net '{name}' is not written as ``name``")
        if route not in ROUTES:
            raise ValueError(f"{path}:{number + 1}: route '{route}' is none of {', '.join(ROUTES)}")
        if match.group(1) in rows:
            raise ValueError(f"{path}:{number + 1}: net {match.group(1)} is listed twice")
        rows[match.group(1)] = route
    if not rows:
        raise ValueError(f"{path}: the route table has no rows")
    return rows


def plain_name(name):
    """A net name without the prefixes and suffixes that nextpnr adds."""
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return re.sub(r"\$eclk\d+_\d+$", "", name)


def route_of(routing, driver_type):
    """The route that a ROUTING attribute shows, or None when it fits none."""
    wires = {part.split("/")[-1] for part in routing.split(";")[0::3] if part}
    on_global = any(GLOBAL_WIRE.match(wire) for wire in wires)
    any_global = any(wire.startswith("G_") for wire in wires)
    on_edge = any(EDGE_WIRE.match(wire) for wire in wires)
    if on_global and driver_type == "DCCA":
        return "global"
    if any_global:
        return None
    return "edge clock" if on_edge else "local"


def check_routes(module, table):
    """Compare the route of every clock and reset net with the table, one line per net."""
    driver = {}
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        kind = cell["type"]
        asynchronous = kind == "TRELLIS_FF" and str(cell.get("parameters", {}).get("SRMODE", "")).strip() == "ASYNC"
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = kind
                elif port in CLOCK_PINS.get(kind, ()) or port in RESET_PINS.get(kind, ()) \
                        or (asynchronous and port == "LSR"):
                    loads[bit] = loads.get(bit, 0) + 1
    nets = {}
    for name, net in module["netnames"].items():
        if name in CONSTANT_NETS:
            for bit in net["bits"]:
                loads.pop(bit, None)
        elif len(net["bits"]) == 1 and net["bits"][0] in loads:
            nets[net["bits"][0]] = (name, net.get("attributes", {}).get("ROUTING", ""))
    lines = []
    failures = 0
    matched = set()
    for bit in sorted(loads, key=lambda b: plain_name(nets.get(b, (f"net {b}",))[0])):
        name, routing = nets.get(bit, (f"net {bit}", ""))
        plain = plain_name(name)
        rows = [row for row in table if plain == row or plain.startswith(row + "[")]
        found = route_of(routing, driver.get(bit, "")) if routing.strip() else None
        wanted = table[rows[0]] if rows else None
        matched.update(rows)
        if found is None:
            verdict = "FAIL, route not classified" if routing.strip() else "FAIL, not routed"
        elif wanted is None:
            verdict = "FAIL, not in the table"
        elif found != wanted:
            verdict = f"FAIL, table gives {wanted}"
        else:
            verdict = "PASS"
        failures += verdict != "PASS"
        lines.append(f"  {plain[:52]:<54}{loads[bit]:>7}  {found or '-':<12}{verdict}")
    for row in sorted(set(table) - matched):
        lines.append(f"  {row[:52]:<54}{0:>7}  {'-':<12}FAIL, not in the routed design")
        failures += 1
    return lines, failures


# Nets that have a driver and a load but no routing
# nextpnr-ecp5 routes at most eight global nets that reach logic inputs. A further DCCA net is
# skipped by the global router and then by the general router, and the run still ends normally.
def unrouted_nets(module):
    driven = set()
    loaded = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    (driven if directions.get(port) == "output" else loaded).add(bit)
    routing = {}
    for name, net in module["netnames"].items():
        text = net.get("attributes", {}).get("ROUTING")
        if text is None or len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
            continue
        bit = net["bits"][0]
        if bit not in routing or len(text.strip()) > len(routing[bit][1].strip()):
            routing[bit] = (name, text)
    missing = []
    for bit in sorted(driven & loaded):
        name, text = routing.get(bit, (f"net {bit}", ""))
        if not text.strip():
            missing.append(name)
    return len(driven & loaded), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="?")
    parser.add_argument("--routed", help="routed design written by nextpnr --write")
    parser.add_argument("--doc", default="doc/clocks_resets.rst", help="document with the route table")
    args = parser.parse_args()

    if not os.path.exists(args.log):
        sys.exit(f"pnr_summary: {args.log} is missing")
    clocks, utilisation, routed = parse_log(args.log)
    if not clocks:
        sys.exit(f"pnr_summary: seed {args.seed} has no clock report in {args.log}")

    # prefer the JSON report where it exists
    if os.path.exists(args.report):
        with open(args.report) as report:
            data = json.load(report)
        for name, figures in data.get("fmax", {}).items():
            achieved = figures["achieved"]
            target = figures["constraint"]
            clocks[name] = (achieved, target, "PASS" if achieved >= target else "FAIL")
        for name, figures in data.get("utilization", {}).items():
            utilisation[name] = (figures["used"], figures["available"])

    print(f"seed {args.seed}: {'routed' if routed else 'not routed'}, "
          f"report {'written' if os.path.exists(args.report) else 'missing'}")
    print(f"  {'clock':<44}{'achieved':>10}{'target':>9}  verdict")
    failed = not os.path.exists(args.report)
    for name in sorted(clocks):
        achieved, target, verdict = clocks[name]
        print(f"  {name:<44}{achieved:>10.2f}{target:>9.2f}  {verdict}")
        failed |= verdict != "PASS"
    if args.routed:
        if not os.path.exists(args.routed):
            print(f"  routed design {args.routed} is missing")
            failed = True
        else:
            with open(args.routed) as handle:
                module = json.load(handle)["modules"]["top"]
            nets, missing = unrouted_nets(module)
            print(f"  {nets} nets with a load, {len(missing)} without routing"
                  + (f": {', '.join(missing[:10])}" if missing else ""))
            failed |= bool(missing)

            # Check every clock and reset net against the route table
            try:
                table = read_route_table(args.doc)
            except ValueError as error:
                print(f"  route table: FAIL: {error}")
                failed = True
            else:
                lines, failures = check_routes(module, table)
                print(f"  {'clock or reset net':<54}{'loads':>7}  {'route':<12}verdict")
                print("\n".join(lines))
                print(f"  {len(lines)} clock and reset nets against {len(table)} rows of {args.doc}, "
                      f"{failures} failing")
                failed |= failures > 0
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "TRELLIS_SLICE"):
        if name in utilisation:
            used, available = utilisation[name]
            print(f"  {name:<16}{used:>8}/{available}")
    print(f"seed {args.seed}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
