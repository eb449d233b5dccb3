#!/usr/bin/env python3
"""Clock-gating slack of the SRAM gates in flat timing"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import flat_common
from flat_common import CheckError, say

TAG = "gate slack"
GROUPS = {"bank": 32, "queue_write": 5, "queue_read": 5}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/analysis/gate_slack")
    parser.add_argument("--corners", default="SS,FF", help="corners, each with its own parasitics")
    parser.add_argument("--report", default="build/reports/gate_slack.txt", help="report file")
    args = parser.parse_args()

    corners = args.corners.split(",")
    script = pathlib.Path(__file__).with_name("gate_slack.tcl")
    folders, faults = flat_common.run_sessions(TAG, args, script, [("func", corner) for corner in corners])
    lines = ["Clock-gating checks of the SRAM gates' enables, flat, func mode, in ps", "",
             f"{'corner':<7}{'group':<13}{'gates':>6}{'setup':>9}  {'worst setup pin':<48}{'hold':>9}  worst hold pin"]
    for corner in corners:
        table = folders[("func", corner)] / "gate_slack.tsv"
        if not table.is_file():
            faults.append(f"{corner}: the session wrote no table")
            continue
        found = {}
        for line in table.read_text().splitlines():
            words = line.split("\t")
            if len(words) != 6:
                faults.append(f"{corner}: cannot read '{line}'")
                continue
            group, count, setup, setup_pin, hold, hold_pin = words
            found[group] = int(count)
            setup, hold = float(setup), float(hold)
            lines.append(f"{corner:<7}{group:<13}{count:>6}{setup:>9.1f}  {setup_pin:<48}{hold:>9.1f}  {hold_pin}")
            if setup < 0 or hold < 0:
                faults.append(f"{corner}: {group} misses, setup {setup:.1f} ps, hold {hold:.1f} ps")
        for group, count in GROUPS.items():
            if found.get(group) != count:
                faults.append(f"{corner}: {found.get(group, 0)} {group} gates, expected {count}")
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
