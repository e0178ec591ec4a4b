#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py
# Joins the top and partition SPEF files into one
# ============================================================================

import argparse
import re
import sys

# A net that crosses a partition edge is split between two files: the top
# part ends at the partition pin, and the partition part starts at its port.
# Read one file at a time, OpenSTA keeps them as two networks and leaves the
# loads of the far side unannotated. Here the two parts become one network,
# joined at a new internal node in place of the partition pin.

JOIN_INDEX = 100000000
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.capacitors = []
        self.resistors = []


def split_node(node):
    """Splits NAME:SUFFIX at the last unescaped delimiter."""
    for index in range(len(node) - 1, -1, -1):
        if node[index] == ":" and (index == 0 or node[index - 1] != "\\"):
            return node[:index], node[index + 1:]
    return node, None


def read_spef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    header = {}
    header_lines = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        words = line.split()
        keyword = words[0]
        if keyword == "*NAME_MAP":
            section = "names"
            continue
        if keyword == "*PORTS":
            section = "ports"
            continue
        if keyword == "*D_NET":
            if len(words) != 3:
                raise SpefError(f"{path}:{number}: unparsed net line: {line}")
            net = Net(resolve(names, words[1], path, number), float(words[2]))
            nets.append(net)
            section = "net"
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise SpefError(f"{path}:{number}: {keyword} outside a net")
            section = keyword
            continue
        if keyword == "*END":
            net = None
            section = "between"
            continue
        if section == "header":
            if keyword in HEADER_KEYS:
                header[keyword] = " ".join(words[1:])
            header_lines.append(line)
        elif section == "names":
            if len(words) != 2 or not keyword.startswith("*"):
                raise SpefError(f"{path}:{number}: unparsed name map line: {line}")
            names[keyword] = words[1]
        elif section == "ports":
            ports.append(" ".join([resolve(names, words[0], path, number)] + words[1:]))
        elif section == "*CONN":
            if keyword not in ("*P", "*I") or len(words) < 3:
                raise SpefError(f"{path}:{number}: unparsed connection: {line}")
            net.connections.append([keyword, resolve(names, words[1], path, number)] + words[2:])
        elif section == "*CAP":
            if len(words) == 3:
                net.capacitors.append((resolve(names, words[1], path, number), None, float(words[2])))
            elif len(words) == 4:
                net.capacitors.append((resolve(names, words[1], path, number),
                                       resolve(names, words[2], path, number), float(words[3])))
            else:
                raise SpefError(f"{path}:{number}: unparsed capacitor: {line}")
        elif section == "*RES":
            if len(words) != 4:
                raise SpefError(f"{path}:{number}: unparsed resistor: {line}")
            net.resistors.append((resolve(names, words[1], path, number),
                                  resolve(names, words[2], path, number), float(words[3])))
        else:
            raise SpefError(f"{path}:{number}: unparsed line: {line}")
    for key in HEADER_KEYS:
        if key not in header:
            raise SpefError(f"{path}: header has no {key}")
    return header, header_lines, ports, nets


def resolve(names, token, path, number):
    """Replaces a name map index, alone or before a delimiter."""
    if not token.startswith("*"):
        return token
    base, suffix = split_node(token)
    if base not in names:
        raise SpefError(f"{path}:{number}: {base} is not in the name map")
    return names[base] if suffix is None else f"{names[base]}:{suffix}"


def own_nodes(net, port):
    nodes = {connection[1] for connection in net.connections}
    if port is not None:
        nodes.add(port)
    return nodes


def belongs(node, net, nodes):
    return node in nodes or split_node(node)[0] == net.name


def grounded(net, nodes):
    """Coupling capacitors to ground at this net's own node, as OpenSTA
    reduces them when coupling is not kept."""
    result = []
    for first, second, value in net.capacitors:
        if second is None:
            result.append((first, value))
        elif belongs(first, net, nodes):
            result.append((first, value))
        elif belongs(second, net, nodes):
            result.append((second, value))
        else:
            raise SpefError(f"net {net.name}: capacitor between {first} and {second} touches neither side")
    return result


def main():
    parser = argparse.ArgumentParser(description="Join top and partition SPEF files")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="SPEF of the partition placed as INSTANCE")
    parser.add_argument("--output", required=True, help="folder for top.spef and INSTANCE.spef")
    arguments = parser.parse_args()

    try:
        top_header, top_lines, top_ports, top_nets = read_spef(arguments.top)
        parsed = {}
        blocks = []
        for entry in arguments.block:
            if "=" not in entry:
                raise SpefError(f"--block {entry}: expected INSTANCE=SPEF")
            instance, path = entry.split("=", 1)
            if path not in parsed:
                parsed[path] = read_spef(path)
            header, lines, ports, nets = parsed[path]
            for key in HEADER_KEYS:
                if key != "*L_UNIT" and header[key] != top_header[key]:
                    raise SpefError(f"{path}: {key} {header[key]} differs from the top's {top_header[key]}")
            blocks.append((instance, path, lines, ports, nets))
        divider = top_header["*DIVIDER"]

        # Partition pins on top nets, each replaced by a join node
        instances = {block[0] for block in blocks}
        joins = {}
        top_by_pin = {}
        for net in top_nets:
            kept = []
            net.partition_pins = set()
            net.extra_connections = []
            net.extra_capacitors = []
            net.extra_resistors = []
            for connection in net.connections:
                base, pin = split_node(connection[1])
                if connection[0] == "*I" and base in instances:
                    if connection[1] in top_by_pin:
                        raise SpefError(f"partition pin {connection[1]} is on two top nets")
                    joins[connection[1]] = f"{net.name}:{JOIN_INDEX + len(joins)}"
                    top_by_pin[connection[1]] = net
                    net.partition_pins.add(connection[1])
                else:
                    kept.append(connection)
            net.connections = kept

        # Port nets of each partition, moved onto their top net
        joined = 0
        separate = {}
        for instance, path, lines, ports, nets in blocks:
            prefix = instance + divider
            separate[instance] = []
            for net in nets:
                port_names = [connection[1] for connection in net.connections if connection[0] == "*P"]
                if len(port_names) > 1:
                    raise SpefError(f"{path}: net {net.name} has {len(port_names)} ports")
                port = port_names[0] if port_names else None
                pin = f"{instance}:{port}" if port is not None else None
                target = top_by_pin.get(pin)
                if target is None:
                    separate[instance].append(net)
                    continue

                def rename(node):
                    if node == port:
                        return joins[pin]
                    base, suffix = split_node(node)
                    if suffix is None:
                        raise SpefError(f"{path}: net {net.name}: node {node} has no delimiter")
                    if base == net.name:
                        if not suffix.isdigit() or int(suffix) >= 100000:
                            raise SpefError(f"{path}: net {net.name}: node {node} has no small index")
                        return f"{target.name}:{JOIN_INDEX * 2 + joined * 100000 + int(suffix)}"
                    return prefix + node

                nodes = own_nodes(net, port)
                target.total += net.total
                target.extra_connections += [[kind, rename(name)] + rest
                                             for kind, name, *rest in net.connections if kind == "*I"]
                target.extra_capacitors += [(rename(node), value) for node, value in grounded(net, nodes)]
                target.extra_resistors += [(rename(first), rename(second), value)
                                           for first, second, value in net.resistors]
                joined += 1

        with open(f"{arguments.output}/top.spef", "w") as output:
            write_header(output, top_lines, top_ports)
            for net in top_nets:
                capacitors = grounded(net, own_nodes(net, None) | net.partition_pins)
                capacitors = [(joins.get(node, node), value) for node, value in capacitors]
                resistors = [(joins.get(first, first), joins.get(second, second), value)
                             for first, second, value in net.resistors]
                write_net(output, net.name, net.total, net.connections + net.extra_connections,
                          capacitors + net.extra_capacitors, resistors + net.extra_resistors)
        for instance, path, lines, ports, nets in blocks:
            with open(f"{arguments.output}/{instance}.spef", "w") as output:
                write_header(output, lines, ports)
                for net in separate[instance]:
                    write_net(output, net.name, net.total, net.connections, net.capacitors, net.resistors)
    except (SpefError, OSError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1

    print(f"{len(top_nets)} top nets, {len(joins)} partition pins on them, {joined} port nets joined")
    return 0


def write_header(output, lines, ports):
    for line in lines:
        output.write(line + "\n")
    if ports:
        output.write("\n*PORTS\n")
        for line in ports:
            output.write(line + "\n")


def write_net(output, name, total, connections, capacitors, resistors):
    """Writes one net; a net without pins is left out, since the reader
    refuses an empty connection section."""
    if not connections:
        return
    output.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for connection in connections:
        output.write(" ".join(connection) + "\n")
    output.write("*CAP\n")
    for number, capacitor in enumerate(capacitors, 1):
        output.write(f"{number} " + " ".join(format_value(item) for item in capacitor if item is not None) + "\n")
    output.write("*RES\n")
    for number, (first, second, value) in enumerate(resistors, 1):
        output.write(f"{number} {first} {second} {value:.6g}\n")
    output.write("*END\n")


def format_value(item):
    return f"{item:.6g}" if isinstance(item, float) else item


if __name__ == "__main__":
    sys.exit(main())
