#!/usr/bin/env python3
"""Timing of the monitor's interface in every mode"""

import argparse
import pathlib

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "monitor interface"
COLUMNS = ("group", "slack", "arrival", "kind", "from", "to")
GROUPS = {
    "start_setup": ("start", "setup"), "start_hold": ("start", "hold"),
    "sel_setup": ("sel", "setup"), "sel_hold": ("sel", "hold"),
    "code_setup": ("code into its capture registers", "setup"),
    "code_hold": ("code into its capture registers", "hold"),
    "done_bound": ("done into its synchronizer", "bound"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/checks/monitor_interface")
    parser.add_argument("--modes", default="func,shift", help="modes of the constraints")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners, each with its own parasitics")
    parser.add_argument("--report", default="build/reports/monitor_interface.txt", help="report file")
    args = parser.parse_args()

    cases = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    script = pathlib.Path(__file__).with_name("monitor_interface.tcl")
    folders, session_faults = flat_common.run_sessions(TAG, args, script, cases)

    faults = list(session_faults)
    lines = ["Monitor interface of mau_top, flat", "", f"stage: {args.stage}", f"top: {args.top}", "",
             f"{'mode':<6} {'corner':<6} {'path':<34} {'check':<6} {'slack':>9} {'arrival':>9}  startpoint -> endpoint"]
    for mode, corner in cases:
        where = folders[(mode, corner)] / "monitor.tsv"
        rows = {row["group"]: row for row in read_table(where, COLUMNS)}
        if set(rows) != set(GROUPS):
            raise CheckError(f"{where} lacks {sorted(set(GROUPS) - set(rows))}")
        worst = None
        for group, (path, check) in GROUPS.items():
            row = rows[group]
            if row["slack"] == "none":
                faults.append(f"{mode} {corner}: no timed path for {path} ({check})")
                lines.append(f"{mode:<6} {corner:<6} {path:<34} {check:<6} {'none':>9}")
                continue
            slack = number(row["slack"], where)
            if check == "bound" and row["kind"] != "bound":
                faults.append(f"{mode} {corner}: {path} is timed without its max-delay bound")
            if check != "bound" and row["kind"] != "check":
                faults.append(f"{mode} {corner}: {path} ({check}) is timed by a bound, not a check")
            if slack < 0:
                faults.append(f"{mode} {corner}: {path} misses {check} by {-slack:.1f} ps ({row['from']} -> {row['to']})")
            worst = slack if worst is None else min(worst, slack)
            lines.append(f"{mode:<6} {corner:<6} {path:<34} {check:<6} {slack:>9.1f} {number(row['arrival'], where):>9.1f}"
                         f"  {row['from']} -> {row['to']}")
        say(TAG, f"{mode} {corner}: worst slack {worst:.1f} ps" if worst is not None else f"{mode} {corner}: no path")
    for mode, corner in cases:
        text = flat_common.need_file(folders[(mode, corner)] / "monitor_paths.txt", "path report").read_text()
        lines += ["", f"Paths, {mode} at {corner}", text.rstrip()]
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
