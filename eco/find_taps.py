#!/usr/bin/env python3
# ============================================================================
# find_taps.py
# Failure-bit nets of the walker's frozen netlist
# ============================================================================

import argparse
import sys

from netlist import Graph, Netlist, Simulator, load_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
arguments = parser.parse_args()

cells = load_cells()
netlist = Netlist(arguments.netlist)
graph = Graph(netlist, cells)
simulator = Simulator(graph)
mask = simulator.mask

# ----------------------------------------------------------------------------
# Reference functions
# ----------------------------------------------------------------------------

BANK = "u_node_banks.g_bank[{}].u_bank.u_macro"
LINK, LAST, HAS_BYPASS = 0, 48, 49


def state(name):
    matches = [inst for inst in netlist.instances if inst.startswith(name + "$") or inst == name]
    if len(matches) != 1:
        sys.exit(f"register {name}: {len(matches)} matches")
    return simulator.leaf(("state", matches[0]))


def read_bit(bank, bit):
    return simulator.leaf(("macro", BANK.format(bank), f"rd_out[{bit}]"))


def select(bits, inputs):
    """inputs[index] chosen by the bit vectors of index, lowest first."""
    result = 0
    for index, value in enumerate(inputs):
        term = mask
        for position, bit in enumerate(bits):
            term &= bit if (index >> position) & 1 else ~bit & mask
        result |= term & value
    return result


snapshot = [state(f"u_walk_loop.snapshot[{i}]") for i in range(64)]
current_bank = [state(f"u_walk_loop.current_pointer[{i}]") for i in range(3)]

references = {}
failed = []
has_bypass = []
for bank in range(8):
    link = [read_bit(bank, LINK + i) for i in range(6)]
    failed.append(select(link, snapshot))
    has_bypass.append(read_bit(bank, HAS_BYPASS))
    references[f"failed[{bank}]"] = failed[bank]
    references[f"take_bypass[{bank}]"] = failed[bank] & has_bypass[bank]
    references[f"unprotected[{bank}]"] = failed[bank] & ~has_bypass[bank] & mask
node_failed = select(current_bank, failed)
node_has_bypass = select(current_bank, has_bypass)
references["node_failed"] = node_failed
references["node_take_bypass"] = node_failed & node_has_bypass
references["node_unprotected"] = node_failed & ~node_has_bypass & mask
node_link = [select(current_bank, [read_bit(bank, LINK + i) for bank in range(8)]) for i in range(6)]
for i in range(6):
    references[f"node_link[{i}]"] = node_link[i]
references["node_has_bypass"] = node_has_bypass

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

lookup = {}
for name, vector in references.items():
    lookup.setdefault(vector, []).append((name, "true"))
    lookup.setdefault(~vector & mask, []).append((name, "inverted"))

found = {name: [] for name in references}
for net, (inst_name, pin) in graph.driver.items():
    if inst_name is None or graph.kind(inst_name) != "logic":
        continue
    vector = simulator.value(net)
    for name, sense in lookup.get(vector, []):
        inst = netlist.instances[inst_name]
        found[name].append((net, sense, inst_name, inst.master))

print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {simulator.width} random patterns")
print(f"{'function':20s} {'nets':>5s}  first nets (sense, driver)")
for name in references:
    rows = found[name]
    text = ", ".join(f"{net} ({sense}, {master})" for net, sense, _, master in rows[:3])
    print(f"{name:20s} {len(rows):5d}  {text}")
