#!/usr/bin/env python3
# ============================================================================
# cone_patch.py
# Changed register cones of a new netlist, as a layout patch
# ============================================================================

import argparse
import fnmatch
import re
import sys

from netlist import Graph, Leaves, Netlist, Simulator, load_cells

parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed netlist of the base revision")
parser.add_argument("base_synth", help="synthesized netlist of the base revision")
parser.add_argument("revised", help="synthesized netlist of the new revision")
parser.add_argument("--patch", required=True, help="Tcl patch for the layout session")
parser.add_argument("--report", required=True)
parser.add_argument("--max-cells", type=int, default=200)
arguments = parser.parse_args()

cells = load_cells()
base = Graph(Netlist(arguments.base), cells)
revised = Graph(Netlist(arguments.revised), cells)

# Both netlists see the same register states, macro outputs and inputs.
leaves = Leaves()
base_sim = Simulator(base, leaves)
revised_sim = Simulator(revised, leaves)
mask = base_sim.mask

CLOCK_PINS = {"CLK", "clk", "SE", "SI"}

# Scan ports are tied in synthesis and driven by the chains in the layout.
INSERTED_PORTS = ["scan_out*"]

# ----------------------------------------------------------------------------
# Structure of both synthesized netlists
# ----------------------------------------------------------------------------

def function_name(master):
    """Cell master without drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)


class Structure:
    """Hash of each net's cone, with registers, macros and ports as leaves."""

    def __init__(self, graph):
        self.graph = graph
        self.hashes = {}
        self.nets = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            source = self.graph.driver.get(current)
            if source is None:
                self.hashes[current] = ("const", current)
            elif source[0] is None:
                self.hashes[current] = ("port", source[1])
            elif self.graph.kind(source[0]) != "logic":
                self.hashes[current] = ("leaf", source[0], source[1])
            else:
                inst = self.graph.netlist.instances[source[0]]
                cell = cells[inst.master]
                inputs = [(pin, inst.pins.get(pin)) for pin in cell.inputs]
                missing = [n for _, n in inputs if n is not None and n not in self.hashes]
                if missing:
                    stack.extend(missing)
                    continue
                self.hashes[current] = hash((function_name(inst.master), source[1],
                                             tuple((pin, self.hashes.get(n)) for pin, n in inputs)))
            self.nets.setdefault(self.hashes[current], current)
            stack.pop()
        return self.hashes[net]


def support(graph, net, memo):
    """Registers, macro pins and ports that a net's cone reads."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = graph.driver.get(current)
        if source is None:
            memo[current] = frozenset()
        elif source[0] is None:
            memo[current] = frozenset([source[1]])
        elif graph.kind(source[0]) != "logic":
            memo[current] = frozenset([(source[0], source[1])])
        else:
            inst = graph.netlist.instances[source[0]]
            inputs = [inst.pins[pin] for pin in cells[inst.master].inputs if pin in inst.pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs])
        stack.pop()
    return memo[net]


base_synth = Graph(Netlist(arguments.base_synth), cells)
base_synth_sim = Simulator(base_synth, leaves)
base_structure = Structure(base_synth)
revised_structure = Structure(revised)
for net in base_synth.driver:
    base_structure.of(net)

# ----------------------------------------------------------------------------
# Points that differ
# ----------------------------------------------------------------------------

targets = []
new_registers = []
for name, inst in sorted(revised.netlist.instances.items()):
    kind = revised.kind(name)
    if kind not in ("sequential", "macro"):
        continue
    if name not in base.netlist.instances:
        if kind != "sequential":
            sys.exit(f"new macro {name} cannot be added by an ECO")
        new_registers.append(name)
        continue
    for pin, net in sorted(inst.pins.items()):
        if pin in CLOCK_PINS or (name, pin) in revised.driver.values():
            continue
        targets.append((name, pin, net))
for port, kind in revised.netlist.port_bits():
    if kind == "output" and not any(fnmatch.fnmatch(port, pattern) for pattern in INSERTED_PORTS):
        targets.append((None, port, port))

changed_points = []
base_support = {}
revised_support = {}
for inst_name, pin, net in targets:
    if inst_name is None:
        base_net = pin
    else:
        base_net = base_synth.netlist.instances[inst_name].pins.get(pin)
        if base_net is None:
            sys.exit(f"{inst_name}/{pin} is not connected in the base netlist")
    if base_structure.of(base_net) == revised_structure.of(net):
        continue
    if base_synth_sim.value(base_net) != revised_sim.value(net) or \
            support(base_synth, base_net, base_support) != support(revised, net, revised_support):
        changed_points.append((inst_name, pin, net))

# ----------------------------------------------------------------------------
# Simulation signatures of the layout's nets
# ----------------------------------------------------------------------------

# Nets of the clock tree are left out: clock pins, gate outputs and the
# buffers between them.
clock_nets = set()
for inst in base.netlist.instances.values():
    for pin in ("CLK", "clk", "GCLK"):
        if pin in inst.pins:
            clock_nets.add(inst.pins[pin])
growing = True
while growing:
    growing = False
    for net in list(clock_nets):
        source = base.driver.get(net)
        if source and source[0] and base.kind(source[0]) == "logic":
            inst = base.netlist.instances[source[0]]
            for pin, input_net in inst.pins.items():
                if pin != source[1] and input_net not in clock_nets:
                    clock_nets.add(input_net)
                    growing = True

signatures = {}
for net, (inst_name, pin) in base.driver.items():
    if net in clock_nets:
        continue
    if inst_name is not None and base.kind(inst_name) not in ("logic", "sequential", "macro", "tie"):
        continue
    signatures.setdefault(base_sim.value(net), []).append(net)


def best_tap(nets):
    """The least loaded of equal nets, a port's own net last."""
    def key(net):
        return (base.driver[net][0] is None, len(base.loads.get(net, [])), net)
    return sorted(nets, key=key)[0]


# ----------------------------------------------------------------------------
# Cones to build
# ----------------------------------------------------------------------------

lines = []
new_cells = []
taps = {}
built = {}
counter = {"cell": 0, "net": 0}
mismatches = []


def new_net():
    counter["net"] += 1
    name = f"eco_net_{counter['net']}"
    lines.append(f"eco_net {name}")
    return name


def layout_net(net, revised_net):
    """The routed net of a base netlist net, where the layout still has its
    driver under the same name and the two agree in simulation."""
    source = base_synth.driver.get(net)
    if source is None:
        return None
    if source[0] is None:
        candidate = source[1]
    else:
        inst = base.netlist.instances.get(source[0])
        if inst is None:
            return None
        candidate = inst.pins.get(source[1])
    if candidate is None or candidate not in base.driver:
        return None
    if base_sim.value(candidate) != revised_sim.value(revised_net):
        mismatches.append(revised_net)
        return None
    return candidate


def realize(net, root=False):
    """A layout net equal to the revised net, built where none exists."""
    if net in built:
        return built[net]
    source = revised.driver.get(net)
    inst_name = source[0] if source else None
    if inst_name in new_registers:
        built[net] = new_register_output(inst_name, source[1])
        return built[net]
    if not root:
        structure = revised_structure.of(net)
        if structure in base_structure.nets:
            tap = layout_net(base_structure.nets[structure], net)
            if tap is not None:
                taps[net] = tap
                built[net] = tap
                return tap
        vector = revised_sim.value(net)
        if vector in signatures:
            tap = best_tap(signatures[vector])
            taps[net] = tap
            built[net] = tap
            return tap
    if inst_name is None or revised.kind(inst_name) != "logic":
        sys.exit(f"net {net} has no equal in the base layout and no gate to copy")
    inst = revised.netlist.instances[inst_name]
    output = new_net()
    built[net] = output
    pins = {}
    for pin, input_net in inst.pins.items():
        if pin == source[1]:
            pins[pin] = output
        elif pin in cells[inst.master].outputs:
            continue
        else:
            pins[pin] = realize(input_net)
    add_cell(inst.master, pins)
    return output


def add_cell(master, pins):
    counter["cell"] += 1
    name = f"eco_cell_{counter['cell']}"
    new_cells.append(name)
    connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
    lines.append(f"eco_cell {name} {master} {{{connections}}}")


register_outputs = {}


def new_register_output(inst_name, pin):
    key = (inst_name, pin)
    if key not in register_outputs:
        register_outputs[key] = new_net()
    return register_outputs[key]


# Nets of the new registers come first, so that their own cones can use them.
for name in new_registers:
    inst = revised.netlist.instances[name]
    for pin in cells[inst.master].outputs:
        if pin in inst.pins:
            new_register_output(name, pin)

rewires = []
for inst_name, pin, net in changed_points:
    rewires.append((inst_name, pin, realize(net, root=True)))

flops = []
for name in new_registers:
    inst = revised.netlist.instances[name]
    match = re.match(r"^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$", inst.master)
    if not match:
        sys.exit(f"new register {name} is a {inst.master}, not a plain flip-flop")
    clock_source = revised.driver.get(inst.pins["CLK"])
    if clock_source is None or clock_source[0] is not None or clock_source[1] != "clk":
        sys.exit(f"new register {name} is not clocked by the clk port")
    data = realize(inst.pins["D"])
    output = new_register_output(name, "QN")
    flops.append((name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", data, output))

for inst_name, pin, net in rewires:
    if inst_name is None:
        lines.append(f"eco_port {pin} {net}")
    else:
        lines.append(f"eco_rewire {{{inst_name}}} {pin} {net}")
for name, master, data, output in flops:
    lines.append(f"eco_flop {{{name}}} {master} {data} {output}")

# ----------------------------------------------------------------------------
# Patch and report
# ----------------------------------------------------------------------------

with open(arguments.patch, "w") as handle:
    handle.write("# Generated by eco/cone_patch.py from\n")
    handle.write(f"#   {arguments.base}\n#   {arguments.revised}\n")
    for line in lines:
        handle.write(line + "\n")

with open(arguments.report, "w") as handle:
    handle.write(f"base       {arguments.base}\n")
    handle.write(f"revised    {arguments.revised}\n")
    handle.write(f"patterns   {leaves.width} in {leaves.batches} biased batches\n\n")
    handle.write(f"{'points that differ':32s} {len(changed_points)}\n")
    handle.write(f"{'new registers':32s} {len(new_registers)}\n")
    handle.write(f"{'new gates':32s} {len(new_cells)}\n")
    handle.write(f"{'taps that disagreed':32s} {len(mismatches)}\n")
    handle.write(f"{'nets tapped':32s} {len(set(taps.values()))}\n\n")
    handle.write("Points that differ\n")
    for inst_name, pin, _ in changed_points:
        handle.write(f"  {inst_name or 'port'} {pin}\n")
    handle.write("\nNew registers\n")
    for name, master, _, _ in flops:
        handle.write(f"  {name} {master}\n")
    handle.write("\nTaps (revised net -> base net)\n")
    for net, tap in sorted(taps.items()):
        handle.write(f"  {net:24s} {tap}\n")

added = len(new_cells) + len(flops)
print(f"cone_patch: {len(changed_points)} points differ, {len(new_registers)} new registers, "
      f"{len(new_cells)} new gates, {len(set(taps.values()))} nets tapped")
if added > arguments.max_cells:
    sys.exit(f"cone_patch: {added} cells added, over the limit of {arguments.max_cells}")
