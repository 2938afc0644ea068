#!/usr/bin/env python3
# Reset-less loads behind an asynchronous reset
"""Find every register or RAM write without a reset whose load depends on an asynchronous reset.

A register without a reset must load all of its bits or none of them, whenever a reset asserts
relative to its clock. Its enable and data must therefore not depend, through logic alone, on a
net that asserts a reset asynchronously or on a register of its own clock that such a reset
clears. The script reads the register-level netlist of syn/reset_loads.tcl and traces the
enable, data and address inputs of every such register and RAM write port back to the
registers and ports that drive them. Registers of another clock are crossings and are left to
the crossing list of the clock and reset plan.
"""
import argparse
import json
import re
import sys
import time
from collections import defaultdict

RESET_LESS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_RESET = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
ASYNC_PORTS = {"$adff": ("ARST",), "$adffe": ("ARST",), "$dffsr": ("SET", "CLR"),
               "$dffsre": ("SET", "CLR"), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",)}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bweqx", "$bwmux"}


class NetlistError(Exception):
    pass


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise NetlistError(f"{path}: module {top} has no cells")
        blackboxes = {name for name, body in modules.items()
                      if body.get("attributes", {}).get("blackbox") or not body.get("cells")
                      and name != top}
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                old = self.names.get(bit)
                if old is None or (old[0] and not hidden) or (old[0] == hidden and len(label) < len(old[1])):
                    self.names[bit] = (hidden, label)
        self.driver = {}
        self.registers = []
        self.writes = []
        self.async_nets = set()
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            connections = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in LATCHES:
                raise NetlistError(f"latch {name} ({kind}) in the netlist")
            if kind.startswith("$") and kind not in RESET_LESS | ASYNC_RESET | BITWISE \
                    and not kind.startswith("$mem") and not directions:
                unknown.add(kind)
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)
            if kind in RESET_LESS or kind in ASYNC_RESET:
                self.registers.append(name)
            if kind in ASYNC_RESET:
                for port in ASYNC_PORTS[kind]:
                    bits = connections[port]
                    if not constant(bits):
                        self.async_nets.update(bit for bit in bits if not isinstance(bit, str))
            if kind == "$mem_v2":
                self.writes.append(name)
            if not kind.startswith("$") and kind not in blackboxes and kind not in modules:
                unknown.add(kind)
        if unknown:
            raise NetlistError("cells of unknown kind: " + ", ".join(sorted(unknown)))

    def name(self, bit):
        entry = self.names.get(bit)
        return entry[1] if entry else f"net {bit}"


def clock_of(cell, port="CLK"):
    bits = cell["connections"].get(port, [])
    return tuple(bits)


def reset_cleared(cell):
    kind = cell["type"]
    if kind not in ASYNC_RESET:
        return False
    return any(not constant(cell["connections"][port]) for port in ASYNC_PORTS[kind])


class Tracer:
    """Registers and reset nets behind each net bit, through logic only."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def sources(self, start):
        """Return a frozenset of ('reg', cell, bit) and ('net', bit) behind the bit."""
        netlist = self.netlist
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            driver = netlist.driver.get(bit)
            own = frozenset([("net", bit)]) if bit in netlist.async_nets else frozenset()
            if isinstance(bit, str) or driver is None:
                self.memo[bit] = own
                continue
            name, port = driver
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in RESET_LESS or kind in ASYNC_RESET or kind == "$mem_v2" \
                    or not kind.startswith("$"):
                self.memo[bit] = own | frozenset([("reg", name, bit)])
                continue
            inputs = self.inputs_for(cell, port, bit)
            if not expanded:
                stack.append((bit, True))
                stack.extend((item, False) for item in inputs
                             if not isinstance(item, str) and item not in self.memo)
                continue
            found = set(own)
            for item in inputs:
                if not isinstance(item, str):
                    found |= self.memo[item]
            self.memo[bit] = frozenset(found)
        return self.memo[start]

    def inputs_for(self, cell, port, bit):
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in BITWISE:
            index = connections[port].index(bit)
            chosen = []
            for name, bits in connections.items():
                if directions.get(name) != "input":
                    continue
                if name == "S" and kind == "$mux":
                    chosen.extend(bits)
                elif len(bits) == len(connections[port]):
                    chosen.append(bits[index])
                else:
                    chosen.extend(bits)
            return chosen
        return [item for name, bits in connections.items() if directions.get(name) == "input"
                for item in bits]


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def port_slice(cell, pin, port, count):
    bits = cell["connections"].get(pin, [])
    if count == 0 or len(bits) % count:
        raise NetlistError(f"{pin} of {cell.get('parameters', {}).get('MEMID')} does not split into {count} ports")
    width = len(bits) // count
    return bits[port * width:(port + 1) * width]


def synchronous(netlist, bit, clock):
    """A reset net is synchronous to a clock when a register of that clock drives it."""
    driver = netlist.driver.get(bit)
    if driver is None:
        return False
    cell = netlist.cells[driver[0]]
    return cell["type"] in RESET_LESS and clock_of(cell) == clock


def check(netlist, waivers):
    tracer = Tracer(netlist)
    findings = defaultdict(set)
    checked = 0
    sinks = []
    for name in netlist.registers:
        cell = netlist.cells[name]
        if cell["type"] not in RESET_LESS:
            continue
        ports = [port for port in ("D", "EN", "SRST", "CE") if port in cell["connections"]]
        sinks.append((name, cell, clock_of(cell), ports, cell["connections"]["Q"]))
    for name in netlist.writes:
        cell = netlist.cells[name]
        label = f"memory {cell.get('parameters', {}).get('MEMID', name)}"
        for kind in ("WR", "RD"):
            count = parameter(cell, f"{kind}_PORTS")
            clocked = parameter(cell, f"{kind}_CLK_ENABLE") if kind == "RD" else (1 << count) - 1
            for port in range(count):
                if not clocked >> port & 1:
                    continue
                inputs = [bit for pin in (f"{kind}_EN", f"{kind}_ADDR", f"{kind}_DATA")
                          if kind == "WR" or pin != "RD_DATA"
                          for bit in port_slice(cell, pin, port, count)]
                clock = tuple(port_slice(cell, f"{kind}_CLK", port, count))
                sinks.append((f"{label} {'write' if kind == 'WR' else 'read'} port {port}",
                              cell, clock, inputs, None))
    for name, cell, clock, ports, q_bits in sinks:
        checked += 1
        if q_bits is None:
            inputs = ports
            label = name
        else:
            inputs = [bit for port in ports for bit in cell["connections"][port]]
            label = netlist.name(q_bits[0])
        for bit in inputs:
            if isinstance(bit, str):
                continue
            for source in tracer.sources(bit):
                if source[0] == "net":
                    if not synchronous(netlist, source[1], clock):
                        findings[label].add(("reset", netlist.name(source[1])))
                    continue
                source_cell = netlist.cells[source[1]]
                if source_cell["type"] not in ASYNC_RESET or not reset_cleared(source_cell):
                    continue
                if clock_of(source_cell) != clock:
                    continue
                findings[label].add(("register", netlist.name(source[2])))
    reported = {}
    waived = {}
    used = set()
    for label, sources in findings.items():
        match = next((pattern for pattern, reason in waivers if re.fullmatch(pattern, label)), None)
        if match:
            used.add(match)
            waived[label] = sources
        else:
            reported[label] = sources
    unused = [pattern for pattern, reason in waivers if pattern not in used]
    return checked, reported, waived, unused


def read_waivers(path):
    waivers = []
    if not path:
        return waivers
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if " | " not in line:
                raise NetlistError(f"{path}:{number}: expected 'pattern | reason'")
            pattern, reason = (part.strip() for part in line.split(" | ", 1))
            if not pattern or not reason:
                raise NetlistError(f"{path}:{number}: empty pattern or reason")
            try:
                re.compile(pattern)
            except re.error as error:
                raise NetlistError(f"{path}:{number}: {error}") from None
            waivers.append((pattern, reason))
    return waivers


def group(label):
    return re.sub(r"\[\d+\]", "", label)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON written by syn/reset_loads.tcl")
    parser.add_argument("--top", default="sector_trigger_top")
    parser.add_argument("--waivers", help="file of 'pattern | reason' lines")
    parser.add_argument("--details", action="store_true", help="list every source")
    args = parser.parse_args()
    started = time.time()
    try:
        netlist = Netlist(args.netlist, args.top)
        waivers = read_waivers(args.waivers)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"reset loads: FAIL: {error}")
        return 1
    print(f"reset loads: {len(netlist.registers)} registers, {len(netlist.writes)} RAMs, "
          f"{len(netlist.async_nets)} asynchronous reset nets")
    checked, reported, waived, unused = check(netlist, waivers)
    groups = defaultdict(lambda: [0, set()])
    for label, sources in reported.items():
        entry = groups[group(label)]
        entry[0] += 1
        entry[1].update((kind, group(name)) for kind, name in sources)
    for name, (bits, sources) in sorted(groups.items()):
        print(f"reset loads: {name} loads behind "
              + ", ".join(f"{kind} {source}" for kind, source in sorted(sources)[:6])
              + (f" and {len(sources) - 6} more" if len(sources) > 6 else ""))
    for name in sorted({group(label) for label in waived}):
        print(f"reset loads: waived {name}")
    print(f"reset loads: {checked} loads checked in {time.time() - started:.0f} s, "
          f"{len(reported)} behind a reset in {len(groups)} groups, {len(waived)} waived")
    for pattern in unused:
        print(f"reset loads: waiver {pattern} matches no load")
    if reported or unused:
        print("reset loads: FAIL")
        return 1
    print("reset loads: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
