#!/usr/bin/env python3
# Routed delay of every listed clock crossing
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from sdf_timing import SdfError, Timing, add, parse  # noqa: E402

# Clock roots of the SDF for each clock named in the crossing list
# A root is the cell output where the clock tree of a flip-flop starts. The PLL lock outputs
# are launch points of their own.
DOMAINS = {
    "core": r"pll_a/CLKOP$",
    "edge": r"pll_a/CLKOS$",
    "cable": r"divider/CDIVX$",
    "sys": r"pll_b/CLKOP$",
    "hram": r"pll_b/CLKOS$",
    "hram90": r"pll_b/CLKOS2$",
    "hram read": r"pll_b/CLKOS3$",
    "osc": r"osc25\$tr_io/O$",
    "rx": r"rgmii_rxc\$tr_io/O$",
    "PLL A": r"pll_a/LOCK$",
    "PLL B": r"pll_b/LOCK$",
}
PRIMITIVES = ("CLKDIVF", "IDDRX2F", "IDDRX1F", "ECLKSYNCB", "DELAYF", "DP16KD")

# nextpnr packs the input delay and DDR cells into the I/O logic cell of their pad, where the
# reset pin of the DDR cell becomes LSR
PACKED_INTO = {"DELAYF": ("IOLOGIC", "SIOLOGIC"), "IDDRX1F": ("IOLOGIC", "SIOLOGIC"), "IDDRX2F": ("IOLOGIC",)}
PACKED_PINS = {"RST": "LSR"}

# Cells whose inputs are not clocked but can still be reached by a crossing
UNCLOCKED_TARGETS = ("IOLOGIC", "SIOLOGIC", "CLKDIVF", "ECLKSYNCB")

# Clock cells that nextpnr writes without a delay from clock input to output
# A clock is followed through them to its PLL output as if that delay were zero, and the
# report names every such cell on the way.
UNTIMED_CLOCK_CELLS = {"CLKDIVF": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0"}

# Edge relation of each crossing whose bound holds with hold
# The hold side takes the capturing edge that must still see the old value, and the time by
# which it precedes the launching edge (clocks and resets document, Special cases). The phase
# samples are taken on the edge clock edge that launches them. The read words leave on a read
# clock edge at least 4 steps of 250 ps after the hram edge that takes them (steps 4 to 23
# for the rising edge, 24 to 39 and 0 to 3 for the falling edge). ck_enable_late leaves on
# the falling hram edge, 2.5 ns after the hram90 edge before the one that takes it.
HOLD_RELATIONS = {
    "core_toggle": (0.0, {"posedge"}, "same edge clock edge as the launch"),
    "cable_toggle": (0.0, {"posedge"}, "same edge clock edge as the launch"),
    "HyperRAM read words": (1000.0, {"posedge", "negedge"}, "hram edge 1 ns before the trained read edge"),
    "ck_enable_late": (2500.0, {"posedge"}, "hram90 edge 2.5 ns before the falling hram edge"),
}
CORNERS = ("min", "typ", "max")


class ListError(Exception):
    pass


def read_list(path):
    """Rows of the list-table under the crossing list heading."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Crossing list")
    except ValueError:
        raise ListError(f"{path}: no 'Crossing list' section") from None
    rows = []
    inside = False
    for number, line in enumerate(lines[start + 2:], start + 3):
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("   * - "):
            rows.append(([line[7:].strip()], number))
        elif line.startswith("     - ") and rows:
            rows[-1][0].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][0][-1] += " " + line.strip()
        elif line.startswith("   :") or not line.strip():
            continue
        else:
            break
    if len(rows) < 2:
        raise ListError(f"{path}: the crossing list has no rows")
    header, body = rows[0], rows[1:]
    if [field.lower() for field in header[0]] != ["signal", "from, to", "method", "where", "bound"]:
        raise ListError(f"{path}:{header[1]}: unexpected columns {header[0]}")
    for fields, number in body:
        if len(fields) != 5:
            raise ListError(f"{path}:{number}: row has {len(fields)} fields, not 5")
    return [(fields, number) for fields, number in body]


def split_names(text):
    text = re.sub(r"\([^)]*\)", "", text)
    return [name.strip() for name in re.split(r",| and | or ", text) if name.strip()]


def directions(text):
    """Source and target clocks of a 'From, to' field."""
    if text.endswith(" and back"):
        first, second = [part.strip() for part in text[:-len(" and back")].split(",")]
        return [([first], [second]), ([second], [first])]
    parts = [part.strip() for part in re.sub(r"\([^)]*\)", "", text).split(",")]
    if len(parts) < 2:
        raise ListError(f"'{text}' names no source and target")
    sources = []
    for part in parts[:-1]:
        sources += split_names(part)
    return [(sources, split_names(parts[-1]))]


def parse_bound(text):
    match = re.match(r"^(\d+(?:\.\d+)?) ns\b", text)
    if match:
        return float(match.group(1)) * 1000.0
    if text.startswith("none"):
        return None
    raise ListError(f"bound '{text}' is neither 'N ns' nor 'none'")


def relation_name(signal):
    return re.sub(r"\s*\(.*\)$", "", signal).replace("``", "").strip()


def clock_origin(timing, root):
    """PLL output behind a clock root, the delay window from it to the root, and the untimed cells."""
    early = late = (0.0, 0.0, 0.0)
    untimed = []
    while True:
        instance, _, pin = root.rpartition("/")
        kind = timing.design.cell_type.get(instance)
        if kind not in UNTIMED_CLOCK_CELLS or pin == UNTIMED_CLOCK_CELLS[kind]:
            break
        untimed.append(kind)
        root, upstream_early, upstream_late = timing.clock_window(instance, UNTIMED_CLOCK_CELLS[kind])
        early = add(early, upstream_early)
        late = add(late, upstream_late)
    return root, early, late, untimed


def hold_windows(timing, endpoints, sources, roots, relation):
    """Setup and hold of a crossing between two outputs of one PLL, per SDF corner.

    The setup delay runs from the launching PLL output edge to the data pin, less the earliest
    capture clock arrival. The hold slack is the earliest data arrival, less the latest capture
    clock arrival and the hold figure, plus the time from the capturing edge to the launch.
    """
    separation, edges, _ = relation
    design = timing.design
    setup = [None] * 3
    hold = [None] * 3
    problems = []
    untimed = set()
    for instance, pin in sorted(endpoints):
        checks = {(clock, edge): figure for data, clock, edge, _, figure in design.checks.get(instance, [])
                  if data == pin}
        if not checks:
            problems.append(f"{instance}/{pin} has no hold figure")
            continue
        for (clock_pin, edge), figure in sorted(checks.items()):
            if edge not in edges:
                problems.append(f"{instance}/{pin} is taken on the {edge} of {clock_pin}")
                continue
            capture_root, capture_early, capture_late = timing.clock_window(instance, clock_pin)
            capture_origin, offset_early, offset_late, cells = clock_origin(timing, capture_root)
            untimed.update(cells)
            capture_early = add(capture_early, offset_early)
            capture_late = add(capture_late, offset_late)
            launches = [root for root in timing.early.get((instance, pin), {}) if roots.get(root) in sources]
            if not launches:
                problems.append(f"{instance}/{pin} has no path from {', '.join(sources)}")
            for launch in launches:
                window = timing.window(instance, pin, launch)
                origin, offset_early, offset_late, cells = clock_origin(timing, launch)
                untimed.update(cells)
                plls = {clock.rpartition("/")[0] for clock in (origin, capture_origin)}
                if any(design.cell_type.get(pll) != "EHXPLLL" for pll in plls):
                    problems.append(f"{instance}/{pin}: no clock path from a PLL output to {origin} or {capture_origin}")
                    continue
                if len(plls) > 1:
                    problems.append(f"{instance}/{pin}: {origin} and {capture_origin} are not outputs of one PLL")
                    continue
                early = add(window[0], offset_early)
                late = add(window[1], offset_late)
                for corner in range(3):
                    delay = late[corner] - capture_early[corner]
                    slack = separation + early[corner] - capture_late[corner] - figure[corner]
                    setup[corner] = delay if setup[corner] is None else max(setup[corner], delay)
                    hold[corner] = slack if hold[corner] is None else min(hold[corner], slack)
    if not problems and None in setup:
        problems.append("no endpoint")
    return setup, hold, problems, sorted(untimed)


def instance_names(module, sources):
    """Instance names of a module in the RTL."""
    names = set()
    pattern = re.compile(r"^\s*" + re.escape(module) + r"\b\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    for path in sources:
        with open(path) as handle:
            names.update(pattern.findall(handle.read()))
    return names


def top_module(netlist):
    tops = [module for module in netlist["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise ListError(f"the netlist has {len(tops)} top modules")
    return tops[0]


def joined_carries(netlist, design):
    """Carry links that the pre-pack clean-up made between two chains of the netlist."""
    module = top_module(netlist)
    carries = {name: cell for name, cell in module["cells"].items() if cell["type"] == "CCU2C"}
    loads = set()
    for cell in module["cells"].values():
        directions_ = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions_.get(port) != "output":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        if port.get("direction") != "input":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    links = []
    for (instance, pin), ((source, source_pin), _, _) in design.driver.items():
        if pin != "FCI" or source_pin != "FCO":
            continue
        if not instance.endswith("$CCU2_COMB0") or not source.endswith("$CCU2_COMB1"):
            continue
        head, tail = carries.get(instance[:-len("$CCU2_COMB0")]), carries.get(source[:-len("$CCU2_COMB1")])
        if head is None or tail is None or head is tail:
            continue

        # Take a link as joined only where the netlist gives the later chain a constant carry
        # input and the upper half of the earlier cell has no load, which the clean-up zeroes.
        carry_in = head["connections"].get("CIN", [])
        upper = tail["connections"].get("COUT", []) + tail["connections"].get("S1", [])
        if carry_in != ["0"] or any(bit in loads for bit in upper):
            continue
        links.append(((source, source_pin), (instance, pin)))
    return links


def net_aliases(netlist):
    """Hierarchical name components of every net bit, and each cell's output bits."""
    module = top_module(netlist)
    components = {}
    for name, net in module["netnames"].items():
        parts = frozenset(re.sub(r"\[\d+\]", "", part) for part in name.split("."))
        for bit in net["bits"]:
            if isinstance(bit, int):
                components.setdefault(bit, set()).update(parts)
    outputs = {}
    types = {}
    sources = {}
    for name, cell in module["cells"].items():
        types[name] = cell["type"]
        match = re.match(r"^([^:|]+\.sv):(\d+)\.", str(cell.get("attributes", {}).get("src", "")))
        if match:
            sources[name] = (match.group(1), int(match.group(2)))
        directions_ = cell.get("port_directions", {})
        bits = [bit for port, value in cell["connections"].items() if directions_.get(port) == "output"
                for bit in value if isinstance(bit, int)]
        outputs[name] = bits
    return components, outputs, types, sources


class AssignedNames:
    """Names assigned in the always block that a source line opens."""

    def __init__(self, root):
        self.root = root
        self.files = {}
        self.blocks = {}

    def __call__(self, location):
        if location in self.blocks:
            return self.blocks[location]
        path, line = location
        if path not in self.files:
            full = os.path.join(self.root, path)
            self.files[path] = open(full).read().splitlines() if os.path.exists(full) else []
        lines = self.files[path]
        names = set()
        if 0 < line <= len(lines) and re.match(r"^\s*always", lines[line - 1]):
            indent = len(lines[line - 1]) - len(lines[line - 1].lstrip())
            for text in lines[line - 1:]:
                names.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\])*\s*<=", text))
                stripped = text.strip()
                if text is not lines[line - 1] and len(text) - len(text.lstrip()) == indent and stripped.startswith("end"):
                    break
                if text is not lines[line - 1] and (not stripped or stripped.startswith("always")):
                    break
        self.blocks[location] = names
        return names


class LaunchFinder:
    """Registers of given clocks that launch into a pin, found backwards through logic."""

    def __init__(self, design, timing):
        self.design = design
        self.timing = timing
        self.arcs = {}
        for instance, paths in design.paths.items():
            clocks = timing.clock_pins.get(instance, set())
            for pin_in, pin_out, _, _ in paths:
                kind = "launch" if pin_in in clocks else "logic"
                self.arcs.setdefault((instance, pin_out), []).append((kind, pin_in))

    def find(self, instance, pin, roots):
        cells = set()
        seen = set()
        stack = [(instance, pin)]
        while stack and len(seen) < 20000:
            node = stack.pop()
            if node in seen or node not in self.design.driver:
                continue
            seen.add(node)
            source = self.design.driver[node][0]
            if not any(root in roots for root in self.timing.late.get(source, {})):
                continue
            for kind, pin_in in self.arcs.get(source, []):
                if kind == "launch":
                    cells.add(source[0])
                else:
                    stack.append((source[0], pin_in))
        return cells


def instance_in(cell, scope):
    """Whether a cell name lies under one of the named instances."""
    parts = {re.sub(r"\[\d+\]", "", part) for part in re.split(r"\.", cell)}
    return bool(parts & scope)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("netlist", help="synthesized JSON netlist given to nextpnr")
    parser.add_argument("--doc", default="doc/clocks_resets.rst", help="document with the crossing list")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for instance names")
    args = parser.parse_args()
    start = time.time()

    # Read the crossing list
    try:
        if not os.path.exists(args.doc):
            raise ListError(f"{args.doc} is missing")
        rows = read_list(args.doc)
        checks = []
        for fields, number in rows:
            signal, from_to, _, where, bound_text = fields
            bound = parse_bound(bound_text)
            with_hold = bound_text.endswith(", with hold")
            if with_hold and bound is None:
                raise ListError(f"{args.doc}:{number}: a bound with hold needs a delay")
            for sources, targets in directions(from_to):
                checks.append((signal, sources, targets, where, bound, with_hold, number))
    except ListError as error:
        print(f"check_crossings: FAIL: {error}")
        return 1
    print(f"check_crossings: {len(rows)} crossings in {args.doc}, "
          f"{sum(1 for c in checks if c[4] is not None)} directions with a bound, "
          f"{sum(1 for c in checks if c[5])} of them with hold")
    for _, sources, targets, _, _, _, number in checks:
        for name in sources + targets:
            if name not in DOMAINS and name not in PRIMITIVES:
                print(f"check_crossings: FAIL: {args.doc}:{number}: clock '{name}' is unknown")
                return 1

    # Read the routed delays and the net names
    try:
        design = parse(args.sdf)
    except (OSError, SdfError) as error:
        print(f"check_crossings: FAIL: {error}")
        return 1
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        components, outputs, types, cell_sources = net_aliases(netlist)
        joined = joined_carries(netlist, design)
    except (OSError, ValueError, ListError) as error:
        print(f"check_crossings: FAIL: {args.netlist}: {error}")
        return 1

    # Cut the carry links of joined chains
    # Each carries a constant zero, and left in it would time one chain's adder into the next.
    for _, sink in joined:
        del design.driver[sink]
    try:
        timing = Timing(design, unclocked_sources={"EHXPLLL": ("LOCK",)})
    except SdfError as error:
        print(f"check_crossings: FAIL: {error}")
        return 1
    between = []
    for (tail, _), (head, _) in joined:
        before = set(timing.late.get((tail, "FCO"), {}))
        after = set(timing.late.get((head, "F"), {}))
        if before and after and before != after:
            between.append(f"{tail} to {head}")
    print(f"check_crossings: {len(joined)} carry links of joined chains cut, "
          f"{len(between)} of them between launching clocks")
    for text in between:
        print(f"           cut {text}")

    sources_rtl = [os.path.join(args.rtl, name) for name in sorted(os.listdir(args.rtl)) if name.endswith(".sv")]
    print(f"check_crossings: read {len(design.cell_type)} cells and {len(types)} netlist cells "
          f"({time.time() - start:.0f} s)")

    # Sort every clocked endpoint by its capturing clock
    roots = {}
    captures = []
    for instance, data_pin, clock_pin, _, _, _ in timing.endpoints():
        root = timing.clock(instance, clock_pin)[0]
        captures.append((instance, data_pin, root))
        roots.setdefault(root, None)
    for root in list(roots) + [root for node in timing.late.values() for root in node]:
        if roots.get(root) is not None:
            continue
        names = [name for name, pattern in DOMAINS.items() if re.search(pattern, root)]
        if len(names) > 1:
            print(f"check_crossings: FAIL: clock root {root} matches {', '.join(names)}")
            return 1
        roots[root] = names[0] if names else ""
    unnamed = sorted({root for _, _, root in captures if not roots[root]})
    if unnamed:
        print(f"check_crossings: FAIL: clock roots without a clock of the list: {', '.join(unnamed)}")
        return 1

    # Gather every endpoint that a clock crossing reaches
    crossing = {}
    for instance, data_pin, root in captures:
        for launch, late in timing.late.get((instance, data_pin), {}).items():
            source, target = roots.get(launch), roots.get(root)
            if source and target and source != target:
                crossing.setdefault((instance, data_pin), {})[source] = late
    capture_root = {(instance, data_pin): roots.get(root) for instance, data_pin, root in captures}
    for (instance, pin) in design.driver:
        if (instance, pin) in capture_root or design.cell_type[instance] not in UNCLOCKED_TARGETS:
            continue
        for launch, late in timing.late.get((instance, pin), {}).items():
            if roots.get(launch):
                crossing.setdefault((instance, pin), {})[roots[launch]] = late
    launchers = LaunchFinder(design, timing)
    assigned = AssignedNames(os.path.dirname(os.path.abspath(args.rtl)))

    # Check each listed direction
    # An endpoint belongs to a row when its flip-flop lies in an instance that the row names, or
    # in the named module when the row names no instance, or when one of the registers that
    # launch into it carries a signal name of the row.
    failures = 0
    print(f"  {'line':>5}  {'signal':<44}{'from':>8}{'to':>8}{'delay ns':>10}{'bound':>8}  verdict")
    listed = set()
    for signal, sources, targets, where, bound, with_hold, number in checks:
        tokens = re.findall(r"``([^`]+)``", where)
        modules = [token for token in tokens if os.path.exists(os.path.join(args.rtl, token + ".sv"))]
        instances = {token for token in tokens if token not in modules and re.fullmatch(r"[a-z]\w*", token)}
        pins = {token for token in tokens if re.fullmatch(r"[A-Z][A-Z0-9]*", token)}
        signals = {re.sub(r"\[.*\]", "", name) for name in re.findall(r"``([^`]+)``", signal)}
        primitives = {word for word in PRIMITIVES if re.search(r"\b" + word + r"\b", where)}
        primitives |= {name for name in targets if name in PRIMITIVES}
        scope = set(instances)
        if not scope:
            for module in modules:
                scope |= instance_names(module, sources_rtl)
        if primitives:
            pins |= {name.upper() for name in signals}
        pins |= {PACKED_PINS[pin] for pin in pins if pin in PACKED_PINS}
        cell_types = set(primitives)
        for name in primitives:
            cell_types.update(PACKED_INTO.get(name, ()))

        worst = None
        endpoints = set()
        if set(targets) <= set(PRIMITIVES):
            for (instance, pin) in design.driver:
                if pin not in pins or types.get(instance, design.cell_type[instance]) not in cell_types:
                    continue
                delays = [late for launch, late in timing.late.get((instance, pin), {}).items()
                          if roots.get(launch) in sources]
                if delays:
                    endpoints.add((instance, pin))
                    worst = max(delays) if worst is None else max(worst, max(delays))
        for (instance, pin), launches in crossing.items():
            delays = [late for source, late in launches.items() if source in sources]
            if not delays:
                continue
            kind = types.get(instance, design.cell_type[instance])
            member = pin in pins and kind in cell_types
            if not member and capture_root.get((instance, pin)) in targets:
                names = set().union(*[components.get(bit, set()) for bit in outputs.get(instance, [])])
                member = bool(scope & names)
                if not member and signals:
                    launch_names = set()
                    for cell in launchers.find(instance, pin, {root for root, name in roots.items() if name in sources}):
                        for bit in outputs.get(cell, []):
                            launch_names |= components.get(bit, set())
                        if cell in cell_sources:
                            launch_names |= assigned(cell_sources[cell])
                    member = bool(signals & launch_names)
            if member:
                endpoints.add((instance, pin))
                worst = max(delays) if worst is None else max(worst, max(delays))

        # Block RAMs written on a source clock and read on a target clock
        # Such a crossing has no routed path, because the word is stored in the RAM, so the
        # check confirms the clocks of its two ports instead.
        rams = []
        for instance, kind in types.items():
            if kind != "DP16KD" or not instance_in(instance, scope) or instance not in design.cell_type:
                continue
            write = roots.get(timing.clock(instance, "CLKA")[0])
            read = roots.get(timing.clock(instance, "CLKB")[0])
            if write in sources and read in targets:
                rams.append(instance)

        listed |= endpoints
        label = f"  {number:>5}  {signal[:43]:<44}{','.join(sources)[:7]:>8}{','.join(targets)[:7]:>8}"
        shown = "" if worst is None else f"{worst / 1000:.3f}"
        if bound is None:
            print(f"{label}{shown:>10}{'none':>8}  not bounded, {len(endpoints)} endpoints")
            continue

        # Hold the crossing to its bound on both sides, with the clock arrivals
        if with_hold:
            relation = HOLD_RELATIONS.get(relation_name(signal))
            if relation is None:
                print(f"{label}{'':>10}{bound / 1000:>8.1f}  FAIL, no edge relation for hold")
                failures += 1
                continue
            try:
                setup, hold, problems, untimed = hold_windows(timing, endpoints, sources, roots, relation)
            except SdfError as error:
                setup, hold, problems, untimed = [None] * 3, [None] * 3, [str(error)], []
            misses = []
            if any(delay is not None and delay > bound for delay in setup):
                misses.append("over the bound")
            if any(slack is not None and slack < 0 for slack in hold):
                misses.append("hold")
            if problems:
                verdict = "FAIL, not evaluated"
            elif misses:
                verdict = "FAIL, " + " and ".join(misses)
            else:
                verdict = f"PASS with hold, {len(endpoints)} endpoints"
            failures += verdict.startswith("FAIL")
            shown = "" if None in setup else f"{max(setup) / 1000:.3f}"
            print(f"{label}{shown:>10}{bound / 1000:>8.1f}  {verdict}")
            print(f"         hold against the {relation[2]}")
            for text in problems[:5]:
                print(f"         {text}")
            if untimed:
                print(f"         clock followed through {', '.join(untimed)} without a delay")
            for corner in range(3):
                if setup[corner] is not None:
                    print(f"         {CORNERS[corner]:<4} setup {setup[corner] / 1000:6.3f} ns, "
                          f"slack {(bound - setup[corner]) / 1000:6.3f} ns, hold slack {hold[corner] / 1000:6.3f} ns")
            continue

        if worst is None and rams:
            verdict = f"PASS, {len(rams)} dual-clock RAM{'s' if len(rams) > 1 else ''}"
        elif worst is None:
            verdict = "FAIL, not found"
            failures += 1
        elif worst > bound:
            verdict = "FAIL, over the bound"
            failures += 1
        else:
            verdict = f"PASS, {len(endpoints)} endpoints"
        print(f"{label}{shown:>10}{bound / 1000:>8.1f}  {verdict}")

    # Report crossing paths that no row of the list covers
    unlisted = {}
    for (instance, pin), launches in crossing.items():
        if (instance, pin) in listed:
            continue
        target = capture_root.get((instance, pin)) or design.cell_type[instance]
        for source, late in launches.items():
            unlisted.setdefault((source, target), []).append((late, instance, pin))
    for (source, target), paths in sorted(unlisted.items()):
        paths.sort(reverse=True)
        print(f"  unlisted {source} to {target}: {len(paths)} endpoints, longest {paths[0][0] / 1000:.3f} ns")
        for late, instance, pin in paths[:3]:
            print(f"           {late / 1000:.3f} ns at {instance}/{pin}")
        failures += 1

    if failures:
        print(f"check_crossings: FAIL: {failures} crossings over their bound, not found or not listed")
        return 1
    print("check_crossings: PASS: every bounded crossing found and within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
