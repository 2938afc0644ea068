#!/usr/bin/env python3
# Setup report of a routed design from its SDF: worst endpoints of one clock and their paths
# A listing only, not a check: nextpnr's own report gives the verdict of each clock. Slack is
# the period less the latest data arrival and the setup time of the max corner, with the
# launch and capture clock arrivals taken as equal.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sdf_timing import SdfError, Timing, parse  # noqa: E402


def trace(design, timing, root, node):
    """Latest path back from a data pin to the register or input that launches it."""
    steps = []
    while True:
        steps.append((timing.late.get(node, {}).get(root), node))
        if node in design.driver:
            node = design.driver[node][0]
            continue
        instance, pin = node
        clocks = timing.clock_pins.get(instance, set())
        best = None
        for pin_in, pin_out, _, late in design.paths.get(instance, []):
            if pin_out != pin or pin_in in clocks:
                continue
            arrival = timing.late.get((instance, pin_in), {}).get(root)
            if arrival is not None and (best is None or arrival + late > best[0]):
                best = (arrival + late, pin_in)
        if best is None:
            return list(reversed(steps))
        node = (instance, best[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--clock", required=True, help="text that the clock root's name contains")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--worst", type=int, default=40, help="endpoints to list")
    parser.add_argument("--paths", type=int, default=3, help="worst endpoints to trace")
    args = parser.parse_args()
    try:
        design = parse(args.sdf)
        timing = Timing(design)
    except (OSError, SdfError) as error:
        print(f"setup_paths: FAIL: {error}")
        return 1
    slacks = {}
    for instance, data_pin, clock_pin, _, setup, _ in timing.endpoints():
        root = timing.clock(instance, clock_pin)[0]
        if args.clock not in root:
            continue
        late = timing.late.get((instance, data_pin), {}).get(root)
        if late is None:
            continue
        slack = args.period * 1000 - late - setup[2]
        key = (instance, data_pin)
        slacks[key] = (min(slack, slacks[key][0]) if key in slacks else slack, root)
    if not slacks:
        print(f"setup_paths: FAIL: no endpoint on a clock named like '{args.clock}'")
        return 1
    ranked = sorted(slacks.items(), key=lambda item: item[1][0])
    failing = sum(1 for _, (slack, _) in ranked if slack < 0)
    print(f"setup_paths: {len(ranked)} endpoints on {ranked[0][1][1]}, {failing} below zero slack "
          f"at {args.period} ns, worst {ranked[0][1][0]:.0f} ps")
    for (instance, pin), (slack, _) in ranked[:args.worst]:
        print(f"  {slack:7.0f} ps  {instance}/{pin}")
    for (instance, pin), (slack, root) in ranked[:args.paths]:
        print(f"path to {instance}/{pin} ({slack:.0f} ps):")
        for arrival, (cell, cell_pin) in trace(design, timing, root, (instance, pin)):
            kind = design.cell_type.get(cell, "")
            if kind == "TRELLIS_COMB" and cell_pin in ("FCI", "FCO"):
                continue
            shown = "" if arrival is None else f"{arrival:7.0f}"
            print(f"  {shown:>7} ps  {cell}/{cell_pin} [{kind}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
