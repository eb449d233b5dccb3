#!/usr/bin/env python3
"""Timing views against the routed levels"""

import argparse
import datetime
import pathlib
import re

import flat_common
from flat_common import CheckError, need_file, number, read_table, say

TAG = "timing model"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
KINDS = ("setup", "hold", "max", "min")
KIND_NAMES = {"setup": "input setup", "hold": "input hold", "max": "clock to output, max", "min": "clock to output, min"}
PERIOD = 943.0
INPUT_TRANSITION = 20.0

# Largest differences allowed between a view's figure and the flat one, in ps
# Both sides read the same extraction, so a difference comes from the view:
# its tables are sampled at a few slews and loads, one arc stands for every
# path behind a port, and the layout tool that wrote it calculates some cell
# delays apart from the sign-off timer. The tables alone have cost up to 2 ps.
# An optimistic view hides misses, and hold at the ports is met by about
# 10 ps at FF, so optimism stays within a third of that. A pessimistic view
# only costs the chip margin, so it may reach the 10 ps itself.
TOLERANCE = 3.0
PESSIMISM = 10.0

# Loads of each level's sign-off constraints, in fF
LOADS = {
    "mau_stage": ("in_ready", 8, "out_valid", 8, "out_data*", 8, "out_pass*", 8, "out_flags*", 8, "scan_out*", 8),
    "mau_top": ("out_valid", 8, "out_data*", 8, "out_pass*", 8, "out_flags*", 8, "in_ready", 4, "scan_out*", 4),
}

# Inputs that no logic reads, so that neither side has a path from them
# Pass arbitration clears the resubmit flag and the four hit flags of every
# vector that it sends to stage 1.
UNREAD = {
    "mau_stage": (),
    "mau_top": ("in_flags[1]", "in_flags[8]", "in_flags[9]", "in_flags[10]", "in_flags[11]"),
}

# Checks that the level's constraints cut, so that its view leaves them out
# The top's rst_n is asynchronous at the pin, and its hold check is cut.
CUT = {
    "mau_stage": (),
    "mau_top": (("hold", "rst_n"),),
}


def mended(paths, folder):
    """The Liberty files given, with the sequential ones replaced by copies whose clock gate keeps its rising edge."""
    found = []
    folder.mkdir(parents=True, exist_ok=True)
    for path in paths:
        path = need_file(path, "Liberty")
        if path.name.startswith("asap7sc7p5t_SEQ_"):
            text, count = flat_common.ICG_CONDITION.subn(r"\1", path.read_text())
            if not count:
                raise CheckError(f"{path.name}: the clock gate's condition was not found")
            path = folder / path.name
            if not path.is_file() or path.read_text() != text:
                path.write_text(text)
        found.append(path.resolve())
    return found


def view_ports(view, cell):
    """Ports of the cell in a Liberty view: {name: (direction, [bits] or None)}."""
    text = need_file(view, "timing view").read_text()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise CheckError(f"{view}: no cell {cell}")
    ports = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text[start:]):
        name, direction = match.groups()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            ports.setdefault(bit.group(1), (direction, []))[1].append(int(bit.group(2)))
        else:
            ports[name] = (direction, None)
    if "clk" not in ports or "scan_en" not in ports:
        raise CheckError(f"{view}: the cell {cell} lacks clk or scan_en")
    return ports


def write_wrapper(view, cell, path):
    """A netlist with one instance of the view's cell, each port wired to a port of the same name."""
    ports = view_ports(view, cell)
    lines = [f"module {cell}_wrapper ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M:%S")


def level_files(args, level, corner):
    """View, netlist, parasitics and Liberty files of one level at one corner."""
    option = "stage" if level == "mau_stage" else "top"
    view = need_file(getattr(args, f"{option}_view").format(corner=corner), "timing view")
    netlist = need_file(getattr(args, f"{option}_netlist"), "netlist")
    spef = need_file(getattr(args, f"{option}_spef"), "parasitics")
    libraries = dict(getattr(args, f"{option}_libs") or [])
    if corner not in libraries:
        raise CheckError(f"no Liberty files of {level} at {corner}: give --{option}-libs {corner} 'FILES'")
    return view, netlist, spef, libraries[corner].split()


def freshness(level, view, netlist, spef, libraries):
    """Faults where a file is older than the one it was made from."""
    faults = []
    if netlist.stat().st_mtime < spef.stat().st_mtime:
        faults.append(f"{netlist} ({stamp(netlist)}) is older than {spef} ({stamp(spef)}); "
                      f"write the netlist of the final layout again")
    if view.stat().st_mtime < spef.stat().st_mtime:
        faults.append(f"{view} ({stamp(view)}) is older than {spef} ({stamp(spef)}); write the views again")
    for path in map(pathlib.Path, libraries):
        if path.name.startswith("mau_stage_") and path.stat().st_mtime > view.stat().st_mtime:
            faults.append(f"{path} ({stamp(path)}) is newer than {view} ({stamp(view)}), so the view of {level} "
                          f"was written against another stage")
    return faults


def slacks(path, level, side):
    """{(mode, kind, port): slack or None} from a session's table."""
    found = {}
    for row in read_table(path, ("mode", "kind", "port", "slack")):
        if row["mode"] not in MODES or row["kind"] not in KINDS:
            raise CheckError(f"{path}: unknown mode or kind in {row}")
        value = None if row["slack"] == "none" else number(row["slack"], path)
        found[(row["mode"], row["kind"], row["port"])] = value
    if not found:
        raise CheckError(f"{path}: no ports timed ({level}, {side})")
    return found


def figure(kind, slack):
    """The port's figure in ps: setup and hold time at the pin, or clock to output."""
    return {"setup": PERIOD - slack, "hold": -slack, "max": PERIOD - slack, "min": slack}[kind]


def compare(level, corner, view, flat):
    """Largest difference of each mode and kind, and the faults."""
    faults = []
    if set(view) != set(flat):
        only = sorted({key[2] for key in set(view) ^ set(flat)})
        faults.append(f"{level} {corner}: the view and the netlist differ in ports, first {only[:4]}")
    worst = {}
    for key in sorted(set(view) & set(flat)):
        mode, kind, port = key
        if (kind, port) in CUT[level]:
            if view[key] is not None:
                faults.append(f"{level} {corner} {mode}: the view has a {KIND_NAMES[kind]} arc at {port}, "
                              f"which the constraints cut")
            continue
        if view[key] is None or flat[key] is None:
            if view[key] is None and flat[key] is None:
                if port in UNREAD[level]:
                    continue
                faults.append(f"{level} {corner} {mode}: no {KIND_NAMES[kind]} path at {port} on either side")
            else:
                side = "view" if view[key] is None else "flat level"
                faults.append(f"{level} {corner} {mode}: no {KIND_NAMES[kind]} path at {port} in the {side}")
            continue
        on_view, on_flat = figure(kind, view[key]), figure(kind, flat[key])
        entry = worst.setdefault((mode, kind), {"count": 0, "difference": 0.0, "port": "-", "view": 0.0, "flat": 0.0,
                                                "optimism": (0.0, "-"), "pessimism": (0.0, "-")})
        entry["count"] += 1
        if abs(on_view - on_flat) >= abs(entry["difference"]):
            entry.update(difference=on_view - on_flat, port=port, view=on_view, flat=on_flat)

        # A view is optimistic where it needs less setup or hold, or gives a later minimum or an earlier maximum
        optimism = on_view - on_flat if kind == "min" else on_flat - on_view
        if optimism > entry["optimism"][0]:
            entry["optimism"] = (optimism, port)
        if -optimism > entry["pessimism"][0]:
            entry["pessimism"] = (-optimism, port)
    for mode in MODES:
        for kind in KINDS:
            entry = worst.get((mode, kind))
            if entry is None:
                faults.append(f"{level} {corner} {mode}: no port has a {KIND_NAMES[kind]} path")
            else:
                if entry["optimism"][0] > TOLERANCE:
                    faults.append(f"{level} {corner} {mode}: {KIND_NAMES[kind]} at {entry['optimism'][1]} is "
                                  f"{entry['optimism'][0]:.2f} ps optimistic in the view, over {TOLERANCE:g} ps")
                if entry["pessimism"][0] > PESSIMISM:
                    faults.append(f"{level} {corner} {mode}: {KIND_NAMES[kind]} at {entry['pessimism'][1]} is "
                                  f"{entry['pessimism'][0]:.2f} ps pessimistic in the view, over {PESSIMISM:g} ps")
    return worst, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="mau_stage,mau_top", help="levels to check")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners, each with its own view")
    for option, level in (("stage", "mau_stage"), ("top", "mau_top")):
        parser.add_argument(f"--{option}-view", default=f"build/{level}/abstract/{level}_{{corner}}.lib",
                            help="timing view, with {corner} for the corner")
        parser.add_argument(f"--{option}-netlist", default=f"build/{level}/10_eco.v", help="routed netlist")
        parser.add_argument(f"--{option}-spef", default=f"build/{level}/10_eco.spef",
                            help="parasitics that the views were written from")
        parser.add_argument(f"--{option}-libs", nargs=2, action="append", metavar=("CORNER", "FILES"),
                            help="Liberty files of the level's cells at a corner")
    parser.add_argument("--scratch", default="build/checks/timing_model", help="folder for sessions and their logs")
    parser.add_argument("--report", default="build/reports/timing_model.txt", help="report file")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one core each")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
    args = parser.parse_args()

    levels = args.levels.split(",")
    corners = args.corners.split(",")
    for level in levels:
        if level not in LOADS:
            raise CheckError(f"unknown level {level}")
    script = need_file(pathlib.Path(__file__).with_name("timing_model.tcl"), "session script")
    scratch = pathlib.Path(args.scratch)

    # Gather the files of every level and corner
    faults = []
    used = {}
    jobs = []
    tables = {}
    for level in levels:
        for corner in corners:
            view, netlist, spef, libraries = level_files(args, level, corner)
            faults += freshness(level, view, netlist, spef, libraries)
            for path in [view, netlist, spef] + [pathlib.Path(item) for item in libraries if "mau_stage_" in item]:
                used[str(path)] = stamp(path)
            folder = scratch / level / corner
            common = {"MODEL_PERIOD": PERIOD, "MODEL_TRANSITION": INPUT_TRANSITION, "MODEL_LOADS": LOADS[level]}
            sides = {
                "view": {"MODEL_LIBS": [view.resolve()], "MODEL_TOP": f"{level}_wrapper", "MODEL_SPEF": "",
                         "MODEL_NETLIST": write_wrapper(view, level, folder / "wrapper.v").resolve()},
                "flat": {"MODEL_LIBS": mended(libraries, scratch / "liberty" / corner), "MODEL_TOP": level,
                         "MODEL_SPEF": spef.resolve(), "MODEL_NETLIST": netlist.resolve()},
            }
            for side, settings in sides.items():
                table = folder / f"{side}.tsv"
                table.unlink(missing_ok=True)
                settings.update(common, MODEL_OUT=table.resolve())
                tables[(level, corner, side)] = table
                jobs.append((f"{level} {corner} {side}", lambda settings=settings, log=folder / f"{side}.log":
                             flat_common.session(script, settings, log, args.timeout)))
    for path, when in used.items():
        say(TAG, f"reads {path} ({when})")

    # Time every port on both sides
    say(TAG, f"{len(jobs)} sessions, {min(args.jobs, len(jobs))} at once")
    faults += [fault for found in flat_common.run_all(TAG, jobs, args.jobs).values() for fault in found]

    # Compare the figures
    rows = []
    for level in levels:
        for corner in corners:
            view = slacks(tables[(level, corner, "view")], level, "view")
            flat = slacks(tables[(level, corner, "flat")], level, "flat")
            worst, found = compare(level, corner, view, flat)
            faults += found
            for (mode, kind), entry in sorted(worst.items(), key=lambda item: (MODES.index(item[0][0]),
                                                                                KINDS.index(item[0][1]))):
                rows.append((level, corner, mode, kind, entry))
                say(TAG, f"{level} {corner} {mode} {KIND_NAMES[kind]}: {entry['difference']:+.2f} ps at "
                         f"{entry['port']} ({entry['count']} ports)")

    # Write the report
    lines = ["Timing views against the routed levels", "",
             f"Ports are timed from a clock of {PERIOD:g} ps at the clk pin with zero latency, inputs at zero "
             f"delay with {INPUT_TRANSITION:g} ps transition, outputs at zero delay with the sign-off loads, "
             "the levels' own derates and no driving cells, in func (scan_en 0) and shift (scan_en 1).",
             f"A view may be {TOLERANCE:g} ps optimistic, a third of the hold margin of about 10 ps at the ports "
             f"at FF, and {PESSIMISM:g} ps pessimistic, which costs the chip margin but hides no miss. "
             "Both sides read the same parasitics, and a view's tables alone have cost up to 2 ps.",
             "A difference is the view's figure less the flat one; setup and hold are the times needed at the "
             "port before and after the clock's edge at the pin."]
    for level in levels:
        for kind, port in CUT[level]:
            lines.append(f"The {KIND_NAMES[kind]} of {port} in {level} is left out, because the constraints cut it.")
    lines += ["", "Files:"]
    lines += [f"  {path}  {when}" for path, when in used.items()]
    lines += ["", f"{'level':<10} {'corner':<6} {'mode':<6} {'figure':<22} {'ports':>5} {'difference':>10} "
                  f"{'view':>9} {'flat':>9}  port  {'optimism':>9} {'pessimism':>9}  (ps)"]
    for level, corner, mode, kind, entry in rows:
        lines.append(f"{level:<10} {corner:<6} {mode:<6} {KIND_NAMES[kind]:<22} {entry['count']:>5} "
                     f"{entry['difference']:>+10.2f} {entry['view']:>9.2f} {entry['flat']:>9.2f}  {entry['port']}  "
                     f"{entry['optimism'][0]:>9.2f} {entry['pessimism'][0]:>9.2f}")
    faults = list(dict.fromkeys(faults))
    lines += ["", "Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(TAG, f"report {report}")
    for fault in faults:
        say(TAG, f"FAIL {fault}")
    say(TAG, "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    flat_common.main_guard(TAG, main)
