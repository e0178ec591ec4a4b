#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Netlist copy with one chain stage skipped
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--stage", type=int, required=True, help="flop whose SI is moved, from 1")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    modules = netlist.read_netlist([args.netlist], netlist.standard_output_pins)
    module  = modules[args.level]
    trace, _ = netlist.trace_chain(modules, args.level, f"scan_in[{args.chain}]")
    if trace.error:
        sys.exit(f"chain {args.chain} of {args.level} is already broken: {trace.error}")
    if not 2 <= args.stage <= len(trace.flops):
        sys.exit(f"chain {args.chain} has {len(trace.flops)} flops, stage {args.stage} is out of range")

    # SI of the chosen flop takes the output of the flop two stages back, so
    # the chain loses exactly one stage.
    flop    = trace.flops[args.stage - 1].split("/", 1)[1]
    skipped = trace.flops[args.stage - 2].split("/", 1)[1]
    if args.stage > 2:
        source = module.instances[trace.flops[args.stage - 3].split("/", 1)[1]][1]["QN"]
    else:
        source = f"scan_in[{args.chain}]"

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(re.escape(flop) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {flop} not found in {args.netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    if not pin or text.find(";", start.end()) < pin.start():
        sys.exit(f"no SI pin on {flop}")
    text = text[:pin.start()] + f".SI({source})" + text[pin.end():]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.level} chain {args.chain}: SI of {flop} moved from {pin.group(1)} to {source}, "
          f"skipping {skipped}; {len(trace.flops)} stages become {len(trace.flops) - 1}")


if __name__ == "__main__":
    main()
