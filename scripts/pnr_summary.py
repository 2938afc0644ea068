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


# Nets that have a driver and a load but no routing
# nextpnr-ecp5 routes at most eight global nets that reach logic inputs. A further DCCA net is
# skipped by the global router and then by the general router, and the run still ends normally.
def unrouted_nets(path):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"]["top"]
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
            nets, missing = unrouted_nets(args.routed)
            print(f"  {nets} nets with a load, {len(missing)} without routing"
                  + (f": {', '.join(missing[:10])}" if missing else ""))
            failed |= bool(missing)
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "TRELLIS_SLICE"):
        if name in utilisation:
            used, available = utilisation[name]
            print(f"  {name:<16}{used:>8}/{available}")
    print(f"seed {args.seed}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
