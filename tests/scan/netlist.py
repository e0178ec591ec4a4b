# ============================================================================
# netlist.py
# Gate netlist reader and scan chain tracing
# ============================================================================

import re

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^INV")

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT      = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)
ASSIGN    = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
MODULE    = re.compile(r"^\s*module\s+(\w+)\s*\(", re.S)


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.instances = {}
        self.aliases   = {}
        self.loads     = {}
        self.drivers   = {}

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(paths, output_pins):
    """Modules of netlists; output_pins(cell) gives the output pins of a cell."""
    text = ""
    for path in paths:
        with open(path) as handle:
            text += re.sub(r"//[^\n]*", "", handle.read()) + "\n"
    modules = {}
    module  = None
    for statement in text.split(";"):
        if "endmodule" in statement:
            statement = statement[statement.rindex("endmodule") + len("endmodule"):]
            module = None
        match = MODULE.match(statement)
        if match:
            module = Module(match.group(1))
            modules[module.name] = module
            statement = statement[statement.index(")") + 1:]
        if module is None:
            continue
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            module.ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            continue
        alias = ASSIGN.match(statement)
        if alias:
            module.aliases[alias.group(1)] = alias.group(2)
            continue
        instance = STATEMENT.match(statement)
        if not instance or instance.group(1) in ("wire", "module"):
            continue
        cell, name, body = instance.groups()
        name = name.strip()
        pins = {pin: expression.strip() for pin, expression in PIN.findall(body)}
        module.instances[name] = (cell, pins)
    for module in modules.values():
        index_nets(module, modules, output_pins)
    return modules


def index_nets(module, modules, output_pins):
    for name, (cell, pins) in module.instances.items():
        for pin, expression in pins.items():
            bits = split_bits(expression)
            if cell in modules:
                child = modules[cell]
                pin_bits = child.port_bits(pin)
                outputs = child.ports[pin][0] == "output"
            else:
                pin_bits = [pin]
                outputs = pin in output_pins(cell)
            for net, pin_bit in zip(bits, pin_bits):
                if not net:
                    continue
                table = module.drivers if outputs else module.loads
                table.setdefault(net, []).append((name, pin_bit))
    for target, source in module.aliases.items():
        module.loads.setdefault(source, []).append(("assign", target))


def standard_output_pins(cell):
    if SCAN_FLOP.match(cell) or cell.startswith("DFF"):
        return {"QN"}
    return {"Y", "QN", "H", "L", "GCLK", "CON", "SN", "Q"}


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Trace:
    def __init__(self):
        self.flops     = []
        self.visited   = set()
        self.inverters = 0
        self.buffers   = 0
        self.error     = None


def scan_stages(module, net, inverters=0, buffers=0, depth=0):
    """Scan stages that one net reaches through buffers and inverters."""
    stages = []
    if depth > 64:
        return [("error", f"net {net} passes more than 64 gates", 0, 0)]
    if net.startswith("scan_out"):
        stages.append(("port", net, inverters, buffers))
    for instance, pin in module.loads.get(net, []):
        if instance == "assign":
            if pin.startswith("scan_out"):
                stages.append(("port", pin, inverters, buffers))
            continue
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            stages.append(("flop", instance, inverters, buffers))
        elif pin.startswith("scan_in") and "_ASAP7_" not in cell:
            stages.append(("block", (instance, pin), inverters, buffers))
        elif BUFFER.match(cell) and pin == "A":
            stages += scan_stages(module, pins["Y"], inverters, buffers + 1, depth + 1)
        elif INVERTER.match(cell) and pin == "A":
            stages += scan_stages(module, pins["Y"], inverters + 1, buffers, depth + 1)
    return stages


def next_net(module, net, trace):
    """Follows one net to the next scan stage; returns (kind, data)."""
    stages = scan_stages(module, net)
    if len(stages) != 1:
        kinds = ", ".join(str(stage[1]) for stage in stages[:4]) or "nothing"
        return ("error", f"net {net} reaches {len(stages)} scan stages ({kinds})")
    kind, data, inverters, buffers = stages[0]
    trace.inverters += inverters
    trace.buffers   += buffers
    return (kind, data)


def trace_chain(modules, top, port_bit, nested=None):
    """Stages from one scan_in bit of a module to its scan_out."""
    module = modules[top]
    trace  = nested or Trace()
    net    = port_bit
    while True:
        kind, data = next_net(module, net, trace)
        if kind == "error":
            trace.error = f"{top}: {data}"
            return trace, None
        if kind == "port":
            return trace, data
        if kind == "flop":
            flop = f"{top}/{data}"
            if flop in trace.visited:
                trace.error = f"{top}: chain loops at {data}"
                return trace, None
            trace.flops.append(flop)
            trace.visited.add(flop)
            net = module.instances[data][1]["QN"]
            continue
        instance, pin = data
        cell = module.instances[instance][0]
        if cell not in modules:
            trace.error = f"{top}: no netlist of {cell} for {instance}"
            return trace, None
        _, end = trace_chain(modules, cell, pin, trace)
        if trace.error:
            return trace, None
        drivers = [net for net, users in module.drivers.items() if (instance, end) in users]
        if len(drivers) != 1:
            trace.error = f"{top}: {instance}/{end} drives {len(drivers)} nets"
            return trace, None
        net = drivers[0]
