# ============================================================================
# netlist.py
# Gate netlists, cell functions and random simulation
# ============================================================================

import glob
import gzip
import os
import random
import re

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def load_cells(corner="SS"):
    cells = {}
    for group in LIB_GROUPS:
        for vt in ("LVT", "SLVT"):
            for path in glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")):
                _read_liberty(path, cells)
    return cells


def _read_liberty(path, cells):
    cell = None
    pin = None
    direction = None
    with _open(path) as handle:
        for line in handle:
            words = line.strip()
            match = re.match(r"cell \((\S+)\)", words)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin \((\S+)\)", words)
            if match:
                pin = match.group(1)
                direction = None
                continue
            if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable) ", words) or words.startswith("ff ("):
                cell.sequential = True
            match = re.match(r"direction : (\w+);", words)
            if match and pin:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r'function : "(.*)";', words)
            if match and pin and direction == "output":
                cell.outputs[pin] = match.group(1)
                if "IQ" in match.group(1):
                    cell.sequential = True
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True


def compile_function(text):
    """Liberty expression as a Python expression over v[PIN] and mask m."""
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return compile(f"({text}) & m", "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self._parse(path)

    def _parse(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        statements = _split_statements(text)
        for statement in statements:
            words = statement.strip()
            if not words:
                continue
            head = words.split(None, 1)[0]
            if head == "module":
                self.module = words.split()[1].split("(")[0]
                continue
            if head in ("endmodule",):
                continue
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", words, re.S)
                kind, _, msb, lsb, names = match.groups()
                for name in _names(names):
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {words[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not match:
                raise ValueError(f"{path}: statement not understood: {words[:80]}")
            master, name, body = match.groups()
            self.instances[_plain(name)] = Instance(_plain(name), master, self._connections(body))

    def _connections(self, body):
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pin, value = match.groups()
            if value.startswith("{"):
                bits = [_plain(word) for word in _split_concat(value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = _plain(value)
        return pins

    def port_bits(self):
        for name, kind in self.ports.items():
            if name in self.widths:
                msb, lsb = self.widths[name]
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    yield f"{name}[{index}]", kind
            else:
                yield name, kind


def _split_statements(text):
    return text.split(";")


def _names(text):
    return [_plain(word) for word in re.split(r"\s*,\s*", text.strip()) if word]


def _split_concat(text):
    return [word.strip() for word in text.split(",") if word.strip()]


def _plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ----------------------------------------------------------------------------
# Graph and simulation
# ----------------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Graph:
    """Drivers and loads of every net, with the cells' functions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.macro_outputs = {}
        for inst in netlist.instances.values():
            cell = cells.get(inst.master)
            for pin, net in inst.pins.items():
                if cell is not None:
                    output = pin in cell.outputs
                else:
                    output = _macro_output(inst.master, pin)
                if output:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))
        for name, kind in netlist.port_bits():
            if kind == "input":
                self.driver[name] = (None, name)
            else:
                self.loads.setdefault(name, []).append((None, name))

    def kind(self, inst_name):
        inst = self.netlist.instances[inst_name]
        cell = self.cells.get(inst.master)
        if cell is None:
            return "macro"
        if cell.sequential:
            return "sequential"
        if not cell.inputs:
            return "tie"
        return "logic"


def _macro_output(master, pin):
    base = pin.split("[")[0]
    return base in ("rd_out",)


def register_name(name):
    return name


class Leaves:
    """Random leaf values in batches. In each batch every bus of leaves has
    its own probability of a one, so that wide decodes and conditions on many
    signals are met as well as in uniform patterns."""

    BIASES = (1, 4, 8, 12, 15)

    def __init__(self, batches=32, batch_width=512, seed=1):
        self.batches = batches
        self.batch_width = batch_width
        self.width = batches * batch_width
        self.random = random.Random(seed)
        self.values = {}
        self.group_bias = {}

    def _word(self, sixteenths):
        draw = lambda: self.random.getrandbits(self.batch_width)
        if sixteenths == 8:
            return draw()
        if sixteenths == 4:
            return draw() & draw()
        if sixteenths == 12:
            return draw() | draw()
        if sixteenths == 1:
            return draw() & draw() & draw() & draw()
        return draw() | draw() | draw() | draw()

    @staticmethod
    def group(key):
        """Leaves of one bus share their biases: a register's name without
        its bit index, or a macro pin's bus."""
        text = " ".join(str(part) for part in key)
        return re.sub(r"\[[0-9]+\]", "[]", text.split("$")[0])

    def get(self, key):
        if key not in self.values:
            group = self.group(key)
            if group not in self.group_bias:
                self.group_bias[group] = [self.random.choice(self.BIASES) for _ in range(self.batches)]
            value = 0
            for batch, bias in enumerate(self.group_bias[group]):
                value |= self._word(bias) << (batch * self.batch_width)
            self.values[key] = value
        return self.values[key]


class Simulator:
    """Bit-parallel random simulation; state and macro outputs are leaves,
    named so that two netlists of one design share their values."""

    def __init__(self, graph, leaves=None):
        self.graph = graph
        self.leaves = leaves if leaves is not None else Leaves()
        self.width = self.leaves.width
        self.mask = (1 << self.width) - 1
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        return self.leaves.get(key)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            source = self.graph.driver.get(current)
            if source is None:
                raise ValueError(f"net {current} has no driver")
            inst_name, pin = source
            if inst_name is None:
                self.values[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            inst = self.graph.netlist.instances[inst_name]
            kind = self.graph.kind(inst_name)
            if kind == "macro":
                self.values[current] = self.leaf(("macro", inst_name, pin))
                stack.pop()
                continue
            cell = self.graph.cells[inst.master]
            if kind == "sequential":
                state = self.leaf(("state", inst_name))
                function = cell.outputs.get(pin) or ""
                self.values[current] = (~state & self.mask) if function.startswith("IQN") or pin == "QN" else state
                stack.pop()
                continue
            if not cell.inputs:
                function = (cell.outputs.get(pin) or "0").strip()
                self.values[current] = self.mask if function in ("1", "1'b1") else 0
                stack.pop()
                continue
            missing = [inst.pins[p] for p in cell.inputs if inst.pins.get(p) not in self.values and p in inst.pins]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[inst.pins[p]] if p in inst.pins else 0 for p in cell.inputs}
            key = (inst.master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell.outputs[pin])
            self.values[current] = eval(self.compiled[key], {}, {"v": v, "m": self.mask})
            stack.pop()
        return self.values[net]
