#!/usr/bin/env python3
"""Checks and figures of a placed layout"""

import argparse
import pathlib
import re
import sys
import tomllib

# Warnings of the timer that mean a constraint matched nothing
UNMATCHED = re.compile(r"\b(STA-0349|STA-0350|STA-0351|STA-0352|STA-0366|STA-0471|STA-0138)\b|not found|does nothing")
SLVT_SHARE = 0.25
SITE = 0.054
ROW = 0.27
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")


def read_layout(path):
    layout = {"rows": [], "insts": [], "pins": [], "supplies": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("core", "die"):
            layout[kind] = [float(value) for value in fields[1:5]]
        elif kind == "row":
            layout["rows"].append([float(value) for value in fields[1:5]])
        elif kind == "inst":
            name, master, master_type, status, orient = fields[1:6]
            box = [float(value) for value in fields[6:10]]
            layout["insts"].append({"name": name, "master": master, "type": master_type, "status": status,
                                    "orient": orient, "box": box, "supply_open": int(fields[10])})
        elif kind == "pin":
            name, direction, signal, layer = fields[1:5]
            box = [float(value) for value in fields[5:9]]
            layout["pins"].append({"name": name, "direction": direction, "signal": signal, "layer": layer, "box": box})
        elif kind == "supply":
            layout["supplies"].append({"name": fields[1], "signal": fields[2], "wires": int(fields[3])})
    return layout


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) < 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="report folder of the step")
    parser.add_argument("--log", action="append", default=[], help="logs of steps that read the constraints")
    parser.add_argument("--macro-orientations", default="R0 MY", help="orientations of the west and east banks")
    parser.add_argument("--limits", default="signoff/mau_stage.limits.toml", help="locked limits with the routing layers")
    parser.add_argument("--signal-layers", default="M2-M6", help="signal layers the flow routes on")
    parser.add_argument("--utilization", type=float, default=53.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the plan in points")
    parser.add_argument("--scan-chains", type=int, default=3, help="planned scan chains")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    faults = []
    print(f"check_layout: {reports}")

    # Constraints that match nothing
    for log in args.log:
        for line in pathlib.Path(log).read_text().splitlines():
            if "WARNING" in line and UNMATCHED.search(line):
                faults.append(f"constraint matches nothing ({log}): {line.strip()}")

    # Unconstrained endpoints and other gaps of the constraints
    setup = (reports / "check_setup.txt").read_text()
    for line in setup.splitlines():
        if line.strip():
            faults.append(f"check_setup: {line.strip()}")

    # Routing layers of the flow against the limits
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    top_layer = int(limits["routing"]["top_layer"].lstrip("M"))
    flow_top = int(args.signal_layers.split("-")[-1].lstrip("M"))
    print(f"  signal layers {args.signal_layers}, limit M{top_layer}")
    if flow_top != top_layer:
        faults.append(f"the flow routes signals up to M{flow_top}, the limit is M{top_layer}")

    layout = read_layout(reports / "layout.tsv")
    core, die = layout["core"], layout["die"]

    # Macros: placed, inside the core, on the grid, apart, facing their strips
    macros = [inst for inst in layout["insts"] if inst["type"] == "BLOCK"]
    middle = (core[0] + core[2]) / 2
    west, east = args.macro_orientations.split()
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"macro {macro['name']} is {macro['status']}, not fixed")
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append(f"macro {macro['name']} lies outside the core")
        if not (on_grid(x0, core[0], SITE) and on_grid(y0, core[1], ROW)):
            faults.append(f"macro {macro['name']} at {x0} {y0} is off the site grid")
        wanted = west if (x0 + x1) / 2 < middle else east
        if macro["orient"] != wanted:
            faults.append(f"macro {macro['name']} is {macro['orient']}, not {wanted}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"macros {first['name']} and {second['name']} overlap")

    # Supplies
    for inst in layout["insts"]:
        if inst["supply_open"]:
            faults.append(f"instance {inst['name']} has {inst['supply_open']} unconnected supply pins")
    for net in ("VDD", "VSS"):
        result = (reports / f"power_grid_{net}.txt").read_text().strip()
        if result != "pass":
            faults.append(f"power grid {net}: {result}")
        if not any(supply["name"] == net and supply["wires"] for supply in layout["supplies"]):
            faults.append(f"supply net {net} has no grid")

    # Pin sides and layers
    for pin in layout["pins"]:
        x0, y0, x1, y1 = pin["box"]
        name = pin["name"]
        if pin["signal"] in ("POWER", "GROUND"):
            side = None
        elif re.match(r"(in_|out_)", name):
            side = "west" if name.startswith("in_") else "east"
        else:
            side = "south"
        edges = {"west": abs(x0 - die[0]) < 1e-3, "east": abs(x1 - die[2]) < 1e-3, "south": abs(y0 - die[1]) < 1e-3}
        if side and not edges[side]:
            faults.append(f"pin {name} is not on the {side} edge")
        layer = int(pin["layer"].lstrip("M") or 0)
        if layer > top_layer:
            faults.append(f"pin {name} is on {pin['layer']}, above M{top_layer}")
    clock = [pin for pin in layout["pins"] if pin["name"] == "clk"]
    if clock:
        x = (clock[0]["box"][0] + clock[0]["box"][2]) / 2
        if abs(x - (die[0] + die[2]) / 2) > 0.1 * (die[2] - die[0]):
            faults.append("clk is not near the middle of the south edge")

    # Figures
    # Leave out fill, which only the routed steps hold
    cells = [inst for inst in layout["insts"] if inst["type"].startswith("CORE") and inst["type"] != "CORE_SPACER"]
    taps = [inst for inst in cells if inst["type"] == "CORE_WELLTAP" or inst["master"].startswith("TAPCELL")]
    logic = [inst for inst in cells if inst not in taps]
    area = lambda insts: sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in insts)
    rows_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in layout["rows"])
    slvt = sum(1 for inst in logic if inst["master"].endswith("_SL"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_area:.0f} um2, rows {rows_area:.0f} um2")
    print(f"  cells {len(logic)} ({area(logic):.0f} um2) and {len(taps)} taps, macros {len(macros)}")
    print(f"  utilization {100 * (area(logic) + area(taps)) / rows_area:.1f}% of the rows (cells and taps)")
    print(f"  SLVT {slvt} cells, {100 * slvt / max(len(logic), 1):.1f}%")
    if slvt > SLVT_SHARE * len(logic):
        faults.append(f"SLVT takes {slvt} of {len(logic)} cells, over {SLVT_SHARE:.0%}")
    utilization = 100 * (area(logic) + area(taps)) / rows_area
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"utilization {utilization:.1f}% is more than {args.tolerance} points from {args.utilization}%")

    # Scan: every flip-flop scannable, one port pair a chain
    plain = [inst["name"] for inst in logic if PLAIN_FLOPS.match(inst["master"])]
    scan = sum(1 for inst in logic if inst["master"].startswith("SDF"))
    print(f"  scan flip-flops {scan}, plain flip-flops {len(plain)}")
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan input, first {plain[0]}")
    for side in ("scan_in", "scan_out"):
        count = sum(1 for pin in layout["pins"] if re.fullmatch(side + r"(\[\d+\])?", pin["name"]))
        if count != args.scan_chains:
            faults.append(f"{count} {side} ports, planned {args.scan_chains}")
    slack = reports / "slack.txt"
    if slack.is_file():
        for line in slack.read_text().splitlines():
            print(f"  {line.strip()}")

    for fault in faults[:50]:
        print(f"  FAIL {fault}")
    if len(faults) > 50:
        print(f"  ... and {len(faults) - 50} more")
    print(f"check_layout: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
