#!/usr/bin/env python3
"""Monitor views against the data sheet"""

import argparse
import pathlib
import re
import sys
import tomllib

TAG = "monitor views"
CORNERS = ("SS", "TT", "FF")

# Data sheet figures as the project states them
# Pin names and the west edge: Integration notes, Monitor. Directions and the
# 380 ps from the clock to code: Interface specification, Monitor. The 110 ps
# internal latency: Implementation plan, Clocking. The 6 um keep-out below M5:
# Implementation plan, Floorplan, with the layers that the block's targets in
# the README give.
PINS = {"clk": "input", "start": "input", "sel": "input", "code": "output", "done": "output"}
CODE_BITS = 12
SUPPLIES = {"VDDA": "power", "VSS": "ground"}
LATENCY_PS = 110.0
CLOCK_TO_CODE_PS = 380.0
KEEPOUT_UM = 6.0
KEEPOUT_BELOW = "M5"

# Data sheet figures that no project document repeats yet
SIZE_UM = (24.0, 24.0)
SETUP_PS = 150.0
HOLD_PS = 30.0
VDDA_MW = 0.4

# Tolerances
# The views are written in whole ps and on the LEF's 1 nm grid, so anything
# beyond rounding is a different figure.
SIZE_TOLERANCE_UM = 0.001
EDGE_REACH_UM = 0.1
TIME_TOLERANCE_PS = 0.5
POWER_TOLERANCE_MW = 0.001


class ViewError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def read_text(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{what} {path} is missing or empty")
    return path.read_text()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]

    def one(self, kind, name=None, where=""):
        found = self.find(kind, name)
        if len(found) != 1:
            label = f"{kind} ({name})" if name else kind
            raise ViewError(f"{where}: {len(found)} groups {label}, expected one")
        return found[0]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{where}: cannot read the text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path, "Liberty"), path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: the file ends inside a group")
        token = tokens[index]
        if expected and token != expected:
            raise ViewError(f"{path}: '{expected}' expected, '{token}' found near token {index}")
        index += 1
        return token

    while index < len(tokens):
        name = take()
        if name == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            continue
        separator = take()
        if separator == ":":
            value = take()
            if index < len(tokens) and tokens[index] == ";":
                take()
            stack[-1].attributes[name] = value
        elif separator == "(":
            args = []
            while tokens[index] != ")":
                token = take()
                if token != ",":
                    args.append(token)
            take(")")
            if index < len(tokens) and tokens[index] == "{":
                take()
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    take()
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise ViewError(f"{path}: cannot read the statement '{name} {separator}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ViewError(f"{where}: '{text}' is not a number")


def table_value(group, where, readings):
    """One figure of a Liberty table, read at its first index point."""
    # The data sheet quotes one number with no slew or load, so a table is read
    # at its smallest index, the nearest to an intrinsic figure.
    values = group.attributes.get("values")
    if not values:
        raise ViewError(f"{where}: the table has no values")
    readings.add("scalar" if group.args == ["scalar"] else "at the smallest index")
    first = values[0][0].split(",")[0]
    return number(first, where)


def span(values, unit):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:g} {unit}" if low == high else f"{low:g} to {high:g} {unit}"


def time_scale(library, where):
    unit = library.attributes.get("time_unit")
    scales = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
    if unit not in scales:
        raise ViewError(f"{where}: time_unit '{unit}' is not read")
    return scales[unit]


def power_scale(library, where):
    """Milliwatts in one unit of leakage power."""
    unit = library.attributes.get("leakage_power_unit")
    scales = {"1pW": 1e-9, "10pW": 1e-8, "100pW": 1e-7, "1nW": 1e-6, "10nW": 1e-5, "100nW": 1e-4,
              "1uW": 1e-3, "1mW": 1.0}
    if unit not in scales:
        raise ViewError(f"{where}: leakage_power_unit '{unit}' is not read")
    return scales[unit]


def pin_groups(cell):
    """Signal pins and buses of the cell by name."""
    found = {}
    for kind in ("pin", "bus"):
        for group in cell.find(kind):
            for name in group.args:
                found[name] = group
    return found


def arcs(pin, timing_type, related=None):
    return [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == timing_type
            and (related is None or timing.attributes.get("related_pin") == related)]


# LEF

def read_lef(path, macro_name):
    words = re.sub(r";", " ; ", re.sub(r"#[^\n]*", "", read_text(path, "LEF"))).split()
    try:
        start = words.index("MACRO") if words[words.index("MACRO") + 1] == macro_name else None
    except ValueError:
        start = None
    if start is None:
        raise ViewError(f"{path}: no MACRO {macro_name}")
    macro = {"size": None, "pins": {}, "obstructions": {}}
    index = start + 2
    pin = None
    layer = None
    section = None
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == macro_name and section is None:
            return macro
        if word == "SIZE" and section is None:
            macro["size"] = (number(words[index + 1], path), number(words[index + 3], path))
            index += 5
            continue
        if word == "PIN" and section is None:
            pin = words[index + 1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
            index += 2
            continue
        if word == "OBS" and section is None:
            section = "obs"
            index += 1
            continue
        if section == "pin" and word == "END" and index + 1 < len(words) and words[index + 1] == pin:
            section = None
            index += 2
            continue
        if section == "obs" and word == "END":
            section = None
            index += 1
            continue
        if section == "pin" and word in ("DIRECTION", "USE"):
            macro["pins"][pin][word.lower()] = words[index + 1]
            index += 3
            continue
        if section and word == "LAYER":
            layer = words[index + 1]
            index += 3
            continue
        if section and word == "RECT":
            box = tuple(number(value, path) for value in words[index + 1:index + 5])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
            index += 6
            continue
        index += 1
    raise ViewError(f"{path}: MACRO {macro_name} has no END")


# Behavioural model

def read_model(path):
    text = read_text(path, "model")
    header = re.search(r"\bmodule\s+tv_monitor\s*\((.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module tv_monitor with a port list")
    ports = {}
    for line in re.sub(r"//[^\n]*", "", header.group(1)).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", line)
        if not match:
            raise ViewError(f"{path}: cannot read the port '{line.strip()}'")
        direction, high, low, name = match.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    delay = re.search(r"localparam\s+real\s+CODE_DELAY_NS\s*=\s*([0-9.]+)\s*;", text)
    if not delay:
        raise ViewError(f"{path}: no CODE_DELAY_NS")
    return ports, number(delay.group(1), path) * 1000.0


# Checks, one per figure

class Checks:
    def __init__(self):
        self.misses = 0

    def line(self, figure, faults, detail):
        status = "FAIL" if faults else "PASS"
        self.misses += bool(faults)
        print(f"{status}  {figure}: {detail}", flush=True)
        for fault in faults:
            print(f"        {fault}", flush=True)


def within(value, expected, tolerance):
    return abs(value - expected) <= tolerance


def check_size(checks, lef, libraries):
    faults = []
    width, height = lef["size"] or (None, None)
    if width is None:
        faults.append("the LEF gives no SIZE")
    elif not (within(width, SIZE_UM[0], SIZE_TOLERANCE_UM) and within(height, SIZE_UM[1], SIZE_TOLERANCE_UM)):
        faults.append(f"LEF SIZE {width:.3f} x {height:.3f} um")
    area = SIZE_UM[0] * SIZE_UM[1]
    areas = []
    for corner, (library, cell, where) in libraries.items():
        value = number(cell.attributes.get("area"), f"{where} area")
        areas.append(f"{value:g}")
        if not within(value, area, 2 * SIZE_UM[0] * SIZE_TOLERANCE_UM):
            faults.append(f"{corner} Liberty area {value:g} um2, not {area:g}")
    size = f"{width:.3f} x {height:.3f} um" if width is not None else "none"
    checks.line(f"size {SIZE_UM[0]:g} x {SIZE_UM[1]:g} um", faults,
                f"LEF SIZE {size}, Liberty area {'/'.join(areas)} um2 at {'/'.join(libraries)} "
                f"(LEF and Liberty, +-{SIZE_TOLERANCE_UM} um a side)")


def check_west_edge(checks, lef):
    faults = []
    signals = [name for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")]
    width, height = lef["size"] or (0.0, 0.0)
    on_edge = 0
    for name in signals:
        shapes = lef["pins"][name]["shapes"]
        if not shapes:
            faults.append(f"{name} has no shape")
        off = [(layer, box) for layer, box in shapes
               if min(box[0], box[2]) > EDGE_REACH_UM or min(box[1], box[3]) < 0 or max(box[1], box[3]) > height]
        for layer, (x0, y0, x1, y1) in off:
            faults.append(f"{name} on {layer} at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um")
        on_edge += bool(shapes) and not off
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    checks.line("every signal pin on the west edge", faults,
                f"{on_edge} of {len(signals)} signal pins within {EDGE_REACH_UM} um of x = 0 (LEF); "
                f"supply pins {', '.join(supplies)} are straps across the body and are not judged")


def check_keepout(checks, lef, floorplan_path, layout_check_path):
    faults = []
    floorplan = read_text(floorplan_path, "floorplan script")
    value = re.search(r"^set keepout ([0-9.]+)\s*$", floorplan, re.M)
    layers = re.search(r"foreach layer \{([^}]*)\} \{\s*create_obstruction -region \$keepout_box -layer \$layer", floorplan)
    if not value:
        raise ViewError(f"{floorplan_path}: no 'set keepout'")
    if not layers:
        raise ViewError(f"{floorplan_path}: no obstructions of the keep-out by layer")
    if not re.search(r"^create_blockage -region \$keepout_box\s*$", floorplan, re.M):
        faults.append(f"{floorplan_path}: no placement blockage over the keep-out")
    if not within(number(value.group(1), floorplan_path), KEEPOUT_UM, SIZE_TOLERANCE_UM):
        faults.append(f"{floorplan_path}: keep-out {value.group(1)} um")
    below = int(KEEPOUT_BELOW[1:])
    blocked = layers.group(1).split()
    expected = [f"M{index}" for index in range(1, below)]
    if blocked != expected:
        faults.append(f"{floorplan_path}: routing blocked on {' '.join(blocked)}, not {' '.join(expected)}")

    # Defaults of the layout check
    layout = read_text(layout_check_path, "layout check")
    judged = re.search(r'"--keepout", type=float, default=([0-9.]+)', layout)
    judged_below = re.search(r'"--keepout-below", default="(\w+)"', layout)
    if not judged or not judged_below:
        raise ViewError(f"{layout_check_path}: no defaults of --keepout and --keepout-below")
    if not within(number(judged.group(1), layout_check_path), KEEPOUT_UM, SIZE_TOLERANCE_UM) \
            or judged_below.group(1) != KEEPOUT_BELOW:
        faults.append(f"{layout_check_path}: judges {judged.group(1)} um below {judged_below.group(1)}")
    checks.line(f"keep-out {KEEPOUT_UM:g} um", faults,
                f"floorplan script {value.group(1)} um, placement blockage and routing blocked on {' '.join(blocked)}; "
                f"layout check {judged.group(1)} um below {judged_below.group(1)}; the LEF holds no keep-out, only "
                f"obstructions inside its body on {' '.join(sorted(lef['obstructions']))} (+-{SIZE_TOLERANCE_UM} um)")


def check_latency(checks, libraries):
    faults = []
    seen = []
    readings = set()
    for corner, (library, cell, where) in libraries.items():
        scale = time_scale(library, where)
        clock = pin_groups(cell).get("clk")
        if clock is None:
            raise ViewError(f"{where}: no pin clk")
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            found = arcs(clock, timing_type)
            if len(found) != 1:
                faults.append(f"{corner}: {len(found)} {timing_type} arcs on clk")
                continue
            for table in ("cell_rise", "cell_fall"):
                value = table_value(found[0].one(table, where=where), f"{where} clk {timing_type} {table}", readings) * scale
                seen.append(value)
                if not within(value, LATENCY_PS, TIME_TOLERANCE_PS):
                    faults.append(f"{corner}: clk {timing_type} {table} {value:g} ps")
    checks.line(f"internal clock latency {LATENCY_PS:g} ps", faults,
                f"{span(seen, 'ps')} at {'/'.join(libraries)} (Liberty clk min and max clock tree path, "
                f"{', '.join(sorted(readings))}, +-{TIME_TOLERANCE_PS} ps)")


def check_constraint(checks, libraries, label, timing_type, expected):
    faults = []
    seen = []
    readings = set()
    for corner, (library, cell, where) in libraries.items():
        scale = time_scale(library, where)
        pins = pin_groups(cell)
        for name in ("start", "sel"):
            if name not in pins:
                raise ViewError(f"{where}: no pin {name}")
            found = arcs(pins[name], timing_type, "clk")
            if len(found) != 1:
                faults.append(f"{corner}: {len(found)} {timing_type} arcs from clk on {name}")
                continue
            for table in ("rise_constraint", "fall_constraint"):
                value = table_value(found[0].one(table, where=where), f"{where} {name} {table}", readings) * scale
                seen.append(value)
                if not within(value, expected, TIME_TOLERANCE_PS):
                    faults.append(f"{corner}: {name} {table} {value:g} ps")
    checks.line(f"{label} {expected:g} ps", faults,
                f"{span(seen, 'ps')} on start and sel at {'/'.join(libraries)} (Liberty {timing_type} from clk, "
                f"{', '.join(sorted(readings))}, +-{TIME_TOLERANCE_PS} ps)")


def check_clock_to_code(checks, libraries, model_delay):
    faults = []
    seen = []
    readings = set()
    for corner, (library, cell, where) in libraries.items():
        scale = time_scale(library, where)
        code = pin_groups(cell).get("code")
        if code is None:
            raise ViewError(f"{where}: no bus code")
        found = arcs(code, "rising_edge", "clk")
        if len(found) != 1:
            faults.append(f"{corner}: {len(found)} rising_edge arcs from clk on code")
            continue
        for table in ("cell_rise", "cell_fall"):
            value = table_value(found[0].one(table, where=where), f"{where} code {table}", readings) * scale
            seen.append(value)
            if not within(value, CLOCK_TO_CODE_PS, TIME_TOLERANCE_PS):
                faults.append(f"{corner}: code {table} {value:g} ps")
    if not within(model_delay, CLOCK_TO_CODE_PS, TIME_TOLERANCE_PS):
        faults.append(f"model: CODE_DELAY_NS gives {model_delay:g} ps")
    checks.line(f"clock to code {CLOCK_TO_CODE_PS:g} ps", faults,
                f"{span(seen, 'ps')} at {'/'.join(libraries)}, model {model_delay:g} ps "
                f"(Liberty rising_edge cell_rise and cell_fall, {', '.join(sorted(readings))}; model CODE_DELAY_NS; "
                f"+-{TIME_TOLERANCE_PS} ps)")


def check_power(checks, libraries, limits_path):
    faults = []
    seen = []
    for corner, (library, cell, where) in libraries.items():
        scale = power_scale(library, where)
        groups = [group for group in cell.find("leakage_power") if group.attributes.get("related_pg_pin") == "VDDA"]
        if len(groups) != 1:
            faults.append(f"{corner}: {len(groups)} leakage_power groups on VDDA")
            continue
        value = number(groups[0].attributes.get("value"), f"{where} leakage_power") * scale
        total = number(cell.attributes.get("cell_leakage_power"), f"{where} cell_leakage_power") * scale
        seen.append(value)
        if not within(value, VDDA_MW, POWER_TOLERANCE_MW):
            faults.append(f"{corner}: VDDA leakage {value:g} mW")
        if not within(total, VDDA_MW, POWER_TOLERANCE_MW):
            faults.append(f"{corner}: cell_leakage_power {total:g} mW")
    try:
        limits = tomllib.loads(read_text(limits_path, "limits"))
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"{limits_path}: {error}")
    locked = limits.get("power", {}).get("macro_mw", {}).get("tv_monitor")
    if locked is None:
        raise ViewError(f"{limits_path}: no power.macro_mw.tv_monitor")
    if not within(number(locked, limits_path), VDDA_MW, POWER_TOLERANCE_MW):
        faults.append(f"{limits_path}: macro_mw.tv_monitor {locked} mW")
    checks.line(f"VDDA {VDDA_MW:g} mW", faults,
                f"{span(seen, 'mW')} at {'/'.join(libraries)}, limits {locked} mW "
                f"(Liberty leakage_power on VDDA and cell_leakage_power, the top's limits macro_mw, +-{POWER_TOLERANCE_MW} mW)")


def check_pins(checks, lef, libraries, model_ports):
    faults = []
    expected = {name: (direction, CODE_BITS if name == "code" else 1) for name, direction in PINS.items()}

    # LEF pins, bus bits gathered
    lef_signals = {}
    lef_supplies = {}
    for name, pin in lef["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        if pin["use"] in ("POWER", "GROUND"):
            lef_supplies[name] = pin["use"].lower()
            continue
        direction, count = lef_signals.get(base, ((pin["direction"] or "").lower(), 0))
        if direction != (pin["direction"] or "").lower():
            faults.append(f"LEF: bits of {base} differ in direction")
        lef_signals[base] = (direction, count + 1)
        if (base == "clk") != (pin["use"] == "CLOCK"):
            faults.append(f"LEF: {name} has USE {pin['use']}")
    if lef_signals != expected:
        faults.append(f"LEF signal pins {sorted(lef_signals.items())}")
    if lef_supplies != SUPPLIES:
        faults.append(f"LEF supply pins {sorted(lef_supplies.items())}")

    # Liberty pins and supplies
    for corner, (library, cell, where) in libraries.items():
        found = {}
        for name, group in pin_groups(cell).items():
            width = 1
            if group.kind == "bus":
                bus_type = group.attributes.get("bus_type")
                types = library.find("type", bus_type)
                if len(types) != 1:
                    raise ViewError(f"{where}: bus {name} has no type {bus_type}")
                width = int(number(types[0].attributes.get("bit_width"), f"{where} {bus_type}"))
            found[name] = (group.attributes.get("direction"), width)
            if group.attributes.get("related_power_pin") != "VDDA":
                faults.append(f"{corner}: {name} is not related to VDDA")
        if found != expected:
            faults.append(f"{corner} Liberty pins {sorted(found.items())}")
        clock = pin_groups(cell).get("clk")
        if clock is not None and clock.attributes.get("clock") != "true":
            faults.append(f"{corner}: clk is not a clock pin")
        supplies = {}
        for group in cell.find("pg_pin"):
            supplies[group.args[0]] = group.attributes.get("pg_type", "").replace("primary_", "")
        if supplies != SUPPLIES:
            faults.append(f"{corner} Liberty supplies {sorted(supplies.items())}")

    # Model ports
    if model_ports != expected:
        faults.append(f"model ports {sorted(model_ports.items())}")
    names = ", ".join(f"{name}[{CODE_BITS - 1}:0]" if name == "code" else name for name in PINS)
    checks.line("pins and directions", faults,
                f"{names} and the supplies {', '.join(SUPPLIES)} in the LEF, {'/'.join(libraries)} Liberty and the model (exact)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="views/tv_monitor.lef", help="the monitor's abstract")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner.lower()}", default=f"views/tv_monitor_{corner.lower()}.lib",
                            help=f"the monitor's {corner} Liberty")
    parser.add_argument("--model", default="models/tv_monitor.sv", help="the behavioural model")
    parser.add_argument("--floorplan", default="flow/top/floorplan.tcl", help="the top's floorplan script")
    parser.add_argument("--layout-check", default="scripts/check_top_layout.py", help="the top's layout check")
    parser.add_argument("--limits", default="signoff/mau_top.limits.toml", help="the top's locked limits")
    args = parser.parse_args()

    checks = Checks()
    try:
        say(f"reading {args.lef}")
        lef = read_lef(args.lef, "tv_monitor")
        libraries = {}
        for corner in CORNERS:
            path = getattr(args, f"liberty_{corner.lower()}")
            say(f"reading {path}")
            library = read_liberty(path)
            libraries[corner] = (library, library.one("cell", "tv_monitor", where=path), path)
        say(f"reading {args.model}")
        model_ports, model_delay = read_model(args.model)

        check_size(checks, lef, libraries)
        check_west_edge(checks, lef)
        check_keepout(checks, lef, args.floorplan, args.layout_check)
        check_latency(checks, libraries)
        check_constraint(checks, libraries, "setup", "setup_rising", SETUP_PS)
        check_constraint(checks, libraries, "hold", "hold_rising", HOLD_PS)
        check_clock_to_code(checks, libraries, model_delay)
        check_power(checks, libraries, args.limits)
        check_pins(checks, lef, libraries, model_ports)
    except ViewError as error:
        print(f"FAIL  cannot read the views: {error}", flush=True)
        say("FAIL")
        return 1

    if checks.misses:
        say(f"FAIL, {checks.misses} of 9 figures {'differs' if checks.misses == 1 else 'differ'} from the data sheet")
        return 1
    say("PASS, every figure matches the data sheet")
    return 0


if __name__ == "__main__":
    sys.exit(main())
