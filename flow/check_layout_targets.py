#!/usr/bin/env python3
# ============================================================================
# check_layout_targets.py
# Placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Requirements per level
# ----------------------------------------------------------------------------

TOP_SIGNAL_LAYER = {"lsp_slice": "M6", "repl_walker": "M6", "p2mp_top": "M7"}
TOP_SUPPLY_LAYER = {"lsp_slice": "M6", "repl_walker": "M6", "p2mp_top": "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
EDGE_OF_SIDE = {"south": "bottom", "north": "top", "east": "right", "west": "left"}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path, values):
    """Plain `set NAME VALUE` lines; other lines are flow commands."""
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                values[name] = tcl_list(value[1:-1])
                values[name + ":text"] = value[1:-1]
            elif "[" in value or "$" in value or value.endswith("\\"):
                continue
            else:
                values[name] = value
    return values


def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(tcl_list(word))
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "route_layers": set(), "units": 1000.0, "die": None}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        component = {"master": words[2], "status": None}
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / scale
            component["y"] = int(placed.group(3)) / scale
            component["orient"] = DEF_ORIENT[placed.group(4)]
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "layer": None, "x": None, "y": None}
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if direction:
            pin["direction"] = direction.group(1)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            pin["x"] = int(placed.group(2)) / scale
            pin["y"] = int(placed.group(3)) / scale
        special = re.search(r"\+ USE (POWER|GROUND)", entry)
        pin["supply"] = bool(special)
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s", section.group(1)):
            design["special_layers"].add(layer)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", entry):
            design["route_layers"].add(layer)
    return design


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def matches(name, patterns):
    return any(fnmatch_tcl(name, pattern) for pattern in patterns)


def fnmatch_tcl(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_utilization(design, masters, settings, results):
    x1, y1, x2, y2 = design["die"]
    core = (x2 - x1) * (y2 - y1)
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        width, height = master["size"]
        used += width * height
    share = used / core
    if settings.get("partitions"):
        print(f"INFO utilization: {100 * share:.1f}% of {core:.0f} um2, the top has no target")
        return
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    results.judge("utilization", abs(share - target) <= tolerance + 1e-9,
                  f"{100 * share:.1f}% of {core:.0f} um2, target {100 * target:.0f}% "
                  f"within {100 * tolerance:.0f} points")


def check_slvt(design, masters, settings, results):
    counts = {"L": 0, "SL": 0, "R": 0}
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or "WELLTAP" in master["class"]:
            continue
        if "SPACER" in master["class"]:
            continue
        flavor = re.search(r"_ASAP7_75t_(L|SL|R)$", component["master"])
        if flavor:
            counts[flavor.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    limit = float(settings["max_slvt_share"])
    results.judge("slvt_share", total > 0 and share <= limit,
                  f"{counts['SL']} of {total} cells SLVT ({100 * share:.1f}%), limit {100 * limit:.0f}%")


def check_macros(design, masters, settings, level, results):
    macros = sorted((name for name, component in design["components"].items()
                     if component["master"] == settings["macro_master"]), key=natural_key)
    expected = settings["macro_orient"]
    x1, y1, x2, y2 = design["die"]
    orients = [design["components"][name]["orient"] for name in macros]
    results.judge("macros:count", len(macros) == int(settings["macro_count"]),
                  f"{len(macros)} {settings['macro_master']}, expected {settings['macro_count']}")
    results.judge("macros:orientation", orients == expected,
                  f"{' '.join(orients)}, expected {' '.join(expected)}")
    fixed = all(design["components"][name]["status"] in ("FIXED", "FIRM") for name in macros)
    results.judge("macros:fixed", fixed, "every macro fixed" if fixed else "a macro is movable")
    if level == "p2mp_top":
        return
    # Every column stacks from the north edge down, a set gap apart, and
    # touches its edges
    gap = float(settings.get("stack_gap", 0.0))
    columns = {}
    for name in macros:
        left, bottom, right, top = box(design["components"][name], masters)
        columns.setdefault(round(left, 3), []).append((bottom, top))
    stacked = True
    for spans in columns.values():
        spans.sort(reverse=True)
        if abs(spans[0][1] - y2) > 1e-3:
            stacked = False
        for upper, lower in zip(spans, spans[1:]):
            if abs(upper[0] - lower[1] - gap) > 1e-3:
                stacked = False
    results.judge("macros:north_edge", stacked, "columns flush with the north edge"
                  if stacked else "a macro column is off the north edge")
    lefts = [box(design["components"][name], masters)[0] for name in macros]
    rights = [box(design["components"][name], masters)[2] for name in macros]
    touched = {"west": abs(min(lefts) - x1) < 1e-3, "east": abs(max(rights) - x2) < 1e-3}
    wanted = [edge for edge in settings.get("macro_flush", []) if edge in touched]
    flush = all(touched[edge] for edge in wanted)
    if wanted:
        results.judge("macros:side_edges", flush, f"flush with the {' and '.join(wanted)} edges"
                      if flush else f"edges touched: {touched}")

    # Pin edges face each other across every channel
    faces = []
    for name in macros:
        component = design["components"][name]
        left, _, right, _ = box(component, masters)
        faces.append(right if component["orient"] in ("MY", "R180") else left)
    facing = True
    for index in range(0, len(macros) - 1, 2):
        if int(settings["macro_count"]) == 4:
            pair = (index // 2, index // 2 + 2)
        else:
            pair = (index, index + 1)
        west = design["components"][macros[pair[0]]]
        east = design["components"][macros[pair[1]]]
        if not (west["orient"] == "MY" and east["orient"] == "R0" and faces[pair[0]] < faces[pair[1]]):
            facing = False
    results.judge("macros:pins_face_channel", facing,
                  "pin edges face the channel" if facing else "a pin edge faces away")


def check_keepouts(design, masters, settings, results):
    halo = float(settings["row_halo"])
    zones = []
    for component in design["components"].values():
        if masters[component["master"]]["class"].startswith("BLOCK") and component["status"]:
            left, bottom, right, top = box(component, masters)
            zones.append((left - halo, bottom - halo, right + halo, top + halo))
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or component["status"] is None:
            continue
        left, bottom, right, top = box(component, masters)
        for zone in zones:
            if left < zone[2] - 1e-4 and right > zone[0] + 1e-4 and bottom < zone[3] - 1e-4 and top > zone[1] + 1e-4:
                intruders.append(name)
                break
    results.judge("keepouts", not intruders,
                  f"no cell within {halo} um of a macro" if not intruders
                  else f"{len(intruders)} cells inside a keep-out, first {intruders[:3]}")


def pin_edge(pin, die):
    x1, y1, x2, y2 = die
    if pin["x"] is None:
        return None
    if abs(pin["y"] - y1) < 0.5:
        return "bottom"
    if abs(pin["y"] - y2) < 0.5:
        return "top"
    if abs(pin["x"] - x1) < 0.5:
        return "left"
    if abs(pin["x"] - x2) < 0.5:
        return "right"
    return "inside"


def check_pins(design, settings, results):
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        edge = pin_edge(pin, design["die"])
        if edge is None:
            unplaced.append(name)
            continue
        for side, expected in EDGE_OF_SIDE.items():
            if matches(name, settings[f"pins_{side}"]) and edge != expected:
                wrong.append(f"{name} on {edge}, expected {expected}")
    results.judge("pins:placed", not unplaced, "every pin placed" if not unplaced
                  else f"{len(unplaced)} unplaced, first {unplaced[:3]}")
    results.judge("pins:sides", not wrong, "every pin on its side" if not wrong
                  else f"{len(wrong)} off side, first {wrong[:3]}")

    disordered = []
    for bus in settings["ordered_buses"]:
        bits = []
        for name, pin in design["pins"].items():
            match = re.match(re.escape(bus) + r"\[(\d+)\]$", name)
            if match and pin["x"] is not None:
                edge = pin_edge(pin, design["die"])
                along = pin["x"] if edge in ("top", "bottom") else pin["y"]
                bits.append((int(match.group(1)), along))
        bits.sort()
        steps = [later[1] - earlier[1] for earlier, later in zip(bits, bits[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            disordered.append(bus)
    results.judge("pins:bus_order", not disordered, "every bus in bit order" if not disordered
                  else f"out of order: {' '.join(disordered)}")

    if "ingress_order" in settings:
        spans = []
        for group in settings["ingress_order"]:
            xs = [pin["x"] for name, pin in design["pins"].items()
                  if fnmatch_tcl(name, group) and pin["x"] is not None]
            spans.append((min(xs), max(xs)) if xs else None)
        ordered = all(spans) and all(left[1] < right[0] for left, right in zip(spans, spans[1:]))
        results.judge("pins:ingress_order", ordered, "ingress ports in slice order, west to east"
                      if ordered else f"ingress spans {spans}")


def check_layers(design, settings, level, results):
    signal_top = settings["signal_layers"][1]
    supply_top = settings["supply_layers"][1]
    results.judge("layers:signal_setting", signal_top == TOP_SIGNAL_LAYER[level],
                  f"signals up to {signal_top}, required {TOP_SIGNAL_LAYER[level]}")
    results.judge("layers:supply_setting", supply_top == TOP_SUPPLY_LAYER[level],
                  f"supplies up to {supply_top}, required {TOP_SUPPLY_LAYER[level]}")
    limit = LAYER_ORDER.index(signal_top)
    high = sorted({pin["layer"] for pin in design["pins"].values()
                   if not pin["supply"] and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit}
                  | {layer for layer in design["route_layers"] if layer in LAYER_ORDER
                     and LAYER_ORDER.index(layer) > limit})
    results.judge("layers:signal_pins_and_wires", not high,
                  f"no signal pin or wire above {signal_top}" if not high else f"found on {high}")
    limit = LAYER_ORDER.index(supply_top)
    high = sorted(layer for layer in design["special_layers"]
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    results.judge("layers:supply_wires", design["special_layers"] and not high,
                  f"supply wires on {' '.join(sorted(design['special_layers']))}" if not high
                  else f"supply wires above {supply_top}: {high}")


def check_channels(design, masters, settings, results):
    limit = float(settings["max_channel"])
    blocks = {name: box(component, masters) for name, component in design["components"].items()
              if component["master"] in settings.get("partitions", [])}
    worst = 0.0
    detail = []
    for name, (left, bottom, right, top) in blocks.items():
        gaps = []
        for other, (oleft, obottom, oright, otop) in blocks.items():
            if other == name:
                continue
            if oleft < right and oright > left:
                gap = obottom - top if obottom >= top else bottom - otop
            elif obottom < top and otop > bottom:
                gap = oleft - right if oleft >= right else left - oright
            else:
                continue
            if gap >= 0:
                gaps.append(gap)
        if gaps:
            nearest = min(gaps)
            worst = max(worst, nearest)
            detail.append(f"{name} {nearest:.2f}")
    results.judge("channels", bool(blocks) and worst <= limit,
                  f"widest channel to a neighbor {worst:.2f} um, limit {limit} um ({', '.join(detail)})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_scan(design, masters, settings, level, results):
    loads = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters[design["components"][inst]["master"]]
            direction = master["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def master_of(inst):
        return design["components"][inst]["master"]

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            for through in ("CLK", "A"):
                if (source, through) in net_of:
                    net = net_of[(source, through)]
                    break
            else:
                return None
        return None

    # Scan inputs and ports behind the buffers and inverters that repair adds
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append((inst, pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif re.match(r"(BUF|INV|HB)", master_of(inst)) and depth < 32:
                found.extend(scan_loads(net_of.get((inst, "Y")), depth + 1))
        return found

    sync_modules = settings["sync_modules"]
    sync_pattern = re.compile(settings["sync_pattern:text"])

    def is_synchronizer(name):
        return bool(sync_pattern.search(name)) or any(module in name for module in sync_modules)

    scan_flops = [name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")]
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFFHQNx\d_ASAP7", component["master"])
             and not is_synchronizer(name)]
    results.judge("scan:swapped", not plain, "every flop outside the synchronizers is a scan flop"
                  if not plain else f"{len(plain)} plain flops, first {plain[:3]}")

    seen = set()
    chains = []
    problems = []
    for chain_set in settings["scan_chains"]:
        domain, count, first = chain_set[0], int(chain_set[1]), int(chain_set[2])
        for port in range(first, first + count):
            net = net_of.get(("PIN", f"scan_in[{port}]"))
            flops = []
            ended = False
            for _ in range(len(scan_flops) + 64):
                if net is None:
                    break
                following = scan_loads(net)
                if len(following) != 1:
                    problems.append(f"chain {port}: {len(following)} scan loads behind {net}")
                    break
                inst, pin = following[0]
                if inst == "PIN":
                    ended = pin == f"scan_out[{port}]"
                    if not ended:
                        problems.append(f"chain {port} ends at {pin}")
                    break
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            if not ended and not any(problem.startswith(f"chain {port}") for problem in problems):
                problems.append(f"chain {port} does not reach scan_out[{port}]")
            domains = {clock_port(flop) for flop in flops}
            if flops and domains != {domain}:
                problems.append(f"chain {port} clocks {sorted(map(str, domains))}, expected {domain}")
            if flops and is_synchronizer(flops[-1]):
                problems.append(f"chain {port} ends on a synchronizer")
            seen.update(flops)
            chains.append((port, domain, len(flops)))

    left_out = [flop for flop in scan_flops if flop not in seen]
    summary = ", ".join(f"{port}:{domain}:{length}" for port, domain, length in chains)
    results.judge("scan:chains", not problems, f"{len(chains)} chains ({summary})" if not problems
                  else "; ".join(problems[:4]))
    results.judge("scan:coverage", not left_out, f"all {len(scan_flops)} scan flops in a chain"
                  if not left_out else f"{len(left_out)} scan flops in no chain, first {left_out[:3]}")
    by_domain = {}
    for port, domain, length in chains:
        by_domain.setdefault(domain, []).append(length)
    balanced = all(max(lengths) - min(lengths) <= 1 for lengths in by_domain.values() if lengths)
    empty = [port for port, domain, length in chains if length == 0 and level != "p2mp_top"]
    results.judge("scan:balance", balanced and not empty,
                  "lengths within one flop in each clock" if balanced and not empty
                  else f"lengths {by_domain}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its layout targets")
    parser.add_argument("level")
    parser.add_argument("--build", default="build", help="build folder of all levels")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default BUILD/LEVEL/placed.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="default flow/LEVEL/settings.tcl")
    args = parser.parse_args()

    level = args.level
    def_file = args.def_file or os.path.join(args.build, level, "placed.def")
    level_settings = args.level_settings or f"flow/{level}/settings.tcl"
    settings = {}
    for path in (args.settings, level_settings):
        if not os.path.exists(path):
            print(f"FAIL settings: {path} not found")
            return 1
        read_settings(path, settings)
    required = ["utilization", "utilization_tolerance", "max_slvt_share", "row_halo", "max_channel",
                "macro_master", "macro_count", "macro_orient", "pins_south", "pins_north", "pins_east",
                "pins_west", "ordered_buses", "signal_layers", "supply_layers", "scan_chains",
                "sync_modules", "sync_pattern"]
    missing = [name for name in required if name not in settings]
    if missing:
        print(f"FAIL settings: missing {' '.join(missing)}")
        return 1
    if not os.path.exists(def_file):
        print(f"FAIL def: {def_file} not found")
        return 1

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = {}
    for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))):
        read_lef(path, masters)
    for name in ("fakeram_256x128.lef", "fakeram_256x64.lef"):
        read_lef(os.path.join(platform, name), masters)
    for partition in settings.get("partitions", []):
        path = os.path.join(args.build, partition, f"{partition}.lef")
        if not os.path.exists(path):
            print(f"FAIL lef: {path} not found")
            return 1
        read_lef(path, masters)

    design = read_def(def_file)
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters})
    if unknown:
        print(f"FAIL lef: no LEF for {' '.join(unknown[:5])}")
        return 1

    results = Results()
    print(f"Layout targets of {level} from {def_file}")
    check_utilization(design, masters, settings, results)
    check_slvt(design, masters, settings, results)
    if int(settings["macro_count"]) > 0:
        check_macros(design, masters, settings, level, results)
    check_keepouts(design, masters, settings, results)
    check_pins(design, settings, results)
    check_layers(design, settings, level, results)
    if level == "p2mp_top":
        check_channels(design, masters, settings, results)
    check_scan(design, masters, settings, level, results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
