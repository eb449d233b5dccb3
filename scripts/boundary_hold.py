#!/usr/bin/env python3
"""Clock lateness across the level boundaries against the stage's hold split"""

import argparse
import collections
import pathlib
import re

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "boundary hold"
STAGES = flat_common.STAGES
LEVELS = ("top",) + STAGES
REGISTERS = ("level", "count", "unclocked", "mean")
CLOCK_PINS = ("level", "pin", "early", "late")
PORTS = ("stage", "pin", "direction", "far", "end", "repeaters")
HOLD = ("from", "to", "slack", "start", "end")
KINDS = {"vector": ("in_valid", "in_data", "in_pass", "in_flags", "out_valid", "out_data", "out_pass", "out_flags"),
         "ready": ("in_ready", "out_ready"),
         "reset": ("rst_n",),
         "scan": ("scan_in", "scan_out", "scan_en"),
         "stage number": ("stage_id",)}


def chain():
    """Boundaries that the row of stages must have, both ways."""
    row = ("top",) + STAGES + ("top",)
    return [pair for left, right in zip(row, row[1:]) for pair in ((left, right), (right, left))]


def order(boundary):
    """Sort key that keeps each boundary's two directions together, west to east."""
    pairs = chain()
    return (pairs.index(boundary) if boundary in pairs else len(pairs), boundary)


def stage_budget(path, budget_d):
    """Budget D, from --budget-d or the stage's hold split, and the words that say where it came from."""
    text = flat_common.need_file(path, "stage constraints").read_text()
    values = {}
    for name in ("mau_hold_after", "mau_change_after"):
        found = re.findall(rf"^\s*set\s+{name}\s+\{{?([^\s;}}]+)\}}?\s*(?:;.*)?$", text, re.M)
        if len(found) > 1:
            raise CheckError(f"{path} sets {name} {len(found)} times")
        if found:
            values[name] = number(found[0], f"{path}: {name}")
    if budget_d is not None:
        if len(values) == 2:
            return budget_d, (f"--budget-d, over {path} (mau_hold_after {values['mau_hold_after']:g}, "
                              f"mau_change_after {values['mau_change_after']:g})")
        return budget_d, f"--budget-d ({path} does not set both mau_hold_after and mau_change_after)"
    missing = [name for name in ("mau_hold_after", "mau_change_after") if name not in values]
    if missing:
        raise CheckError(f"{path} does not set {' or '.join(missing)}, so the stage gives no hold split to check "
                         f"against; set both there, or give the budget with --budget-d")
    hold_after, change_after = values["mau_hold_after"], values["mau_change_after"]
    return hold_after - change_after, f"{path} (mau_hold_after {hold_after:g}, mau_change_after {change_after:g})"


def kind_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1])
    for kind, ports in KINDS.items():
        if port in ports:
            return kind, port
    return "other", port


def boundaries_of(rows, where):
    """Stage pins of each boundary (driving level, receiving level), and the pins that meet no other level."""
    found = collections.defaultdict(list)
    loose = []
    for row in rows:
        if row["far"] == "none":
            loose.append(row["pin"])
            continue
        if row["far"] not in LEVELS:
            raise CheckError(f"{where}: {row['pin']} meets an unknown level {row['far']}")
        key = (row["far"], row["stage"]) if row["direction"] == "input" else (row["stage"], row["far"])
        found[key].append(row)
    return dict(found), loose


def carried(rows):
    """Kinds of port across one boundary, with their pins counted by port."""
    kinds = collections.Counter()
    ports = collections.Counter()
    for row in rows:
        kind, port = kind_of(row["pin"])
        kinds[kind] += 1
        ports[f"{row['pin'].split('/')[0]}/{port}"] += 1
    text = ", ".join(f"{kind} {kinds[kind]}" for kind in list(KINDS) + ["other"] if kinds[kind])
    detail = ", ".join(name if count == 1 else f"{name} x{count}" for name, count in ports.items())
    return text, detail


def level_clocks(folder):
    """Entry arrivals, own mean and clock path of every level in one session."""
    where = folder.name
    registers = {row["level"]: row for row in read_table(folder / "registers.tsv", REGISTERS)}
    entries = collections.defaultdict(list)
    for row in read_table(folder / "entries.tsv", CLOCK_PINS):
        entries[row["level"]].append(row)
    paths = collections.defaultdict(list)
    for row in read_table(folder / "paths.tsv", CLOCK_PINS):
        paths[row["level"]].append((row["pin"], number(row["early"], where), number(row["late"], where)))

    levels = {}
    faults = []
    for level in LEVELS:
        if level not in registers or int(registers[level]["count"]) == 0:
            raise CheckError(f"{where}: no clocked flip-flops in {level}")
        if len(entries[level]) != 1:
            raise CheckError(f"{where}: the clock entry of {level} is {len(entries[level])} pins, not one "
                             f"({', '.join(row['pin'] for row in entries[level]) or 'none'})")
        entry = entries[level][0]
        early, late = number(entry["early"], where), number(entry["late"], where)
        flops = number(registers[level]["mean"], where)
        unclocked = int(registers[level]["unclocked"])
        if unclocked:
            faults.append(f"{where}: {unclocked} flip-flops of {level} have no clock arrival")
        if not paths[level] or paths[level][0][0] != "clk":
            stop = paths[level][0][0] if paths[level] else "nothing"
            raise CheckError(f"{where}: the clock path of {level} does not reach the clk port (it stops at {stop})")
        levels[level] = {"pin": entry["pin"], "early": early, "late": late, "count": int(registers[level]["count"]),
                         "flops": flops, "mean": flops - (early + late) / 2, "path": paths[level]}
    return levels, faults


def credit(levels, driving, receiving):
    """Last clock pin that both levels' paths share, with its late less early arrival."""
    shared = None
    for first, second in zip(levels[driving]["path"], levels[receiving]["path"]):
        if first[0] != second[0]:
            break
        shared = first
    if shared is None:
        raise CheckError(f"the clock paths of {driving} and {receiving} share no pin")
    return shared[0], shared[2] - shared[1]


def lateness(levels, driving, receiving):
    pin, common = credit(levels, driving, receiving)
    late = levels[receiving]["late"] + levels[receiving]["mean"]
    early = levels[driving]["early"] + levels[driving]["mean"]
    return {"D": late - early - common, "credit": common, "credit_pin": pin}


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def report_lines(args, budget, source, boundaries, loose, cases, clocks, rows):
    lines = ["Clock lateness across the level boundaries", "",
             f"stage: {args.stage}", f"top: {args.top}", f"constraints: {args.sdc}",
             f"budget D: {budget:.1f} ps, from {source}", f"margin: {args.margin:.1f} ps", ""]

    lines += ["Boundaries found in the netlist", ""]
    lines.append(f"{'driving':<9} {'receiving':<9}  ports")
    for key in sorted(boundaries, key=order):
        text, detail = carried(boundaries[key])
        lines.append(f"{key[0]:<9} {key[1]:<9}  {text} ({detail})")
    if loose:
        lines.append(f"stage pins that meet no other level: {', '.join(loose)}")

    lines += ["", "Clock entries and own means (ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'level':<9} {'early':>7} {'late':>7} {'flops':>6} {'mean':>7}  entry pin")
    for mode, corner in cases:
        for level, item in clocks[(mode, corner)].items():
            lines.append(f"{mode:<6} {corner:<6} {level:<9} {item['early']:>7.1f} {item['late']:>7.1f} "
                         f"{item['count']:>6} {item['mean']:>7.1f}  {item['pin']}")

    lines += ["", "Lateness D and hold slack (ps)",
              "D = (late entry + own mean of the receiving level) - (early entry + own mean of the driving level) - credit",
              ""]
    lines.append(f"{'driving':<9} {'receiving':<9} {'corner':<6} {'mode':<6} {'Y late':>7} {'Y mean':>7} "
                 f"{'X early':>7} {'X mean':>7} {'credit':>7} {'D':>6} {'hold':>7}  credit pin; worst hold path")
    for row in rows:
        clock = clocks[(row["mode"], row["corner"])]
        driving, receiving = clock[row["from"]], clock[row["to"]]
        path = f"{row['start']} -> {row['end']}" if row["slack"] is not None else "no timed path"
        lines.append(f"{row['from']:<9} {row['to']:<9} {row['corner']:<6} {row['mode']:<6} {receiving['late']:>7.1f} "
                     f"{receiving['mean']:>7.1f} {driving['early']:>7.1f} {driving['mean']:>7.1f} {row['credit']:>7.1f} "
                     f"{row['D']:>6.1f} {signed(row['slack']):>7}  {row['credit_pin']}; {path}")
    return lines


def excerpt_lines(boundaries, rows, corners):
    """Tables for the documents."""
    def table(title, columns, body):
        text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for line in [columns] + body:
            text.append(f"   * - {line[0]}")
            text += [f"     - {cell}" for cell in line[1:]]
        return text + [""]

    ports = []
    values = []
    for key in sorted(boundaries, key=order):
        text, _ = carried(boundaries[key])
        mine = [row for row in rows if (row["from"], row["to"]) == key]
        pins = sorted({row["credit_pin"] for row in mine})
        ports.append([f"``{key[0]}`` to ``{key[1]}``", text, ", ".join(f"``{pin}``" for pin in pins)])
        worst = {corner: max(row["D"] for row in mine if row["corner"] == corner) for corner in corners}
        timed = [row for row in mine if row["slack"] is not None]
        hold = min(timed, key=lambda row: row["slack"]) if timed else None
        slack = f"{hold['slack']:+.1f} ({hold['mode']}, {hold['corner']})" if hold else "none"
        values.append([f"``{key[0]}`` to ``{key[1]}``"] + [f"{worst[corner]:+.1f}" for corner in corners] + [slack])
    return (table("Level boundaries", ["Boundary", "Ports", "Credit pin"], ports)
            + table("Clock lateness D at the level boundaries, worst of the modes (ps)",
                    ["Boundary"] + list(corners) + ["Worst hold slack"], values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/checks/boundary_hold")
    parser.add_argument("--stage-sdc", default="constraints/mau_stage.sdc",
                        help="the stage's constraints, which set mau_hold_after and mau_change_after in ps")
    parser.add_argument("--budget-d", type=float, help="budget D in ps, in place of the stage's hold split")
    parser.add_argument("--margin", type=float, default=2.0, help="ps that D must stay below its budget")
    parser.add_argument("--modes", default="func,shift", help="modes of the constraints")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners, each with its own parasitics")
    parser.add_argument("--report", default="build/reports/boundary_hold.txt", help="report file")
    parser.add_argument("--excerpt", default="build/reports/boundary_hold.rst", help="tables for the documents")
    args = parser.parse_args()

    # Read the budget before the sessions
    budget, source = stage_budget(args.stage_sdc, args.budget_d)
    say(TAG, f"budget D {budget:.1f} ps from {source}, margin {args.margin:.1f} ps")

    cases = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    script = pathlib.Path(__file__).with_name("boundary_hold.tcl")
    folders, faults = flat_common.run_sessions(TAG, args, script, cases)

    # Find the boundaries, which every session must see alike
    boundaries = loose = None
    for mode, corner in cases:
        folder = folders[(mode, corner)]
        found, unmet = boundaries_of(read_table(folder / "ports.tsv", PORTS), folder)
        if boundaries is None:
            boundaries, loose = found, unmet
            for key in sorted(found, key=order):
                say(TAG, f"boundary {key[0]} -> {key[1]}: {carried(found[key])[0]}")
        elif {key: [row["pin"] for row in value] for key, value in found.items()} != \
                {key: [row["pin"] for row in value] for key, value in boundaries.items()}:
            faults.append(f"{mode} {corner}: the boundaries differ from those of {cases[0][0]} {cases[0][1]}")
    for key in chain():
        if key not in boundaries:
            faults.append(f"no boundary from {key[0]} to {key[1]} was found in the netlist")

    # Lateness and worst hold slack of every boundary
    clocks = {}
    rows = []
    for mode, corner in cases:
        folder = folders[(mode, corner)]
        levels, found = level_clocks(folder)
        faults += found
        clocks[(mode, corner)] = levels
        holds = {(row["from"], row["to"]): row for row in read_table(folder / "hold.tsv", HOLD)}
        for key in sorted(boundaries, key=order):
            row = {"from": key[0], "to": key[1], "mode": mode, "corner": corner, **lateness(levels, *key)}
            hold = holds.get(key)
            if hold is None:
                raise CheckError(f"{folder}/hold.tsv has no row for {key[0]} -> {key[1]}")
            row.update({"slack": None if hold["slack"] == "none" else number(hold["slack"], folder / "hold.tsv"),
                        "start": hold["start"], "end": hold["end"]})
            rows.append(row)
            if row["D"] + args.margin > budget:
                faults.append(f"D from {key[0]} to {key[1]} is {row['D']:.1f} ps in {mode} at {corner}, so with the "
                              f"{args.margin:g} ps margin it exceeds the budget of {budget:g} ps")
        mine = [row for row in rows if (row["mode"], row["corner"]) == (mode, corner)]
        low, high = min(mine, key=lambda row: row["D"]), max(mine, key=lambda row: row["D"])
        timed = [row for row in mine if row["slack"] is not None]
        hold = min(timed, key=lambda row: row["slack"]) if timed else None
        say(TAG, f"{mode} {corner}: D from {low['D']:.1f} ps ({low['from']} -> {low['to']}) to {high['D']:.1f} ps "
                 f"({high['from']} -> {high['to']})"
                 + (f", worst hold {hold['slack']:+.1f} ps ({hold['from']} -> {hold['to']})" if hold else ""))

    # Credit pins
    for key in sorted(boundaries, key=order):
        pins = sorted({row["credit_pin"] for row in rows if (row["from"], row["to"]) == key})
        say(TAG, f"credit {key[0]} -> {key[1]} at {', '.join(pins)}")

    # Report, worst paths and tables
    lines = report_lines(args, budget, source, boundaries, loose, cases, clocks, rows)
    for mode, corner in cases:
        text = flat_common.need_file(folders[(mode, corner)] / "hold_paths.txt", "path report").read_text()
        lines += ["", f"worst hold paths across the boundaries, {mode} at {corner}", text.rstrip()]
    lines += ["", "Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(TAG, f"report {report}")
    excerpt = pathlib.Path(args.excerpt)
    excerpt.parent.mkdir(parents=True, exist_ok=True)
    excerpt.write_text("\n".join(excerpt_lines(boundaries, rows, args.corners.split(","))))
    say(TAG, f"excerpt {excerpt}")
    for fault in faults:
        say(TAG, f"FAIL {fault}")
    say(TAG, "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    flat_common.main_guard(TAG, main)
