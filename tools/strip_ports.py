#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Turns named output ports of a netlist into wires
# ============================================================================

import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"strip_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    rest = body[header_end:]

    for port in ports:
        declared = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        if not declared.search(rest):
            sys.exit(f"strip_ports: output {port} not declared in {top}")
        rest = declared.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", rest, count=1)
        listed = re.compile(r"(\(\s*|,\s*)%s(?=\s*[,)])" % re.escape(port))
        if not listed.search(header):
            sys.exit(f"strip_ports: {port} not in the port list of {top}")
        header = listed.sub(lambda match: "(" if match.group(1).startswith("(") else "", header, count=1)
        header = re.sub(r"\(\s*,", "(", header)

    return text[:start.start()] + header + rest + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
