#!/usr/bin/env python3
"""Floorplan check of the top level"""

import argparse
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


class LayoutError(Exception):
    pass


def metal_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# LEF: cell sizes and classes, layer widths, via layers
def read_lefs(paths):
    lef = {"masters": {}, "widths": {}, "vias": {}, "sites": {}}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            lef["masters"][name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                    "class": " ".join(kind.group(1).split())}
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
                component = {"master": tokens[2], "status": "UNPLACED", "origin": None, "orient": None}
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        at = tokens.index(status)
                        component.update(status=status, origin=(int(tokens[at + 2]), int(tokens[at + 3])),
                                         orient=tokens[at + 5])
                layout["components"][tokens[1]] = component
            elif section == "PINS":
                pin = {"use": "SIGNAL", "shapes": [], "origin": None, "orient": "N"}
                index = 2
                layers = []
                while index < len(tokens):
                    word = tokens[index]
                    if word == "USE":
                        pin["use"] = tokens[index + 1]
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
                net = {"cells": set(), "wires": [], "vias": [], "patches": [], "use": "SIGNAL"}
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    close = tokens.index(")", index)
                    net["cells"].add(tokens[index + 1])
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
