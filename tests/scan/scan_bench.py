#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Chain lengths and netlist hookup of the shift test
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

REPORT_TITLE = re.compile(r"^Scan chains of (\w+)\s*$")
REPORT_ROW   = re.compile(r"^\s+(\d+)\s+(\w+)\s+(\d+)(?:\s+[\d.]+)?\s*$")


# ----------------------------------------------------------------------------
# Stitch reports
# ----------------------------------------------------------------------------

def read_report(path, level):
    """Chain number to flop count, from the table of the stitch stage."""
    chains = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            title = REPORT_TITLE.match(line)
            if title:
                if title.group(1) != level:
                    sys.exit(f"{path}: report of {title.group(1)}, expected {level}")
                inside = True
                continue
            if not inside or line.strip().startswith("chain"):
                continue
            row = REPORT_ROW.match(line)
            if not row:
                if line.strip():
                    inside = False
                continue
            chains[int(row.group(1))] = int(row.group(3))
    if not chains:
        sys.exit(f"{path}: no scan chain table of {level}")
    return chains


def expected_lengths(level, reports, blocks):
    lengths = {}
    chain = 0
    for block in blocks:
        block_chains = reports[block]
        for index in sorted(block_chains):
            lengths[chain + index] = block_chains[index]
        chain += len(block_chains)
    for index, length in reports[level].items():
        if index in lengths:
            sys.exit(f"chain {index} of {level} is also a partition chain")
        lengths[index] = length
    return lengths


# ----------------------------------------------------------------------------
# Include files
# ----------------------------------------------------------------------------

def port_width(module, port):
    _, msb, lsb = module.ports[port]
    return 1 if msb is None else abs(msb - lsb) + 1


def dut_instance(module, clocks, resets):
    connections = []
    for port in sorted(module.ports):
        direction = module.ports[port][0]
        if port in clocks:
            value = "shift_clk"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in resets:
            value = "1'b0"
        elif direction == "input":
            value = f"{port_width(module, port)}'d0"
        else:
            value = ""
        connections.append(f"    .{port:<16}({value})")
    return f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="stitch stage log of a level")
    parser.add_argument("--blocks", default="",
                        help="partition of each group of low chains, in chain order")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--resets", default="rst_n")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="folder of the include files")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    reports = {}
    for item in args.report:
        name, path = item.split("=", 1)
        reports[name] = read_report(path, name)
    blocks  = [block for block in args.blocks.split(",") if block]
    lengths = expected_lengths(args.level, reports, blocks)

    modules = netlist.read_netlist(args.netlists, netlist.standard_output_pins)
    if args.level not in modules:
        sys.exit(f"module {args.level} not found in {' '.join(args.netlists)}")
    top = modules[args.level]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.ports:
            sys.exit(f"{args.level} has no port {port}")
    chains = port_width(top, "scan_in")
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"reports give chains {sorted(lengths)}, {args.level} has {chains} scan inputs")

    # Netlist trace, for the log only: the bench expects the report's lengths.
    print(f"Scan chains of {args.level}")
    print(f"  {'chain':<6} {'report':>8} {'netlist':>8} {'buffers':>8} {'inverters':>9}")
    for chain in range(chains):
        trace, end = netlist.trace_chain(modules, args.level, f"scan_in[{chain}]")
        if trace.error:
            traced = f"broken: {trace.error}"
        elif end != f"scan_out[{chain}]":
            traced = f"ends at {end}"
        else:
            traced = f"{len(trace.flops):>8} {trace.buffers:>8} {trace.inverters:>9}"
        note = "" if not trace.error and len(trace.flops) == lengths[chain] else "  differs"
        print(f"  {chain:<6} {lengths[chain]:>8} {traced}{note}")

    os.makedirs(args.output, exist_ok=True)
    values = ", ".join(str(lengths[chain]) for chain in range(chains))
    with open(os.path.join(args.output, "scan_chains.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/scan_bench.py from the stitch reports\n")
        handle.write(f'localparam string LEVEL  = "{args.level}";\n')
        handle.write(f"localparam int    CHAINS = {chains};\n")
        handle.write(f"localparam int    SEED   = {args.seed};\n")
        handle.write(f"localparam int    LENGTHS [CHAINS] = '{{{values}}};\n")
    with open(os.path.join(args.output, "scan_dut.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/scan_bench.py from the netlist ports\n")
        handle.write(dut_instance(top, args.clocks.split(","), args.resets.split(",")))


if __name__ == "__main__":
    main()
