#!/usr/bin/env python3
"""Floorplan check of the top level"""

import argparse
import math
import pathlib
import re
import sys
import tomllib

SECTIONS = {"VIAS", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "FILLS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
           "TECHNOLOGY", "HISTORY"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "SHIELDNET",
               "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP", "MUSTJOIN"}
FLIPPED = {"E", "W", "FE", "FW"}
SPARE_MASTERS = {"ff": "SDFHx1", "cg": "ICGx1", "nand": "NAND2x1", "nor": "NOR2x1", "aoi": "AOI22x1",
                 "oai": "OAI22x1", "xor": "XOR2x1", "xnor": "XNOR2x1", "inv": "INVx2", "buf": "BUFx2",
                 "tiehi": "TIEHIx1", "tielo": "TIELOx1"}
SPARE_SUFFIX = "_ASAP7_75t_R"
MAP_COLUMNS = ["group", "cell", "master", "x_um", "y_um"]
NOT_STANDARD = {"CORE WELLTAP", "CORE SPACER"}


class LayoutError(Exception):
    pass


def metal_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# LEF: cell sizes, classes and pin directions, layer widths, via layers
def read_lefs(paths):
    lef = {"masters": {}, "widths": {}, "vias": {}, "sites": {}}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+([^;]+);", block, re.M)
                pins[pin] = " ".join(direction.group(1).split()) if direction else "INPUT"
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", block, re.M):
                    pins[pin] = "INOUT"
            lef["masters"][name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                    "class": " ".join(kind.group(1).split()), "pins": pins}
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width and re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
                lef["widths"][name] = float(width.group(1))
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            lef["vias"][name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            lef["sites"][name] = (float(size.group(1)), float(size.group(2)))
    return lef


# DEF statements
def statements(path):
    """(section, tokens) of each statement, with the line where it starts."""
    section = None
    pending = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not pending:
                start = number
                if words[0] == "END":
                    if len(words) < 2:
                        raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
                    if words[1] == "DESIGN":
                        return
                    if words[1] != section:
                        raise LayoutError(f"{path}:{number}: END {words[1]} inside {section}")
                    section = None
                    continue
                if section is None and words[0] in SECTIONS:
                    section = words[0]
                    continue
                if section is None and words[0] not in HEADERS:
                    raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            pending.extend(words)
            if pending[-1] == ";" or pending[-1].endswith(";"):
                if pending[-1] != ";":
                    pending[-1] = pending[-1][:-1]
                    pending.append(";")
                yield section, pending[:-1], start
                pending = []
    raise LayoutError(f"{path}: no END DESIGN")


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise LayoutError(f"unknown orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_point(tokens, index, last):
    """A point '( x y [ext] )' with '*' for the coordinate before; returns the point and the next index."""
    if tokens[index] != "(":
        raise LayoutError(f"expected '(' at '{' '.join(tokens[index:index + 4])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise LayoutError(f"cannot read point {' '.join(tokens[index:close + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def read_routing(tokens, index):
    """Wires (layer, start, end), vias (name, point) and patches (layer, rect) of one routing block."""
    wires, vias, patches = [], [], []
    layer = None
    last = None
    while index < len(tokens) and tokens[index] != "+":
        word = tokens[index]
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = tokens[index]
            last = None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if word == "(":
            point, index = read_point(tokens, index, last or (0, 0))
            if last is not None:
                wires.append((layer, last, point))
            last = point
        elif word == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
            patches.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index = close + 1
        elif word == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last or (0, 0))
        elif word in ("MASK", "TAPER"):
            index += 2 if word == "MASK" else 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\].$-]*", word):
            if last is None:
                raise LayoutError(f"via {word} before any point")
            vias.append((word, last))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise LayoutError(f"cannot read routing at '{' '.join(tokens[index:index + 6])}'")
    return wires, vias, patches, index


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "vias": {}, "die": None, "units": None}
    for section, tokens, line in statements(path):
        where = f"{path}:{line}"
        try:
            if section is None:
                if tokens[0] == "UNITS":
                    layout["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                    if len(numbers) != 4:
                        raise LayoutError("the die is not a rectangle")
                    layout["die"] = tuple(numbers)
                elif tokens[0] == "ROW":
                    x, y, count_x, count_y = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[9])
                    layout["rows"].append({"site": tokens[2], "x": x, "y": y, "count": count_x * count_y})
            elif section == "VIAS":
                if "+ LAYERS" in " ".join(tokens):
                    at = tokens.index("LAYERS")
                    layout["vias"][tokens[1]] = tokens[at + 1:at + 4]
            elif section == "COMPONENTS":
                component = {"master": tokens[2], "status": "UNPLACED", "origin": None, "orient": None,
                             "source": tokens[tokens.index("SOURCE") + 1] if "SOURCE" in tokens[:-1] else None}
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        at = tokens.index(status)
                        component.update(status=status, origin=(int(tokens[at + 2]), int(tokens[at + 3])),
                                         orient=tokens[at + 5])
                layout["components"][tokens[1]] = component
            elif section == "PINS":
                pin = {"use": "SIGNAL", "direction": "INPUT", "shapes": [], "origin": None, "orient": "N"}
                index = 2
                layers = []
                while index < len(tokens):
                    word = tokens[index]
                    if word == "USE":
                        pin["use"] = tokens[index + 1]
                    elif word == "DIRECTION":
                        pin["direction"] = tokens[index + 1]
                    elif word == "LAYER":
                        close = tokens.index(")", tokens.index(")", index) + 1)
                        numbers = [int(token) for token in tokens[index + 2:close] if re.fullmatch(r"-?\d+", token)]
                        layers.append((tokens[index + 1], tuple(numbers[-4:])))
                        index = close
                    elif word in ("PLACED", "FIXED", "COVER"):
                        origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                        orient = tokens[index + 5]
                        pin["shapes"].extend((layer, transform(rect, origin, orient)) for layer, rect in layers)
                        layers = []
                        index += 5
                    index += 1
                layout["pins"][tokens[1]] = pin
            elif section == "NETS":
                net = {"cells": set(), "pins": [], "wires": [], "vias": [], "patches": [], "use": "SIGNAL"}
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    close = tokens.index(")", index)
                    net["cells"].add(tokens[index + 1])
                    net["pins"].append((tokens[index + 1], tokens[index + 2]))
                    index = close + 1
                while index < len(tokens):
                    if tokens[index] != "+":
                        raise LayoutError(f"cannot read '{' '.join(tokens[index:index + 6])}'")
                    keyword = tokens[index + 1]
                    if keyword in ROUTING:
                        wires, vias, patches, index = read_routing(tokens, index + 2)
                        net["wires"] += wires
                        net["vias"] += vias
                        net["patches"] += patches
                    elif keyword in NET_OPTIONS:
                        if keyword == "USE":
                            net["use"] = tokens[index + 2]
                        index += 2
                        while index < len(tokens) and tokens[index] != "+":
                            index += 1
                    else:
                        raise LayoutError(f"unknown net keyword {keyword}")
                layout["nets"][tokens[1]] = net
        except (LayoutError, ValueError, IndexError) as error:
            raise LayoutError(f"{where}: {error}")
    if layout["die"] is None or not layout["units"]:
        raise LayoutError(f"{path}: no DIEAREA or UNITS")
    return layout


def box_of(component, lef, units):
    master = lef["masters"].get(component["master"])
    if master is None:
        raise LayoutError(f"no LEF for {component['master']}")
    width, height = round(master["width"] * units), round(master["height"] * units)
    if component["orient"] in FLIPPED:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_box(wire, lef, units):
    layer, (x0, y0), (x1, y1) = wire
    half = round(lef["widths"].get(layer, 0.0) * units / 2)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def via_layers(name, layout, lef):
    layers = layout["vias"].get(name) or lef["vias"].get(name)
    if not layers:
        raise LayoutError(f"via {name} is defined neither in the DEF nor in a LEF")
    return [number for number in map(metal_number, layers) if number is not None]


def side_of(name):
    if re.match(r"in_", name):
        return "west"
    if re.match(r"out_", name):
        return "east"
    if re.match(r"(scan_|clk$|rst_n$)", name):
        return "south"
    return None


def layer_range(text):
    first, last = text.split("-")
    return metal_number(first), metal_number(last)


class Connections:
    """Pins of each net, split into drivers and loads by the LEF and the DEF's pin directions."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for name, net in layout["nets"].items():
            drivers, loads = [], []
            for cell, pin in net["pins"]:
                self.net_of[(cell, pin)] = name
                (drivers if self.drives(cell, pin) else loads).append((cell, pin))
            self.drivers[name] = drivers
            self.loads[name] = loads

    def master(self, cell):
        return self.layout["components"][cell]["master"] if cell in self.layout["components"] else None

    def direction(self, cell, pin):
        if cell == "PIN":
            return self.layout["pins"].get(pin, {}).get("direction", "INPUT")
        master = self.lef["masters"].get(self.master(cell) or "")
        if master is None:
            raise LayoutError(f"no LEF for {cell}")
        if pin not in master["pins"]:
            raise LayoutError(f"{cell} ({self.master(cell)}) has no pin {pin}")
        return master["pins"][pin]

    def drives(self, cell, pin):
        direction = self.direction(cell, pin)
        return direction == "INPUT" if cell == "PIN" else direction.startswith("OUTPUT")

    def pins_of(self, cell, outputs):
        master = self.lef["masters"][self.master(cell)]
        return [pin for pin, direction in master["pins"].items()
                if direction.startswith("OUTPUT") == outputs and direction != "INOUT"]

    def other_pins(self, cell, pin):
        net = self.net_of.get((cell, pin))
        if net is None:
            return []
        return [item for item in self.drivers[net] + self.loads[net] if item != (cell, pin)]

    def source(self, net, passes):
        """The driver reached from a net backwards through cells that pass the test, and the cells passed."""
        passed = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, passed
            cell, pin = drivers[0]
            if cell == "PIN" or not passes(self.master(cell)):
                return drivers[0], passed
            passed.append(cell)
            inputs = self.pins_of(cell, False)
            net = self.net_of.get((cell, inputs[0])) if len(inputs) == 1 else None
        return None, passed

    def reaches_port(self, net, port, passes):
        """Whether a net reaches a port forwards through cells that pass the test."""
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell == "PIN" and pin == port:
                    return True
                if cell != "PIN" and passes(self.master(cell)):
                    queue.extend(self.net_of.get((cell, output)) for output in self.pins_of(cell, True))
        return False


def is_buffer(master):
    return bool(re.match(r"(BUF|HB)", master))


def is_repeater(master):
    return bool(re.match(r"(BUF|HB|INV|CKINV)", master))


def kind_of(wiring, net):
    """Root of a net through repeaters, with the parity of the inverters passed."""
    driver, passed = wiring.source(net, is_repeater)
    if driver is None:
        return None
    inverters = sum(1 for cell in passed if re.match(r"(INV|CKINV)", wiring.master(cell)))
    return driver, inverters % 2


def pin_name(item):
    cell, pin = item
    return f"port {pin}" if cell == "PIN" else f"{cell}/{pin}"


def capped(faults, what, limit=8):
    if len(faults) <= limit:
        return faults
    return faults[:limit] + [f"{what}: {len(faults) - limit} more faults"]


def centre_of(component, lef, units):
    box = box_of(component, lef, units)
    return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)


def standard(master):
    return master["class"].startswith("CORE") and master["class"] not in NOT_STANDARD


def reach_cell(master_name, master):
    """Flip-flops and logic gates that a spare group must stand near, every inverter included."""
    if master["class"] != "CORE":
        return False
    return not re.match(r"(BUF|HB|TAP|FILL|DECAP)", master_name)


def read_spare_map(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != MAP_COLUMNS:
            raise LayoutError(f"{path}: header {' '.join(header) or '(empty)'}, not {' '.join(MAP_COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                rows[fields[1]] = {"group": int(fields[0]), "master": fields[2],
                                   "centre": (float(fields[3]), float(fields[4]))}
            except ValueError:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
    return rows


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[2].isdigit():
                raise LayoutError(f"{path}:{number}: cannot read the chain")
            chains.append({"in": fields[0], "out": fields[1], "length": int(fields[2]), "flops": fields[3:]})
    return chains


def rtl_mentions(rtl_dir, prefix):
    files = sorted(pathlib.Path(rtl_dir).glob("*.sv"))
    if not files:
        raise LayoutError(f"no RTL (*.sv) in {rtl_dir}")
    found = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if prefix in line:
                found.append(f"{path}:{number}")
    return files, found


def check_spares(level, layout, lef, wiring, args, map_path):
    """Spare groups: names, mix, area share, connections and the spare map."""
    faults = []
    units = layout["units"]
    prefix = args.spare_prefix
    form = re.compile(re.escape(prefix) + r"g(\d{2,})_([a-z]+)(\d+)$")

    # Names and masters
    groups = {}
    swapped = []
    for name, component in layout["components"].items():
        if not name.startswith(prefix):
            continue
        match = form.match(name)
        if not match:
            faults.append(f"{level}: {name} begins with {prefix} but is not named {prefix}g<NN>_<role><k>")
            continue
        group, role, index = int(match.group(1)), match.group(2), int(match.group(3))
        if role not in SPARE_MASTERS:
            faults.append(f"{level}: {name} begins with {prefix} but has no spare role ({role})")
            continue
        expected = SPARE_MASTERS[role] + SPARE_SUFFIX
        # Clock tree repair may size the gate and flip-flops of a group, as it does every clock pin's driver.
        family = re.sub(r"x\d.*$", "", SPARE_MASTERS[role])
        if role in ("ff", "cg") and re.sub(r"x\d.*$", "", component["master"]) == family:
            pass
        elif component["master"] != expected:
            swapped.append(f"{level}: {name} is {component['master']}, not {expected}")
        if component["origin"] is None:
            faults.append(f"{level}: {name} is not placed")
            continue
        groups.setdefault(group, {}).setdefault(role, {})[index] = name
    masters = {}
    for roles in groups.values():
        for names in roles.values():
            for name in names.values():
                master = layout["components"][name]["master"].removesuffix(SPARE_SUFFIX)
                masters[master] = masters.get(master, 0) + 1
    cells = sum(masters.values())
    print(f"  {level} spares: {len(groups)} groups, {cells} cells"
          + "".join(f", {masters[master]} {master}" for master in sorted(masters)))
    faults += capped(swapped, f"{level} spare masters")
    if not groups:
        faults.append(f"{level}: no spare cells (no instance begins with {prefix})")

    # Mix of each group
    mixes = {}
    for group, roles in groups.items():
        mix = tuple(sorted((role, len(names)) for role, names in roles.items()))
        mixes.setdefault(mix, []).append(group)
    if mixes:
        usual = max(mixes, key=lambda mix: len(mixes[mix]))
        counts = dict(usual)
        order = [role for role in SPARE_MASTERS if role in counts]
        print(f"  {level} spare mix: " + ", ".join(f"{role} {counts[role]} {SPARE_MASTERS[role]}" for role in order))
        for mix, members in mixes.items():
            if mix != usual:
                held = dict(mix)
                text = ", ".join(f"{held.get(role, 0)} {role}" for role in SPARE_MASTERS
                                 if held.get(role, 0) != counts.get(role, 0))
                for group in members:
                    faults.append(f"{level}: group {group:02d} holds {text}, unlike the level's other groups")
        for role in ("ff", "cg", "tiehi", "tielo"):
            if role not in counts:
                faults.append(f"{level}: the spare groups have no {role}")
        if counts.get("cg", 1) != 1:
            faults.append(f"{level}: the spare groups have {counts['cg']} clock gates, not 1")
        for group, roles in groups.items():
            for role, names in roles.items():
                if sorted(names) != list(range(len(names))):
                    faults.append(f"{level}: group {group:02d} numbers its {role} cells {sorted(names)}")

    # Area share of the standard cells
    total = 0.0
    spare_area = 0.0
    for name, component in layout["components"].items():
        master = lef["masters"][component["master"]]
        if standard(master) and not re.match(r"(TAP|FILL|DECAP)", component["master"]):
            area = master["width"] * master["height"]
            total += area
            if name.startswith(prefix):
                spare_area += area
    share = 100 * spare_area / max(total, 1e-9)
    print(f"  {level} spare area {spare_area:.1f} of {total:.1f} um2 of standard cells, {share:.2f}%")
    if not args.spare_share_min <= share <= args.spare_share_max:
        faults.append(f"{level}: spares take {share:.2f}% of the standard-cell area, "
                      f"not {args.spare_share_min} to {args.spare_share_max}%")

    # Connections of each group
    scan_kinds = set()
    for name, component in layout["components"].items():
        if component["master"].startswith("SDFH") and not name.startswith(prefix):
            scan_kinds.add(kind_of(wiring, wiring.net_of.get((name, "SE"))))
    scan_kinds = {kind for kind in scan_kinds if kind and kind[0][0] == "PIN"}
    roots = sorted(f"{pin_name(driver)} ({'inverted' if odd else 'true'})" for driver, odd in scan_kinds)
    print(f"  {level} scan enable of the functional flip-flops: {', '.join(roots[:4]) or 'none'}"
          + (f" and {len(roots) - 4} more" if len(roots) > 4 else ""))

    def net(cell, pin):
        return wiring.net_of.get((cell, pin))

    miswired = []
    for group, roles in sorted(groups.items()):
        label = f"{level}: group {group:02d}"
        members = {name for names in roles.values() for name in names.values()}
        high = {net(name, "H") for name in roles.get("tiehi", {}).values()} - {None}
        low = {net(name, "L") for name in roles.get("tielo", {}).values()} - {None}
        ties = high | low
        if not high or not low:
            miswired.append(f"{label} has no tie-high or no tie-low net")

        # Tie and gated clock nets stay inside the group
        inside = set(ties)
        for name in roles.get("cg", {}).values():
            inside.add(net(name, "GCLK"))
        for tie in sorted(inside - {None}):
            for cell, pin in wiring.drivers[tie] + wiring.loads[tie]:
                if cell not in members:
                    miswired.append(f"{label}: {cell}/{pin} on the group's net {tie} is not a spare of the group")

        # Clock gate
        flops = sorted(roles.get("ff", {}).values())
        for name in roles.get("cg", {}).values():
            if net(name, "ENA") not in high:
                miswired.append(f"{label}: {name}/ENA is on {net(name, 'ENA')}, not the group's tie-high net")
            if kind_of(wiring, net(name, "SE")) not in scan_kinds:
                miswired.append(f"{label}: {name}/SE is not on the scan enable tree")
            driver, _ = wiring.source(net(name, "CLK"), is_repeater)
            if driver != ("PIN", args.clock_port):
                miswired.append(f"{label}: {name}/CLK is not on the clock tree from {args.clock_port}")
            gated = net(name, "GCLK")
            clocked = sorted(wiring.loads.get(gated, [])) if gated else []
            if clocked != [(flop, "CLK") for flop in flops]:
                miswired.append(f"{label}: {name}/GCLK drives {len(clocked)} pins, not the CLK of its "
                                f"{len(flops)} flip-flops")

        # Flip-flops
        for name in flops:
            if net(name, "D") not in low:
                miswired.append(f"{label}: {name}/D is on {net(name, 'D')}, not the group's tie-low net")
            if kind_of(wiring, net(name, "SE")) not in scan_kinds:
                miswired.append(f"{label}: {name}/SE is not on the scan enable tree")

        # Logic gates
        for role, names in roles.items():
            if role in ("ff", "cg", "tiehi", "tielo"):
                continue
            for name in names.values():
                for pin in wiring.pins_of(name, False):
                    if net(name, pin) not in ties:
                        miswired.append(f"{label}: {name}/{pin} is on {net(name, pin)}, not a tie net of the group")
                for pin in wiring.pins_of(name, True):
                    if wiring.other_pins(name, pin):
                        miswired.append(f"{label}: output {name}/{pin} is connected")
    print(f"  {level} spare connections: {len(miswired)} faults")
    faults += capped(miswired, f"{level} spare connections")

    # Spares without the prefix
    tie_nets = {wiring.net_of.get((name, pin)) for name, component in layout["components"].items()
                for pin in ("H", "L") if re.match(r"TIE(HI|LO)", component["master"])} - {None}
    unnamed = []
    for name, component in layout["components"].items():
        master = lef["masters"][component["master"]]
        if name.startswith(prefix) or master["class"] != "CORE" or re.match(r"(TAP|FILL|DECAP)", component["master"]):
            continue
        inputs = wiring.pins_of(name, False)
        outputs = wiring.pins_of(name, True)
        if inputs and outputs and all(wiring.net_of.get((name, pin)) in tie_nets for pin in inputs) \
                and not any(wiring.other_pins(name, pin) for pin in outputs):
            unnamed.append(name)
    if unnamed:
        faults.append(f"{level}: {len(unnamed)} cells with tied inputs and open outputs lack the prefix {prefix}, "
                      f"first {unnamed[0]}")

    # Spare map against the DEF
    spares = {name: component for name, component in layout["components"].items() if form.match(name)}
    if not pathlib.Path(map_path).is_file():
        faults.append(f"{level}: spare map {map_path} is missing")
        return faults, groups
    rows = read_spare_map(map_path)
    differ = []
    for name in sorted(set(rows) - set(spares)):
        differ.append(f"{name} is in the map but not a spare of the DEF")
    for name in sorted(set(spares) - set(rows)):
        differ.append(f"{name} is missing from the map")
    for name in sorted(set(rows) & set(spares)):
        row, component = rows[name], spares[name]
        if row["master"] != component["master"]:
            differ.append(f"{name} is {row['master']} in the map, {component['master']} in the DEF")
        if row["group"] != int(form.match(name).group(1)):
            differ.append(f"{name} is in group {row['group']} in the map")
        x, y = centre_of(component, lef, units)
        if math.hypot(row["centre"][0] - x, row["centre"][1] - y) > args.map_tolerance + 1e-9:
            differ.append(f"{name} stands at {row['centre'][0]:.3f} {row['centre'][1]:.3f} in the map, "
                          f"{x:.3f} {y:.3f} in the DEF")
    print(f"  {level} spare map: {len(rows)} cells, {len(differ)} differences from the DEF")
    faults += capped([f"{level} spare map: {text}" for text in differ], f"{level} spare map")
    return faults, groups


def check_reach(level, layout, lef, args, groups, gaps, wiring):
    """Distance from every flip-flop and logic gate to the nearest spare group."""
    faults = []
    units = layout["units"]
    centres = []
    for group, roles in sorted(groups.items()):
        points = [centre_of(layout["components"][name], lef, units)
                  for names in roles.values() for name in names.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    def nearest(x, y):
        return min(math.hypot(gx - x, gy - y) for gx, gy in centres)

    judged = 0
    beyond = []
    worst = (0.0, None)
    gap_cells, gap_worst = 0, 0.0
    for name, component in layout["components"].items():
        if name.startswith(args.spare_prefix) or component["origin"] is None:
            continue
        if not reach_cell(component["master"], lef["masters"][component["master"]]):
            continue
        judged += 1
        x, y = centre_of(component, lef, units)
        distance = nearest(x, y) if centres else math.inf
        if distance > worst[0] or worst[1] is None:
            worst = (distance, name)
        if distance > args.reach:
            beyond.append((distance, name, component["master"], x, y))
        if any(x0 <= x <= x1 for x0, x1 in gaps):
            gap_cells += 1
            gap_worst = max(gap_worst, distance)
    text = f"{worst[0]:.2f} um at {worst[1]}" if centres else "no groups"
    print(f"  {level} reach leaves out buffers (BUF*, clock buffers included), delay cells (HB*), tie cells, "
          "taps, fill, decap, macros and the spares")
    print(f"  {level} reach: {judged} flip-flops and logic gates, {len(beyond)} beyond {args.reach} um, worst {text}")
    if gaps:
        print(f"  {level} reach in the channels and the monitor gap: {gap_cells} cells, worst "
              + (f"{gap_worst:.2f} um" if centres else "no groups"))
    if beyond:
        faults.append(f"{level}: {len(beyond)} flip-flops and logic gates stand beyond {args.reach} um "
                      f"of a spare group, worst {text}")
        faults += capped([f"{level} reach: {name} ({master}) at {x:.2f} {y:.2f} stands {distance:.2f} um "
                          f"from the nearest group" for distance, name, master, x, y in sorted(beyond, reverse=True)],
                         f"{level} reach")
    return faults


def check_chains(level, layout, wiring, path, count, parity, spread, synchronizers, prefix):
    """Scan chains: ports, membership, links in the DEF, lengths and synchronizer pairs."""
    faults = []
    if not pathlib.Path(path).is_file():
        return [f"{level}: chain file {path} is missing"]
    chains = read_chains(path)
    wanted = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(count)]
    found = [(chain["in"], chain["out"]) for chain in chains]
    if sorted(found) != sorted(wanted):
        faults.append(f"{level}: chains {' '.join(f'{a}->{b}' for a, b in found)}, "
                      f"not scan_in[0..{count - 1}] -> scan_out[0..{count - 1}]")
    for port in {port for pair in found for port in pair}:
        if port not in layout["pins"]:
            faults.append(f"{level}: port {port} of the chain file is not in the DEF")

    # Membership
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    seen = {}
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append(f"{level}: chain {chain['in']} states {chain['length']} flip-flops and lists "
                          f"{len(chain['flops'])}")
        for name in chain["flops"]:
            seen[name] = seen.get(name, 0) + 1
    twice = sorted(name for name, times in seen.items() if times > 1)
    unknown = sorted(set(seen) - flops)
    missing = sorted(flops - set(seen))
    spares = sorted(name for name in seen if name.startswith(prefix) and name in flops)
    print(f"  {level} scan: {len(chains)} chains, {len(seen)} flip-flops of {len(flops)} in the DEF, "
          f"{len(spares)} of them spares")
    if twice:
        faults.append(f"{level}: {len(twice)} flip-flops stand in more than one place of the chains, first {twice[0]}")
    if unknown:
        faults.append(f"{level}: {len(unknown)} names of the chains are no scan flip-flop of the DEF, "
                      f"first {unknown[0]}")
    if missing:
        faults.append(f"{level}: {len(missing)} scan flip-flops of the DEF are in no chain, first {missing[0]}")

    # Links in the DEF
    for chain in chains:
        names = [name for name in chain["flops"] if name in flops]
        if not names:
            continue
        label = f"{level} chain {chain['in']}"
        driver, _ = wiring.source(wiring.net_of.get((names[0], "SI")), is_buffer)
        if driver != ("PIN", chain["in"]):
            faults.append(f"{label}: {names[0]}/SI is not fed from {chain['in']}")
        outputs = wiring.pins_of(names[-1], True)
        if not any(wiring.reaches_port(wiring.net_of.get((names[-1], pin)), chain["out"], is_buffer)
                   for pin in outputs):
            faults.append(f"{label}: {names[-1]} does not reach {chain['out']}")
        buffered, broken, inverted = [], [], []
        for before, after in zip(names, names[1:]):
            # Hold repair puts delay cells on links and repair puts buffers or inverter pairs on long ones, so a
            # link may pass repeaters, but an odd count of inverters would change the chain's parity.
            net = wiring.net_of.get((after, "SI"))
            driver, passed = wiring.source(net, is_repeater)
            if driver is None or driver[0] != before:
                broken.append((before, after, driver))
            elif passed:
                buffered.append((before, after, passed))
                if sum(1 for cell in passed if re.match(r"(INV|CKINV)", wiring.master(cell))) % 2:
                    inverted.append((before, after, passed))
        print(f"  {label}: {len(names)} flip-flops, {len(names) - 1 - len(buffered) - len(broken)} direct links, "
              f"{len(buffered)} through repeaters, {len(inverted)} inverted, {len(broken)} broken")
        if inverted:
            before, after, passed = inverted[0]
            faults.append(f"{label}: {len(inverted)} links between flip-flops pass an odd number of inverters, "
                          f"first {before} -> {after} through {' '.join(reversed(passed))}")
        if broken:
            before, after, driver = broken[0]
            source = pin_name(driver) if driver else "no single driver"
            faults.append(f"{label}: {len(broken)} links do not follow the file, first {after}/SI is fed from "
                          f"{source}, not {before}")

    # Lengths and parities
    ordered = sorted(chains, key=lambda chain: wanted.index((chain["in"], chain["out"]))
                     if (chain["in"], chain["out"]) in wanted else len(wanted))
    lengths = [len(chain["flops"]) for chain in ordered]
    words = ["even" if length % 2 == 0 else "odd" for length in lengths]
    print(f"  {level} chain lengths {', '.join(map(str, lengths))} ({', '.join(words)}), "
          f"wanted {', '.join(parity)}")
    if lengths and max(lengths) - min(lengths) > spread:
        faults.append(f"{level}: chain lengths {min(lengths)} to {max(lengths)} differ by more than {spread}")
    if len(parity) != len(lengths):
        faults.append(f"{level}: {len(parity)} parities given for {len(lengths)} chains")
    for chain, word, wish in zip(ordered, words, parity):
        if word != wish:
            faults.append(f"{level}: chain {chain['in']} has {len(chain['flops'])} flip-flops, {word}, not {wish}")

    # Synchronizer pairs
    if synchronizers:
        pairs = 0
        for chain in chains:
            names = chain["flops"]
            for position, name in enumerate(names):
                if ".meta" in name:
                    pairs += 1
                    second = name.replace(".meta", ".sync_out")
                    following = names[position + 1] if position + 1 < len(names) else None
                    if following != second:
                        faults.append(f"{level} chain {chain['in']}: {name} is followed by {following}, not {second}")
                elif ".sync_out" in name:
                    first = name.replace(".sync_out", ".meta")
                    if position == 0 or names[position - 1] != first:
                        faults.append(f"{level} chain {chain['in']}: {name} does not follow {first}")
            if names and (".meta" in names[-1] or ".sync_out" in names[-1]):
                faults.append(f"{level} chain {chain['in']} ends on the synchronizer flip-flop {names[-1]}")
        print(f"  {level} synchronizers: {pairs} in the chains")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def", help="the top's DEF")
    parser.add_argument("--stage-def", required=True, help="the stage's DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--limits", default="signoff/mau_top.limits.toml", help="locked limits with the routing layers")
    parser.add_argument("--signal-layers", default="M2-M7", help="signal layers of the top's flow")
    parser.add_argument("--clock-layers", default="M2-M7", help="clock layers of the top's flow")
    parser.add_argument("--top-layer", default="M7", help="highest routing layer of the plan")
    parser.add_argument("--channel", type=float, default=12.0, help="widest plain channel in um")
    parser.add_argument("--keepout", type=float, default=6.0, help="monitor keep-out in um")
    parser.add_argument("--keepout-below", default="M5", help="lowest layer that may cross the keep-out")
    parser.add_argument("--slvt", type=float, default=25.0, help="largest SLVT share of cells in percent")
    parser.add_argument("--utilization", type=float, default=53.0, help="planned stage utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the plan in points")
    parser.add_argument("--placed", action="store_true", help="the DEFs are placed, not routed")
    parser.add_argument("--stage-chains", required=True, help="the stage's scan chains, one a line")
    parser.add_argument("--top-chains", required=True, help="the top's scan chains, one a line")
    parser.add_argument("--stage-spare-map", required=True, help="the stage's spare map")
    parser.add_argument("--top-spare-map", required=True, help="the top's spare map")
    parser.add_argument("--stage-chain-count", type=int, default=3, help="chains of the stage")
    parser.add_argument("--top-chain-count", type=int, default=4, help="chains of the top")
    parser.add_argument("--stage-parity", default="odd,odd,even", help="length parity of each stage chain")
    parser.add_argument("--top-parity", default="even,even,even,odd", help="length parity of each top chain")
    parser.add_argument("--chain-spread", type=int, default=2, help="largest difference of chain lengths")
    parser.add_argument("--spare-prefix", default="eco_spare_", help="name prefix of the spare cells")
    parser.add_argument("--spare-share-min", type=float, default=2.0, help="least spare share of the cell area, %%")
    parser.add_argument("--spare-share-max", type=float, default=3.0, help="largest spare share of the cell area, %%")
    parser.add_argument("--reach", type=float, default=20.0, help="farthest cell from a spare group in um")
    parser.add_argument("--map-tolerance", type=float, default=0.01, help="spare map against the DEF in um")
    parser.add_argument("--clock-port", default="clk", help="root of the clock tree")
    parser.add_argument("--rtl-dir", default="rtl", help="RTL that must not use the spare prefix")
    args = parser.parse_args()

    faults = []
    notes = []
    print(f"check_top_layout: {args.top_def}")
    for path in [args.top_def, args.stage_def, args.limits] + args.lef:
        if not pathlib.Path(path).is_file():
            raise LayoutError(f"{path} is missing")
    lef = read_lefs(args.lef)
    print(f"  read {len(lef['masters'])} LEF macros")
    top = read_def(args.top_def)
    units = top["units"]
    die = top["die"]
    print(f"  top: {len(top['components'])} components, {len(top['pins'])} pins, {len(top['nets'])} nets")

    # Stages in one row, unmirrored
    stages = sorted(((name, component) for name, component in top["components"].items()
                     if component["master"] == "mau_stage"), key=lambda item: item[1]["origin"] or (0, 0))
    names = [name for name, _ in stages]
    if names != ["u_stage1", "u_stage2", "u_stage3", "u_stage4"]:
        faults.append(f"stages from west to east are {names}, not u_stage1 to u_stage4")
    for name, component in stages:
        if component["status"] not in ("FIXED", "PLACED"):
            faults.append(f"{name} is {component['status']}")
        elif component["orient"] != "N":
            faults.append(f"{name} is {component['orient']}, not R0")
    rows = {component["origin"][1] for _, component in stages if component["origin"]}
    if len(rows) != 1:
        faults.append(f"stages stand at {len(rows)} heights, not in one row")
    boxes = [box_of(component, lef, units) for _, component in stages if component["origin"]]

    # Plain channels
    if len(boxes) == 4:
        channels = {
            "south": min(box[1] for box in boxes) - die[1],
            "north": die[3] - max(box[3] for box in boxes),
            "stages 1-2": boxes[1][0] - boxes[0][2],
            "stages 3-4": boxes[3][0] - boxes[2][2],
        }
        print("  channels " + ", ".join(f"{name} {width / units:.3f} um" for name, width in channels.items()))
        print(f"  monitor gap {(boxes[2][0] - boxes[1][2]) / units:.3f} um")
        for name, width in channels.items():
            if width > args.channel * units:
                faults.append(f"channel {name} is {width / units:.3f} um wide, over {args.channel} um")

    # Monitor keep-out: cells
    monitor = top["components"].get("u_monitor")
    if monitor is None or monitor["origin"] is None:
        raise LayoutError("u_monitor is not placed")
    margin = round(args.keepout * units)
    body = box_of(monitor, lef, units)
    keepout = (body[0] - margin, body[1] - margin, body[2] + margin, body[3] + margin)
    print("  monitor keep-out " + " ".join(f"{value / units:.3f}" for value in keepout) + " um")
    inside = [name for name, component in top["components"].items()
              if name != "u_monitor" and component["origin"] and overlaps(box_of(component, lef, units), keepout)]
    print(f"  cells in the keep-out {len(inside)}")
    if inside:
        faults.append(f"{len(inside)} cells in the monitor keep-out, first {inside[0]}")

    # Monitor keep-out and top layer: signal routing
    lowest = metal_number(args.keepout_below)
    highest = metal_number(args.top_layer)
    routed = [name for name, net in top["nets"].items() if net["wires"] or net["vias"]]
    crossing = []
    above = []
    for name, net in top["nets"].items():
        own = "u_monitor" in net["cells"]
        shapes = [(metal_number(layer), wire_box(wire, lef, units)) for wire in net["wires"] for layer in [wire[0]]]
        shapes += [(metal_number(layer), rect) for layer, rect in net["patches"]]
        for via, (x, y) in net["vias"]:
            for metal in via_layers(via, top, lef):
                shapes.append((metal, (x - 1, y - 1, x + 1, y + 1)))
        for metal, rect in shapes:
            if metal is None:
                raise LayoutError(f"net {name} has a shape on an unknown layer")
            if metal > highest:
                above.append(name)
                break
            if not own and metal < lowest and overlaps(rect, keepout):
                crossing.append(name)
                break
    print(f"  routed signal nets {len(routed)}")
    if args.placed:
        notes.append("the DEFs are placed: routing in the keep-out and routing layers are judged on pins alone")
        if routed:
            faults.append(f"--placed was given, but {len(routed)} nets are routed")
    elif not routed:
        faults.append("no signal net is routed; give --placed for a placed DEF")
    print(f"  nets below {args.keepout_below} in the keep-out {len(crossing)}, nets above {args.top_layer} {len(above)}")
    if crossing:
        faults.append(f"{len(crossing)} signal nets cross the keep-out below {args.keepout_below}, first {crossing[0]}")
    if above:
        faults.append(f"{len(above)} signal nets are routed above {args.top_layer}, first {above[0]}")

    # Routing layers of the flow and the limits
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    limit = limits.get("routing", {}).get("top_layer")
    print(f"  layers: signals {args.signal_layers}, clock {args.clock_layers}, limit {limit}, plan M1-{args.top_layer}")
    if limit != args.top_layer:
        faults.append(f"the limits give {limit} as top layer, the plan {args.top_layer}")
    for what, text in (("signal", args.signal_layers), ("clock", args.clock_layers)):
        if layer_range(text)[1] != highest:
            faults.append(f"the flow routes {what} nets on {text}, not up to {args.top_layer}")

    # Pin sides and layers
    counted = {"west": 0, "east": 0, "south": 0}
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(name)
        if side is None:
            faults.append(f"pin {name} has no side in the plan")
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} is not placed")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            edges = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1]}
            if not edges[side]:
                faults.append(f"pin {name} is not on the {side} edge")
            if metal_number(layer) is None or metal_number(layer) > highest:
                faults.append(f"pin {name} is on {layer}, above {args.top_layer}")
        counted[side] += 1
    print("  pins " + ", ".join(f"{side} {count}" for side, count in counted.items()))

    # SLVT share, top and whole block
    stage = read_def(args.stage_def)
    print(f"  stage: {len(stage['components'])} components, {len(stage['rows'])} rows")

    def logic(layout):
        found = []
        for component in layout["components"].values():
            master = lef["masters"].get(component["master"])
            if master is None:
                raise LayoutError(f"no LEF for {component['master']}")
            if master["class"] == "CORE":
                found.append(component["master"])
        return found

    top_cells, stage_cells = logic(top), logic(stage)
    top_slvt = sum(1 for master in top_cells if master.endswith("_SL"))
    stage_slvt = sum(1 for master in stage_cells if master.endswith("_SL"))
    shares = {"top": (top_slvt, len(top_cells)),
              "block": (top_slvt + 4 * stage_slvt, len(top_cells) + 4 * len(stage_cells))}
    for name, (slvt, cells) in shares.items():
        share = 100 * slvt / max(cells, 1)
        print(f"  SLVT {name}: {slvt} of {cells} cells, {share:.1f}%")
        if share > args.slvt:
            faults.append(f"SLVT takes {share:.1f}% of the {name}'s cells, over {args.slvt}%")

    # Stage utilization
    site_area = {name: width * height for name, (width, height) in lef["sites"].items()}
    rows_area = 0.0
    for row in stage["rows"]:
        if row["site"] not in site_area:
            raise LayoutError(f"site {row['site']} has no LEF")
        rows_area += row["count"] * site_area[row["site"]]
    used = 0.0
    for component in stage["components"].values():
        master = lef["masters"][component["master"]]
        if master["class"] in ("CORE", "CORE WELLTAP"):
            used += master["width"] * master["height"]
    if rows_area <= 0:
        raise LayoutError(f"{args.stage_def} has no rows")
    utilization = 100 * used / rows_area
    print(f"  stage utilization {utilization:.1f}% ({used:.0f} of {rows_area:.0f} um2 of rows, cells and taps)")
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"stage utilization {utilization:.1f}% is more than {args.tolerance} points from {args.utilization}%")

    # Spare prefix kept out of the RTL
    files, mentions = rtl_mentions(args.rtl_dir, args.spare_prefix)
    print(f"  {args.spare_prefix} in the RTL: {len(mentions)} lines of {len(files)} files")
    if mentions:
        faults.append(f"the RTL uses the spare prefix {args.spare_prefix}, first at {mentions[0]}")

    # Spares, reach and scan chains of each level
    gaps = []
    if len(boxes) == 4:
        gaps = [(boxes[index][2] / units, boxes[index + 1][0] / units) for index in range(3)]
    levels = [("stage", stage, args.stage_spare_map, args.stage_chains, args.stage_chain_count, args.stage_parity, []),
              ("top", top, args.top_spare_map, args.top_chains, args.top_chain_count, args.top_parity, gaps)]
    for level, layout, spare_map, chain_file, count, parity, level_gaps in levels:
        if set(parity.split(",")) - {"odd", "even"}:
            raise LayoutError(f"cannot read the {level}'s parities '{parity}' (odd or even, comma-separated)")
        wiring = Connections(layout, lef)
        found, groups = check_spares(level, layout, lef, wiring, args, spare_map)
        faults += found
        faults += check_reach(level, layout, lef, args, groups, level_gaps, wiring)
        faults += check_chains(level, layout, wiring, chain_file, count, parity.split(","), args.chain_spread,
                               level == "top", args.spare_prefix)

    for note in notes:
        print(f"  note: {note}")
    for fault in faults[:50]:
        print(f"  FAIL {fault}")
    if len(faults) > 50:
        print(f"  ... and {len(faults) - 50} more")
    print(f"check_top_layout: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_top_layout: FAIL {error}")
        sys.exit(1)
