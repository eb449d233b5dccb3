#!/usr/bin/env python3
"""Port budgets of the stage and the top against flat timing"""

import argparse
import fnmatch
import pathlib
import re
import tomllib

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "port budgets"
STAGES = flat_common.STAGES
GROUPS = {
    "in": ("in_valid", "in_data*", "in_pass*", "in_flags*"),
    "in_ready": ("in_ready",),
    "out": ("out_valid", "out_data*", "out_pass*", "out_flags*"),
    "out_ready": ("out_ready",),
    "rst_n": ("rst_n",),
    "stage_id": ("stage_id*",),
    "scan_en": ("scan_en",),
    "scan_in": ("scan_in*",),
    "scan_out": ("scan_out*",),
}
LABELS = {"in": "in_* vector and valid", "out": "out_* vector and valid", "scan_in": "scan_in*",
          "scan_out": "scan_out*", "stage_id": "stage_id*"}
NAMES = {"in": "in_*", "out": "out_*", "stage_id": "stage_id*", "scan_in": "scan_in*", "scan_out": "scan_out*"}
CHECKS = {"max": "setup", "min": "hold"}
CLOCK = ("level", "count", "early", "late")
PINS = ("level", "group", "port", "leaf", "direction", "arrival", "path_arrival", "slack", "logic")
WORST = ("level", "group", "delay", "slack", "arrival", "kind", "from", "to")

HEADER = (
    "A stage's budgets are those of its own constraints: the outside of every port gets {share:g}% of the period "
    "({stage_func}), the inside keeps the period less that and the setup uncertainty, and for hold the outside "
    "may take as little as the constraints' minimum delay. The top's budgets are its locked limits, and its "
    "sign-off settings where the limits name no figure for the mode.")
METHOD = (
    "Flat timing of both levels with the sign-off parasitics gives the rest, setup at {setup} and hold at {hold}. "
    "A stage's neighbour delay counts from the mean clock arrival at that stage's registers, the late one for "
    "setup and the early one for hold, as a budget with a reference register does: for an input it is the "
    "arrival at the stage pin, for an output the delay from the stage pin to the capturing register with its "
    "setup or hold time and its clock's offset from that mean. The timer keeps no times at a hierarchical pin, "
    "so a stage pin is read at the stage's own cell on its net (the loads of an input, the driver of an "
    "output), and the short wire between the two is counted to the neighbour. The top's neighbours (parser, "
    "deparser, scan tester) lie outside the block, so for its ports the delay taken inside the block is given, "
    "as the constraints count it: the inside budget less the flat slack. Ports held constant (scan_en by case "
    "analysis, stage_id by tie cells) have no path and are checked for their value instead.")


def sdc_constraints(path):
    """Clock, uncertainty, port delays, bounds, cut hold checks and constants of a written SDC."""
    text = flat_common.need_file(path, "written constraints").read_text().replace("\\\n", " ")
    found = {"period": None, "setup": None, "hold": None, "delays": {}, "bounds": {}, "cut": set(), "constants": {}}
    for line in text.splitlines():
        line = " ".join(line.split())
        if line.startswith("create_clock -name clk "):
            match = re.search(r"-period (\S+)", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            found["period"] = number(match.group(1), path)
        elif line.startswith("set_clock_uncertainty "):
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) clk", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            found[match.group(1)] = number(match.group(2), path)
        elif line.startswith(("set_input_delay ", "set_output_delay ")):
            match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\](.*)\[get_ports \{([^}]*)\}\]", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            side, value, options, ports = match.groups()
            delays = [delay for delay in ("max", "min") if f"-{delay}" in options.split()] or ["max", "min"]
            for port in ports.split():
                for delay in delays:
                    found["delays"].setdefault(port, {})[(side, delay)] = number(value, path)
        elif line.startswith("set_max_delay "):
            match = re.fullmatch(r"set_max_delay (.*) (\S+)", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            for port in re.findall(r"\[get_ports \{([^}]*)\}\]", match.group(1)):
                found["bounds"][port] = number(match.group(2), path)
        elif line.startswith("set_false_path -hold "):
            found["cut"].update(re.findall(r"\[get_ports \{([^}]*)\}\]", line))
        elif line.startswith("set_case_analysis "):
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]", line)
            if match:
                found["constants"][match.group(2)] = match.group(1)
    for key in ("period", "setup", "hold"):
        if found[key] is None:
            raise CheckError(f"{path}: no {key} of clk")
    return found


def ports_of(group, names):
    return sorted(name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in GROUPS[group]))


def group_budget(constraints, group, ports, side, delay, where):
    """The single budget that every port of a group has, or None."""
    if not ports:
        return None
    values = {constraints["delays"].get(port, {}).get((side, delay)) for port in ports}
    if len(values) != 1:
        raise CheckError(f"{where}: the ports of {NAMES.get(group, group)} have different {side} delays ({delay}): "
                         f"{sorted(map(str, values))}")
    return values.pop()


def stated_budget(settings, port, side, mode, period):
    """The budget that a limits or sign-off file states for a top port in a mode, in ps, or None."""
    for entry in settings.get("timing", {}).get("port", []):
        if entry.get("name") == "*" or mode not in entry.get("modes", []):
            continue
        if not fnmatch.fnmatchcase(port, entry.get("name", "")):
            continue
        if f"{side}_ns" in entry:
            low, high = entry[f"{side}_ns"]
            return {"min": low * 1000.0, "max": high * 1000.0}
        if f"{side}_pct" in entry:
            low, high = entry[f"{side}_pct"]
            return {"min": low / 100.0 * period, "max": high / 100.0 * period}
    return None


def run_sessions(args, cases):
    """One session for each (mode, corner, delay); returns their folders and faults."""
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).with_name("port_budgets.tcl")
    groups = " ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in GROUPS.items())
    jobs = []
    folders = {}
    for mode, corner, delay in cases:
        folder = scratch / f"{mode}_{corner}"
        if folder.exists():
            for item in folder.iterdir():
                item.unlink()
        settings = flat_common.session_settings(args, mode, corner, folder)
        settings.update({"BUDGET_GROUPS": groups, "BUDGET_DELAY": delay,
                         "BUDGET_STAGE_SDC": flat_common.need_file(args.stage_sdc, "stage constraints")})
        folders[(mode, corner)] = folder
        jobs.append((f"{mode} {corner}", lambda settings=settings, folder=folder:
                     flat_common.session(script, settings, folder.with_suffix(".log"), args.timeout)))
    say(TAG, f"{len(jobs)} sessions, {min(args.jobs, len(jobs))} at once")
    faults = [fault for found in flat_common.run_all(TAG, jobs, args.jobs).values() for fault in found]
    return folders, faults


def stage_rows(mode, corner, delay, folder, stage_sdc, share, faults):
    """Budgets and neighbour delays of every stage copy's port groups."""
    check = CHECKS[delay]
    means = {row["level"]: row for row in read_table(folder / "clock.tsv", CLOCK)}
    pins = read_table(folder / "pins.tsv", PINS)
    worst = {(row["level"], row["group"]): row for row in read_table(folder / "groups.tsv", WORST)}
    period, setup, hold = stage_sdc["period"], stage_sdc["setup"], stage_sdc["hold"]
    ports = sorted(stage_sdc["delays"])
    rows = []
    for stage in STAGES:
        if stage not in means:
            raise CheckError(f"{folder}/clock.tsv: no registers of {stage}")
        mean = number(means[stage]["late" if check == "setup" else "early"], folder / "clock.tsv")
        for group in GROUPS:
            members = [row for row in pins if row["level"] == stage and row["group"] == group]
            if not members:
                faults.append(f"{stage} has no pins in {NAMES.get(group, group)}")
                continue
            direction = members[0]["direction"]
            row = {"level": stage, "group": group, "mode": mode, "check": check, "corner": corner}

            # Constant groups
            if group in ("scan_en", "stage_id"):
                expected = {"func": "0", "shift": "1"}[mode] if group == "scan_en" else None
                wrong = []
                for member in members:
                    if group == "stage_id":
                        bit = int(re.search(r"\[(\d+)\]$", member["port"]).group(1))
                        expected = str((STAGES.index(stage) >> bit) & 1)
                    if member["logic"] != expected:
                        wrong.append(f"{member['port']} is {member['logic']}, not {expected}")
                if wrong:
                    faults.append(f"{mode} {corner}: {wrong[0]}")
                value = "".join(member["logic"] for member in sorted(members, key=lambda item: item["port"], reverse=True))
                row.update({"constant": value, "derivation": "held by case analysis" if group == "scan_en" else "tied at the top"})
                rows.append(row)
                continue

            # Budgets of the stage's own constraints
            side = "input" if direction == "input" else "output"
            outside = group_budget(stage_sdc, group, ports_of(group, ports), side, delay, "stage constraints")
            if outside is None:
                faults.append(f"the stage constraints give {NAMES.get(group, group)} no {side} delay ({delay}) in {mode}")
                continue
            if check == "setup":
                inside = period - setup - outside
                if abs(outside - share * period) > 0.01:
                    faults.append(f"the stage constraints give {NAMES.get(group, group)} {outside:g} ps outside in {mode}, "
                                  f"not {share:g} of {period:g} ps ({share * period:g} ps)")
                derivation = f"{share * 100:g}% of the period outside"
            else:
                inside = hold - outside
                if outside < 0:
                    derivation = f"held {-outside:g} ps past the mean clock"
                else:
                    derivation = f"{outside:g} ps from the mean clock"

            # Neighbour delay at the stage pin
            times = []
            for member in members:
                if side == "input" and member["arrival"] != "none":
                    times.append((number(member["arrival"], folder), member["port"]))
                elif side == "output" and member["slack"] != "none":
                    arrival, slack = number(member["path_arrival"], folder), number(member["slack"], folder)
                    times.append((arrival + slack if check == "setup" else arrival - slack, member["port"]))
            if not times:
                faults.append(f"{mode} {corner}: no times at the pins of {stage} {NAMES.get(group, group)}")
                continue
            if side == "input":
                time, port = max(times) if check == "setup" else min(times)
                neighbour = time - mean
            else:
                time, port = min(times) if check == "setup" else max(times)
                neighbour = period - setup + mean - time if check == "setup" else mean + hold - time
            margin = outside - neighbour if check == "setup" else neighbour - outside

            # Worst flat path through the group
            path = worst.get((stage, group))
            if path is None or path["slack"] == "none":
                faults.append(f"no timed path through {stage} {NAMES.get(group, group)} ({check}, {mode} {corner})")
                continue
            slack = number(path["slack"], folder / "groups.tsv")
            if slack < 0:
                faults.append(f"{stage} {NAMES.get(group, group)} misses {check} by {-slack:.1f} ps in {mode} at {corner}")
            if margin < 0:
                faults.append(f"the neighbour of {stage} {NAMES.get(group, group)} takes {neighbour:.1f} ps against "
                              f"{outside:g} ps ({check}, {mode} {corner})")
            row.update({"outside": outside, "inside": inside, "derivation": derivation, "neighbour": neighbour,
                        "margin": margin, "slack": slack, "port": port, "from": path["from"], "to": path["to"]})
            rows.append(row)
    return rows


def top_rows(mode, corner, delay, folder, top_sdc, limits, signoff_settings, faults):
    """Budgets, inside delays and slacks of the top's port groups."""
    check = CHECKS[delay]
    pins = read_table(folder / "pins.tsv", PINS)
    worst = {row["group"]: row for row in read_table(folder / "groups.tsv", WORST) if row["level"] == "top"}
    period, setup, hold = top_sdc["period"], top_sdc["setup"], top_sdc["hold"]
    rows = []
    for group in GROUPS:
        if group == "stage_id":
            continue
        members = [row for row in pins if row["level"] == "top" and row["group"] == group]
        if not members:
            faults.append(f"the top has no ports in {NAMES.get(group, group)}")
            continue
        names = [member["port"] for member in members]
        side = "input" if members[0]["direction"] == "input" else "output"
        row = {"level": "top", "group": group, "mode": mode, "check": check, "corner": corner}

        # Constant scan enable
        if group == "scan_en":
            expected = {"func": "0", "shift": "1"}[mode]
            if top_sdc["constants"].get("scan_en") != expected or members[0]["logic"] != expected:
                faults.append(f"scan_en is {members[0]['logic']} in {mode}, not {expected}")
            row.update({"constant": members[0]["logic"], "derivation": "held by case analysis"})
            rows.append(row)
            continue

        # Budgets
        path = worst.get(group)
        if group == "rst_n":
            bound = top_sdc["bounds"].get("rst_n")
            if bound is None:
                faults.append("the top's constraints give rst_n no bound")
                continue
            if check == "hold":
                if "rst_n" not in top_sdc["cut"]:
                    faults.append("the hold check of rst_n is not cut")
                row.update({"outside": 0.0, "inside": None, "derivation": "hold cut", "cut": True})
                rows.append(row)
                continue
            if path is None or path["slack"] == "none" or path["kind"] != "bound":
                faults.append(f"rst_n is not timed by its bound in {mode} at {corner}")
                continue
            slack = number(path["slack"], folder / "groups.tsv")
            row.update({"outside": 0.0, "inside": bound, "derivation": "bound of one period",
                        "delay": bound - slack, "slack": slack, "from": path["from"], "to": path["to"]})
        else:
            outside = group_budget(top_sdc, group, names, side, delay, "top constraints")
            if outside is None:
                faults.append(f"the top's constraints give {NAMES.get(group, group)} no {side} delay ({delay}) in {mode}")
                continue
            derivation = None
            for source, settings in (("locked limit", limits), ("sign-off setting", signoff_settings)):
                stated = [stated_budget(settings, name, side, mode, period) for name in names]
                values = {budget[delay] if budget else None for budget in stated}
                if values == {None}:
                    continue
                if len(values) != 1 or None in values or abs(next(iter(values)) - outside) > 0.01:
                    shown = ", ".join("none" if value is None else f"{value:g} ps" for value in sorted(values, key=str))
                    faults.append(f"the top's constraints give {NAMES.get(group, group)} {outside:g} ps ({delay}) in {mode}, "
                                  f"the {source} states {shown}")
                derivation = source
                break
            if derivation is None:
                faults.append(f"neither the limits nor the sign-off settings state a budget for {NAMES.get(group, group)} in {mode}")
                derivation = "constraints only"
            inside = period - setup - outside if check == "setup" else hold - outside
            if path is None or path["slack"] == "none":
                faults.append(f"no timed path for the top's {NAMES.get(group, group)} ({check}, {mode} {corner})")
                continue
            slack = number(path["slack"], folder / "groups.tsv")
            row.update({"outside": outside, "inside": inside, "derivation": derivation,
                        "delay": inside - slack if check == "setup" else inside + slack, "slack": slack,
                        "from": path["from"], "to": path["to"]})
        if row["slack"] < 0:
            faults.append(f"the top's {NAMES.get(group, group)} misses {check} by {-row['slack']:.1f} ps in {mode} at {corner}")
        rows.append(row)
    return rows


def budget(value):
    return "-" if value is None else f"{value:,g}"


def report_lines(args, means, stage, copies, top):
    lines = ["Port budgets of mau_stage and mau_top, flat", "",
             HEADER.format(share=args.stage_share * 100, stage_func="565.8 ps of 943 ps in func, 2,400 ps of 4 ns in shift"),
             "", METHOD.format(setup=args.setup_corner, hold=args.hold_corner), "",
             f"stage: {args.stage}", f"top: {args.top}", f"stage constraints: {args.stage_sdc}",
             f"top constraints: {args.sdc}", f"limits: {args.limits}", f"sign-off settings: {args.signoff_settings}", ""]

    lines += ["Mean clock arrival at the registers (ps)", "",
              f"{'mode':<6} {'corner':<6} {'level':<9} {'count':>6} {'early':>9} {'late':>9}"]
    for (mode, corner), rows in means.items():
        for row in rows:
            lines.append(f"{mode:<6} {corner:<6} {row['level']:<9} {row['count']:>6} {row['early']:>9} {row['late']:>9}")

    lines += ["", "mau_stage port groups, worst of the four copies (ps)",
              "margin: the outside budget less the neighbour's delay (setup), or the neighbour's delay less the "
              "outside minimum (hold)",
              "inside, hold: the least delay that the stage must add, the hold uncertainty less the outside minimum", "",
              f"{'group':<22} {'mode':<6} {'check':<6} {'outside':>8} {'inside':>8} {'neighbour':>10} {'margin':>8} "
              f"{'slack':>8}  {'copy':<9} derivation"]
    for row in stage:
        label = LABELS.get(row["group"], row["group"])
        if "constant" in row:
            lines.append(f"{label:<22} {row['mode']:<6} {row['check']:<6} {'constant':>8} {'':>8} {'':>10} {'':>8} "
                         f"{'':>8}  {'all':<9} {row['derivation']}")
            continue
        lines.append(f"{label:<22} {row['mode']:<6} {row['check']:<6} {row['outside']:>8g} {row['inside']:>8g} "
                     f"{row['neighbour']:>10.1f} {row['margin']:>8.1f} {row['slack']:>8.1f}  {row['level']:<9} "
                     f"{row['derivation']}")

    lines += ["", "mau_stage port groups by copy (ps)", "",
              f"{'copy':<9} {'group':<10} {'mode':<6} {'check':<6} {'neighbour':>10} {'margin':>8} {'slack':>8}  "
              f"worst pin; worst path"]
    for row in copies:
        if "constant" in row:
            lines.append(f"{row['level']:<9} {row['group']:<10} {row['mode']:<6} {row['check']:<6} "
                         f"{'constant ' + row['constant']:>28}")
            continue
        lines.append(f"{row['level']:<9} {row['group']:<10} {row['mode']:<6} {row['check']:<6} {row['neighbour']:>10.1f} "
                     f"{row['margin']:>8.1f} {row['slack']:>8.1f}  {row['port']}; {row['from']} -> {row['to']}")

    lines += ["", "mau_top port groups (ps)",
              "inside delay: the inside budget less the slack (setup), or the slack plus the inside minimum (hold)", "",
              f"{'group':<22} {'mode':<6} {'check':<6} {'outside':>8} {'inside':>8} {'delay':>8} {'slack':>8}  "
              f"derivation; worst path"]
    for row in top:
        label = LABELS.get(row["group"], row["group"])
        if "constant" in row:
            lines.append(f"{label:<22} {row['mode']:<6} {row['check']:<6} {'constant ' + row['constant']:>17}"
                         f"{'':>18}  {row['derivation']}")
        elif row.get("cut"):
            lines.append(f"{label:<22} {row['mode']:<6} {row['check']:<6} {'cut':>8}{'':>27}  {row['derivation']}")
        else:
            lines.append(f"{label:<22} {row['mode']:<6} {row['check']:<6} {row['outside']:>8g} {row['inside']:>8g} "
                         f"{row['delay']:>8.1f} {row['slack']:>8.1f}  {row['derivation']}; {row['from']} -> {row['to']}")
    return lines


def excerpt_lines(stage, top, run):
    """Tables of both levels for the documents."""
    def table(title, columns, rows):
        text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [columns] + rows:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
        return text + [""]

    def mode(row):
        if "constant" in row:
            return row["mode"]
        return f"{row['mode']}, {row['check']} ({row['corner']})"

    stage_table = []
    for row in stage:
        label = f"``{LABELS.get(row['group'], row['group'])}``".replace(" vector and valid``", "``")
        if "constant" in row:
            stage_table.append([label, mode(row), "none", "none", row["derivation"], "constant", "none", run])
            continue
        stage_table.append([label, mode(row), budget(row["outside"]), budget(row["inside"]), row["derivation"],
                            f"{row['neighbour']:,.1f} (``{row['level']}``)", f"{row['slack']:+,.1f}", run])
    top_table = []
    for row in top:
        label = f"``{LABELS.get(row['group'], row['group'])}``".replace(" vector and valid``", "``")
        if "constant" in row:
            top_table.append([label, mode(row), "none", "none", row["derivation"], "constant", "none", run])
        elif row.get("cut"):
            top_table.append([label, mode(row), "none", "none", row["derivation"], "none", "none", run])
        else:
            top_table.append([label, mode(row), budget(row["outside"]), budget(row["inside"]), row["derivation"],
                              f"{row['delay']:,.1f}", f"{row['slack']:+,.1f}", run])
    return (table("Stage port budgets (ps)", ["Ports", "Mode", "Outside", "Inside", "Derived from",
                                              "Neighbour", "Slack", "Run"], stage_table)
            + table("Top port budgets (ps)", ["Ports", "Mode", "Outside", "Inside", "Derived from",
                                              "Inside delay", "Slack", "Run"], top_table))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/checks/port_budgets")
    parser.add_argument("--stage-sdc", default="constraints/mau_stage.sdc", help="the stage's constraints")
    parser.add_argument("--limits", default="signoff/mau_top.limits.toml", help="the top's locked limits")
    parser.add_argument("--signoff-settings", default="signoff/mau_top.toml",
                        help="the top's sign-off settings, with the budgets of the modes that the limits leave out")
    parser.add_argument("--stage-share", type=float, default=0.6, help="share of the period outside a stage's ports")
    parser.add_argument("--modes", default="func,shift", help="modes of the constraints")
    parser.add_argument("--setup-corner", default="SS", help="corner of the setup figures")
    parser.add_argument("--hold-corner", default="FF", help="corner of the hold figures")
    parser.add_argument("--report", default="build/reports/port_budgets.txt", help="report file")
    parser.add_argument("--excerpt", default="build/reports/port_budgets.rst", help="tables for the documents")
    parser.add_argument("--run-name", default="flat timing on the sign-off runs of the current layouts",
                        help="the run named in the tables")
    args = parser.parse_args()

    # Read the limits and settings before the sessions
    stated = {}
    for path in (args.limits, args.signoff_settings):
        try:
            stated[path] = tomllib.loads(flat_common.need_file(path, "sign-off file").read_text())
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")
    limits, signoff_settings = stated[args.limits], stated[args.signoff_settings]
    cases = [(mode, corner, delay) for mode in args.modes.split(",")
             for corner, delay in ((args.setup_corner, "max"), (args.hold_corner, "min"))]
    folders, faults = run_sessions(args, cases)

    # Budgets, neighbour delays and slacks
    means = {}
    stage = []
    copies = []
    top = []
    for mode, corner, delay in cases:
        folder = folders[(mode, corner)]
        means[(mode, corner)] = read_table(folder / "clock.tsv", CLOCK)
        stage_sdc = sdc_constraints(folder / "stage.sdc")
        top_sdc = sdc_constraints(folder / "top.sdc")
        found = stage_rows(mode, corner, delay, folder, stage_sdc, args.stage_share, faults)
        copies += found
        for group in GROUPS:
            rows = [row for row in found if row["group"] == group]
            timed = [row for row in rows if "constant" not in row]
            if timed:
                stage.append(min(timed, key=lambda row: row["margin"]))
            elif rows and delay == "max":
                stage.append(rows[0])
        top += [row for row in top_rows(mode, corner, delay, folder, top_sdc, limits, signoff_settings, faults)
                if "constant" not in row or delay == "max"]

    # Order the rows by group, mode and check
    def order(row):
        return list(GROUPS).index(row["group"]), row["mode"], row["check"] == "hold"
    stage.sort(key=order)
    top.sort(key=order)

    for row in stage:
        if "constant" in row:
            say(TAG, f"stage {row['group']} {row['mode']}: constant")
        else:
            say(TAG, f"stage {row['group']} {row['mode']} {row['check']}: outside {row['outside']:g} ps, neighbour "
                     f"{row['neighbour']:.1f} ps ({row['level']}), slack {row['slack']:.1f} ps")
    for row in top:
        if "delay" in row:
            limit = f"of {row['inside']:g}" if row["check"] == "setup" else f"against at least {row['inside']:g}"
            say(TAG, f"top {row['group']} {row['mode']} {row['check']}: outside {row['outside']:g} ps, inside "
                     f"{row['delay']:.1f} ps {limit}, slack {row['slack']:.1f} ps")

    # Report and tables
    lines = report_lines(args, means, stage, copies, top)
    lines += ["", "Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(TAG, f"report {report}")
    excerpt = pathlib.Path(args.excerpt)
    excerpt.parent.mkdir(parents=True, exist_ok=True)
    excerpt.write_text("\n".join(excerpt_lines(stage, top, args.run_name)))
    say(TAG, f"excerpt {excerpt}")
    for fault in faults:
        say(TAG, f"FAIL {fault}")
    say(TAG, "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    flat_common.main_guard(TAG, main)
