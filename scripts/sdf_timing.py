# Routed timing graph from a nextpnr SDF file
import re
from collections import defaultdict, deque

DELAY = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
NAME = r"((?:\\.|[^\s()\\])+)"
EDGE_PIN = r"(?:\((posedge|negedge) " + NAME + r"\)|" + NAME + r")"

INTERCONNECT = re.compile(r"^\(INTERCONNECT " + NAME + " " + NAME + " " + DELAY + " " + DELAY + r"\)$")
IOPATH = re.compile(r"^\(IOPATH " + EDGE_PIN + " " + NAME + " " + DELAY + " " + DELAY + r"\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME + r"\) "
                       + DELAY + " " + DELAY + r"\)$")
HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) "[^"]*"\)$')
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?" + NAME + r"?\)$")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Split an escaped hierarchical pin name at its last unescaped divider."""
    match = re.match(r"^((?:\\.|[^/\\])*)/((?:\\.|[^/\\])+)$", text)
    if not match:
        raise SdfError(f"'{text}' is not an instance/pin name")
    return unescape(match.group(1)), unescape(match.group(2))


def corners(rise, fall):
    return tuple(min(r, f) for r, f in zip(rise, fall))


def latest(rise, fall):
    return tuple(max(r, f) for r, f in zip(rise, fall))


def add(first, second):
    return tuple(a + b for a, b in zip(first, second))


# nextpnr writes a few wire delays with the corners in falling order, and they are taken as
# written, each in its own corner
def triple(groups):
    return [float(value) for value in groups]


class Design:
    def __init__(self):
        self.cell_type = {}
        self.driver = {}
        self.paths = defaultdict(list)
        self.wire_latest = {}
        self.arc_latest = {}
        self.checks = defaultdict(list)
        self.interconnects = 0


def parse(path):
    """Read an SDF file as nextpnr writes it and refuse anything else."""
    design = Design()
    stack = []
    cell_type = None
    instance = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != "(DELAYFILE":
        raise SdfError(f"{path}:1: not a DELAYFILE")
    seen_timescale = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        try:
            if not line:
                continue
            if line == "(DELAYFILE":
                if stack:
                    raise SdfError("DELAYFILE inside another section")
                stack.append("DELAYFILE")
            elif HEADER.match(line):
                if stack != ["DELAYFILE"]:
                    raise SdfError("header field outside the file header")
            elif line == "(DIVIDER /)":
                pass
            elif line.startswith("(TIMESCALE"):
                if line != "(TIMESCALE 1ps)":
                    raise SdfError(f"timescale {line} is not 1ps")
                seen_timescale = True
            elif line == "(CELL":
                if stack != ["DELAYFILE"]:
                    raise SdfError("CELL outside the file")
                stack.append("CELL")
                cell_type = None
                instance = None
            elif CELLTYPE.match(line):
                if stack[-1:] != ["CELL"]:
                    raise SdfError("CELLTYPE outside a CELL")
                cell_type = CELLTYPE.match(line).group(1)
            elif INSTANCE.match(line):
                if stack[-1:] != ["CELL"] or cell_type is None:
                    raise SdfError("INSTANCE outside a CELL or before its CELLTYPE")
                name = INSTANCE.match(line).group(1)
                instance = unescape(name) if name else ""
                if instance in design.cell_type and instance != "":
                    raise SdfError(f"instance {instance} appears twice")
                design.cell_type[instance] = cell_type
            elif line in ("(DELAY", "(TIMINGCHECK"):
                if stack[-1:] != ["CELL"] or instance is None:
                    raise SdfError(f"{line[1:]} outside a named CELL")
                stack.append(line[1:])
            elif line == "(ABSOLUTE":
                if stack[-1:] != ["DELAY"]:
                    raise SdfError("ABSOLUTE outside DELAY")
                stack.append("ABSOLUTE")
            elif line.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match or stack[-1:] != ["ABSOLUTE"]:
                    raise SdfError("unreadable INTERCONNECT")
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                rise = triple(match.groups()[2:5])
                fall = triple(match.groups()[5:8])
                if sink in design.driver:
                    raise SdfError(f"{sink[0]}/{sink[1]} has two drivers")
                design.driver[sink] = (source, corners(rise, fall), max(rise[2], fall[2]))
                design.wire_latest[sink] = latest(rise, fall)
                design.interconnects += 1
            elif line.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match or stack[-1:] != ["ABSOLUTE"]:
                    raise SdfError("unreadable IOPATH")
                groups = match.groups()
                source_pin = unescape(groups[1] or groups[2])
                sink_pin = unescape(groups[3])
                rise = triple(groups[4:7])
                fall = triple(groups[7:10])
                design.paths[instance].append((source_pin, sink_pin, corners(rise, fall), max(rise[2], fall[2])))
                arc = (instance, source_pin, sink_pin)
                slowest = latest(rise, fall)
                design.arc_latest[arc] = latest(design.arc_latest.get(arc, slowest), slowest)
            elif line.startswith("(SETUPHOLD"):
                match = SETUPHOLD.match(line)
                if not match or stack[-1:] != ["TIMINGCHECK"]:
                    raise SdfError("unreadable SETUPHOLD")
                groups = match.groups()
                setup = triple(groups[4:7])
                hold = triple(groups[7:10])
                design.checks[instance].append((unescape(groups[1]), unescape(groups[3]), groups[2], setup, hold))
            elif line == ")":
                if not stack:
                    raise SdfError("unbalanced closing bracket")
                stack.pop()
            else:
                raise SdfError("unparsed line")
        except SdfError as error:
            raise SdfError(f"{where}: {error}: {line[:120]}") from None
    if stack:
        raise SdfError(f"{path}: file ends inside {stack[-1]}")
    if not seen_timescale:
        raise SdfError(f"{path}: no TIMESCALE")
    if design.interconnects == 0:
        raise SdfError(f"{path}: no INTERCONNECT section")
    for (instance, _), ((source, _), _, _) in design.driver.items():
        for name in (instance, source):
            if name not in design.cell_type:
                raise SdfError(f"{path}: {name} is connected but has no CELL section")
    return design


class Timing:
    """Clock arrivals and earliest and latest data arrivals, tagged by launching clock."""

    def __init__(self, design, unclocked_sources=None):
        self.design = design
        self.unclocked_sources = unclocked_sources or {}
        self.clock_pins = defaultdict(set)
        for instance, checks in design.checks.items():
            for _, clock, _, _, _ in checks:
                self.clock_pins[instance].add(clock)
        self.clock_cache = {}
        self.launches = 0
        self.early = {}
        self.late = {}
        self.arcs_into = None
        self._propagate()

    def clock(self, instance, pin):
        """Root, arrival per corner (min, typ, max) and latest arrival of the clock at a pin."""
        root, early, late = self.clock_window(instance, pin)
        return root, early, late[2]

    def clock_window(self, instance, pin):
        """Root and earliest and latest arrival per corner of the clock at a pin."""
        key = (instance, pin)
        if key in self.clock_cache:
            return self.clock_cache[key]
        self.clock_cache[key] = None
        if key not in self.design.driver:
            result = (f"{instance}/{pin}", (0.0, 0.0, 0.0), (0.0, 0.0, 0.0))
        else:
            (source, source_pin), wire, _ = self.design.driver[key]
            wire_late = self.design.wire_latest[key]
            inputs = [(pin_in, delay, self.design.arc_latest[(source, pin_in, pin_out)])
                      for pin_in, pin_out, delay, _ in self.design.paths.get(source, []) if pin_out == source_pin]
            if not inputs:
                result = (f"{source}/{source_pin}", wire, wire_late)
            else:
                results = []
                for pin_in, delay, late in inputs:
                    upstream = self.clock_window(source, pin_in)
                    if upstream is None:
                        raise SdfError(f"clock path through {source} loops")
                    results.append((upstream[0], add(add(upstream[1], delay), wire),
                                    add(add(upstream[2], late), wire_late)))
                roots = {root for root, _, _ in results}
                if len(roots) != 1:
                    raise SdfError(f"clock at {instance}/{pin} comes from several roots: {', '.join(sorted(roots))}")
                result = (results[0][0], tuple(min(r[1][i] for r in results) for i in range(3)),
                          tuple(max(r[2][i] for r in results) for i in range(3)))
        self.clock_cache[key] = result
        return result

    def _propagate(self):
        design = self.design
        edges = defaultdict(list)
        indegree = defaultdict(int)
        nodes = set()

        # Wires and combinational arcs
        for sink, (source, delay, late) in design.driver.items():
            edges[source].append((sink, delay, late))
            indegree[sink] += 1
            nodes.update((source, sink))
        for instance, paths in design.paths.items():
            clocks = self.clock_pins.get(instance, set())
            for pin_in, pin_out, delay, late in paths:
                if pin_in in clocks:
                    continue
                source, sink = (instance, pin_in), (instance, pin_out)
                edges[source].append((sink, delay, late))
                indegree[sink] += 1
                nodes.update((source, sink))

        # Launch at every clocked output
        for instance, paths in design.paths.items():
            clocks = self.clock_pins.get(instance, set())
            for pin_in, pin_out, delay, late in paths:
                if pin_in not in clocks:
                    continue
                root, clock_arrival, _ = self.clock(instance, pin_in)
                node = (instance, pin_out)
                self._merge(node, {root: add(clock_arrival, delay)}, {root: late})
                self.launches += 1

        # Launch at the named asynchronous outputs, such as a PLL lock
        for (instance, pin), _ in list(edges.items()):
            if pin in self.unclocked_sources.get(design.cell_type.get(instance), ()):
                self._merge((instance, pin), {f"{instance}/{pin}": (0.0, 0.0, 0.0)}, {f"{instance}/{pin}": 0.0})
                self.launches += 1

        # Walk the graph in topological order
        queue = deque(node for node in nodes if indegree[node] == 0)
        done = 0
        while queue:
            node = queue.popleft()
            done += 1
            early = self.early.get(node)
            late = self.late.get(node)
            for sink, wire, wire_late in edges.get(node, []):
                if early:
                    self._merge(sink, {root: add(value, wire) for root, value in early.items()},
                                {root: value + wire_late for root, value in late.items()})
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    queue.append(sink)
        if done != len(nodes):
            stuck = sorted(node for node in nodes if indegree[node] > 0)[:5]
            raise SdfError("combinational loop through " + ", ".join(f"{i}/{p}" for i, p in stuck))

    def _merge(self, node, early, late):
        old_early = self.early.setdefault(node, {})
        old_late = self.late.setdefault(node, {})
        for root, value in early.items():
            if root not in old_early:
                old_early[root] = value
            else:
                old_early[root] = tuple(min(a, b) for a, b in zip(old_early[root], value))
        for root, value in late.items():
            if root not in old_late or value > old_late[root]:
                old_late[root] = value

    def window(self, instance, pin, root):
        """Earliest and latest arrival per corner at a pin of the data that one clock root launches."""
        # Count the launch clock arrival at both ends, unlike the late arrivals of the graph walk
        if self.arcs_into is None:
            self.arcs_into = defaultdict(list)
            for cell, paths in self.design.paths.items():
                for pin_in, pin_out, delay, _ in paths:
                    self.arcs_into[(cell, pin_out)].append((pin_in, delay, self.design.arc_latest[(cell, pin_in, pin_out)]))
        found = {}
        stack = [(instance, pin)]
        while stack:
            node = stack[-1]
            if node in found:
                stack.pop()
                continue
            if root not in self.early.get(node, {}):
                found[node] = None
                stack.pop()
                continue

            # Gather the arrivals of every input of the node
            starts = []
            upstream = []
            if node in self.design.driver:
                source, wire, _ = self.design.driver[node]
                upstream.append((source, wire, self.design.wire_latest[node]))
            else:
                cell, out_pin = node
                for pin_in, delay, late in self.arcs_into.get(node, []):
                    if pin_in in self.clock_pins.get(cell, ()):
                        clock_root, clock_early, clock_late = self.clock_window(cell, pin_in)
                        if clock_root == root:
                            starts.append((add(clock_early, delay), add(clock_late, late)))
                    else:
                        upstream.append(((cell, pin_in), delay, late))
                if f"{cell}/{out_pin}" == root:
                    starts.append(((0.0, 0.0, 0.0), (0.0, 0.0, 0.0)))
            pending = [source for source, _, _ in upstream if source not in found]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            for source, delay, late in upstream:
                if found[source] is not None:
                    starts.append((add(found[source][0], delay), add(found[source][1], late)))
            if not starts:
                found[node] = None
            else:
                found[node] = (tuple(min(start[0][i] for start in starts) for i in range(3)),
                               tuple(max(start[1][i] for start in starts) for i in range(3)))
        return found[(instance, pin)]

    def endpoints(self):
        """Every timing check: instance, data pin, clock pin, edge, setup and hold triples."""
        for instance, checks in self.design.checks.items():
            for data_pin, clock_pin, edge, setup, hold in checks:
                yield instance, data_pin, clock_pin, edge, setup, hold
