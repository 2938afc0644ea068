# Carry chain clean-up before packing

# nextpnr-ecp5 gives every carry output that drives a net a feed-out cell, even when the net has
# no load, and every chain whose carry input is a constant a feed-in cell. Each costs two logic
# cells, which on the many short adders of the patch slices is more than a tenth of the device.
# This script runs as nextpnr's --pre-pack step. It leaves the function unchanged.

import json
import os

MAX_CHAIN = 24


def entries(mapping):
    # nextpnr's map iterators lack __iter__, so a for loop cannot take them
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


# Write the netlist as Yosys JSON
# Only when CARRY_CHAINS_DUMP names a folder, for the equivalence check of the clean-up.
def dump(stage):
    folder = os.environ.get("CARRY_CHAINS_DUMP")
    if not folder:
        return
    directions = {"PORT_IN": "input", "PORT_OUT": "output", "PORT_INOUT": "inout"}
    bits = {}
    cells = {}
    for name, cell in ctx.cells:
        parameters = {key: value for key, value in entries(cell.params)}
        entry = {"type": cell.type, "parameters": parameters, "attributes": {}, "port_directions": {},
                 "connections": {}}
        for port, info in entries(cell.ports):
            entry["port_directions"][port] = directions[str(info.type).split(".")[-1]]
            if info.net is not None:
                entry["connections"][port] = [bits.setdefault(info.net.name, len(bits) + 2)]
        cells[name] = entry
    for name, net in ctx.nets:
        bits.setdefault(name, len(bits) + 2)
    netnames = {name: {"hide_name": 0, "bits": [bit]} for name, bit in bits.items()}
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
              "netnames": netnames}
    path = os.path.join(folder, f"{stage}.json")
    with open(path, "w") as stream:
        json.dump({"creator": "syn/carry_chains.py", "modules": {"netlist": module}}, stream)
    print(f"carry_chains: {len(cells)} cells and {len(bits)} nets written to {path}")


def chain_group(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def constant_zero(net):
    return net is not None and net.driver.cell is not None and net.driver.cell.type == "GND"


# Clocks of the registers that a chain's cells load or are loaded from, directly or through one
# LUT
def neighbour_clocks(cell):
    clocks = set()
    for port in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "S0", "S1"):
        net = cell.ports[port].net
        if net is None:
            continue
        ends = [net.driver] if port[0] != "S" else [net.users[i] for i in range(len(net.users))]
        for end in ends:
            other = end.cell
            if other is None:
                continue
            if other.type == "TRELLIS_FF":
                clocks.add(other.ports["CLK"].net.name if other.ports["CLK"].net else None)
            elif other.type == "LUT4":
                through = other.ports["Z"].net if port[0] == "S" else None
                if port[0] != "S":
                    for lut_input in ("A", "B", "C", "D"):
                        source = other.ports[lut_input].net
                        if source is not None and source.driver.cell is not None \
                                and source.driver.cell.type == "TRELLIS_FF":
                            flop = source.driver.cell
                            clocks.add(flop.ports["CLK"].net.name if flop.ports["CLK"].net else None)
                elif through is not None:
                    for i in range(len(through.users)):
                        flop = through.users[i].cell
                        if flop is not None and flop.type == "TRELLIS_FF":
                            clocks.add(flop.ports["CLK"].net.name if flop.ports["CLK"].net else None)
    return clocks


def chain_clock(cells):
    clocks = set()
    for name in cells:
        clocks |= neighbour_clocks(carries[name])
    return next(iter(clocks)) if len(clocks) == 1 and None not in clocks else None


# Whether every sum and carry output of a chain ends at a flip-flop. A join is timed as a path
# from the earlier chain's inputs to the later chain's outputs, so a chain that receives a join
# must not feed logic that could lead back to the earlier chain, which would be a combinational
# loop for the timing analysis.
def registered_outputs(cells):
    for name in cells:
        for port in ("S0", "S1", "COUT"):
            net = carries[name].ports[port].net
            if net is None:
                continue
            for i in range(len(net.users)):
                user = net.users[i]
                if user.cell is None:
                    return False
                if user.cell.type == "CCU2C" and port == "COUT" and user.port == "CIN":
                    continue
                if user.cell.type != "TRELLIS_FF":
                    return False
    return True


def spare_top(cell):
    sum_net = cell.ports["S1"].net
    return (sum_net is None or len(sum_net.users) == 0) and cell.ports["COUT"].net is None


dump("before")

carries = {}
for name, cell in ctx.cells:
    if cell.type == "CCU2C":
        carries[name] = cell

# Disconnect carry outputs that drive nothing
dropped = 0
for name, cell in carries.items():
    net = cell.ports["COUT"].net
    if net is not None and len(net.users) == 0:
        ctx.disconnectPort(name, "COUT")
        dropped += 1
print(f"carry_chains: {dropped} unloaded carry outputs disconnected")

# Follow the chains
following = {}
for name, cell in carries.items():
    net = cell.ports["CIN"].net
    if net is not None and net.driver.cell is not None and net.driver.cell.type == "CCU2C" \
            and net.driver.port == "COUT":
        following[net.driver.cell.name] = name
chains = []
for name in sorted(set(carries) - set(following.values())):
    cells = [name]
    while cells[-1] in following:
        cells.append(following[cells[-1]])
    chains.append(cells)
print(f"carry_chains: {len(chains)} chains")

# Join chains of one hierarchy level and clock
# The upper half of a chain's last cell is spare when the adder has an odd width. With an
# all-zero function it neither propagates nor generates, so its carry output is a constant zero
# that can start a chain of the same unit in place of a feed-in cell. A joined chain is built
# from chains that end in a spare half while they fit, and is closed by one that does not.
joined = 0


def join(earlier, later):
    global joined
    tail = carries[earlier[-1]]
    tail.setParam("INIT1", "0000000000000000")
    tail.setParam("INJECT1_1", "NO")
    net = ctx.createNet(f"$carry_join{joined}")
    ctx.connectPort(net.name, earlier[-1], "COUT")
    ctx.disconnectPort(later[0], "CIN")
    ctx.connectPort(net.name, later[0], "CIN")
    joined += 1


# A joined chain is timed as one path, so only chains of one clock are joined.
groups = {}
for cells in chains:
    clock = chain_clock(cells)
    if clock is not None:
        groups.setdefault((chain_group(cells[0]), clock), []).append(cells)

for group in sorted(groups):
    members = groups[group]
    open_ends = [cells for cells in members if spare_top(carries[cells[-1]])]
    closed = [cells for cells in members if not spare_top(carries[cells[-1]])]
    free = set(id(cells) for cells in members
               if constant_zero(carries[cells[0]].ports["CIN"].net) and registered_outputs(cells))
    while open_ends:
        current = open_ends.pop(0)
        free.discard(id(current))
        length = len(current)
        while True:
            pick = None
            for pool in (open_ends, closed):
                pick = next((cells for cells in pool
                             if id(cells) in free and length + len(cells) <= MAX_CHAIN), None)
                if pick is not None:
                    break
            if pick is None:
                break
            pool.remove(pick)
            free.discard(id(pick))
            join(current, pick)
            length += len(pick)
            current = pick
            if not spare_top(carries[pick[-1]]):
                break
print(f"carry_chains: {joined} chains joined to the spare half of another")

dump("after")
