#!/usr/bin/env python3
"""Slack of the cells that the 1.1 ECO added or resized"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import flat_common  # noqa: E402
from flat_common import say  # noqa: E402

TAG = "eco cell slack"
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
LEVELS = {
    "stage": {"top": "mau_stage", "old": "build/mau_stage/10_eco.v", "new": "build/eco/mau_stage/13_eco.v",
              "run": "build/signoff/mau_stage-eco", "sdc": "constraints/mau_stage.sdc", "abstract": None},
    "top": {"top": "mau_top", "old": "build/mau_top/10_eco.v", "new": "build/eco/mau_top/13_eco.v",
            "run": "build/signoff/mau_top-eco", "sdc": "constraints/mau_top.sdc",
            "abstract": "build/eco/mau_stage/abstract/mau_stage_{corner}.lib"},
}
THRESHOLDS = (100.0, 60.0, 40.0, 20.0, 10.0)
HOLD_THRESHOLDS = (40.0, 30.0, 20.0)


def instances(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def origin(name):
    """Name prefix that tells who made a cell."""
    match = re.match(r"([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match else name.split("_")[0]


def power_of(run):
    table = {}
    with open(pathlib.Path(run) / "power" / "instances.tsv") as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = float(fields[5])
    return table


def read_slacks(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, master, area, setup, hold = line.split("\t")
        rows[name] = {"master": master, "area": float(area),
                      "setup": None if setup == "INF" else float(setup), "hold": None if hold == "INF" else float(hold)}
    return rows


def summary(level, cells, slacks, power):
    ss, ff = slacks["SS"], slacks["FF"]
    lines = [f"{level}: {len(cells)} cells added or resized by the 1.1 ECO"]
    kinds = collections.Counter((kind, origin(name)) for name, (kind, _, _) in cells.items())
    lines.append("  by kind and name prefix: " + ", ".join(f"{kind} {prefix}* {count}"
                                                           for (kind, prefix), count in sorted(kinds.items())))
    for group, names in (("all", list(cells)), ("added", [n for n in cells if cells[n][0] == "added"]),
                         ("resized", [n for n in cells if cells[n][0] == "resized"])):
        if not names:
            continue
        setups = [ss[name]["setup"] for name in names if ss[name]["setup"] is not None]
        holds = [ff[name]["hold"] for name in names if ff[name]["hold"] is not None]
        area = sum(ss[name]["area"] for name in names)
        watts = sum(power.get(name, 0.0) for name in names)
        above = ", ".join(f">{limit:g} ps {sum(1 for value in setups if value > limit)}" for limit in THRESHOLDS)
        lines.append(f"  {group}: {len(names)} cells, area {area:.2f} um2, TT power {watts * 1e3:.4f} mW")
        lines.append(f"    setup at SS: {len(setups)} timed, worst {min(setups, default=float('nan')):.1f} ps; {above}; "
                     f"untimed {len(names) - len(setups)}")
        held = ", ".join(f">{limit:g} ps {sum(1 for value in holds if value > limit)}" for limit in HOLD_THRESHOLDS)
        lines.append(f"    hold at FF: {len(holds)} timed, worst {min(holds, default=float('nan')):.1f} ps; {held}; "
                     f"untimed {len(names) - len(holds)}")
        both = [name for name in names if (ss[name]["setup"] is None or ss[name]["setup"] > 20)
                and (ff[name]["hold"] is None or ff[name]["hold"] > 20)]
        lines.append(f"    setup > 20 ps at SS and hold > 20 ps at FF (or untimed): {len(both)} cells, "
                     f"area {sum(ss[n]['area'] for n in both):.2f} um2, "
                     f"TT power {sum(power.get(n, 0.0) for n in both) * 1e3:.4f} mW")
    return lines


def table(cells, slacks, power):
    lines = [f"{'cell':<44} {'kind':<8} {'1.0 master':<22} {'1.1 master':<22} {'area':>7} "
             f"{'SS setup':>9} {'FF hold':>8} {'TT uW':>8}"]
    ss, ff = slacks["SS"], slacks["FF"]

    def shown(value):
        return "-" if value is None else f"{value:.1f}"

    for name in sorted(cells, key=lambda name: (ss[name]["setup"] is None, ss[name]["setup"] or 0)):
        kind, old, new = cells[name]
        lines.append(f"{name:<44} {kind:<8} {old or '-':<22} {new:<22} {ss[name]['area']:>7.3f} "
                     f"{shown(ss[name]['setup']):>9} {shown(ff[name]['hold']):>8} {power.get(name, 0.0) * 1e6:>8.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="stage,top")
    parser.add_argument("--scratch", default="build/analysis/eco_cell_slack")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, one core each")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="keep the slacks that a former run wrote")
    args = parser.parse_args()
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).with_suffix(".tcl")

    # Find the cells added or resized
    cells = {}
    for level in args.levels.split(","):
        old = instances(LEVELS[level]["old"])
        new = instances(LEVELS[level]["new"])
        cells[level] = {name: ("added", None, master) for name, master in new.items() if name not in old}
        cells[level].update({name: ("resized", old[name], master) for name, master in new.items()
                             if name in old and old[name] != master})
        gone = sum(1 for name in old if name not in new)
        say(TAG, f"{level}: {len(cells[level])} cells added or resized, {gone} removed")
        (scratch / f"{level}_cells.txt").write_text("\n".join(cells[level]) + "\n")

    # Time each level at SS and FF
    jobs = []
    for level in args.levels.split(","):
        item = LEVELS[level]
        for corner in ("SS", "FF"):
            out = scratch / f"{level}_{corner}.tsv"
            if args.reuse and out.is_file():
                continue
            libs = flat_common.libraries(corner, scratch)
            if item["abstract"]:
                libs.append(flat_common.need_file(item["abstract"].format(corner=corner), "Liberty"))
            settings = {"SLACK_LIBS": libs, "SLACK_NETLIST": item["new"], "SLACK_TOP": item["top"],
                        "SLACK_SPEF": pathlib.Path(item["run"]) / "parasitics" / f"{corner}.spef",
                        "SLACK_SDC": item["sdc"], "SLACK_CORNER": corner, "SLACK_CELLS": scratch / f"{level}_cells.txt",
                        "SLACK_OUT": out, "SIGNOFF_MODE": "func"}
            jobs.append((f"{level} {corner}", lambda settings=settings, log=out.with_suffix(".log"):
                         timed(settings, log, script, args.timeout)))
    if jobs:
        say(TAG, f"{len(jobs)} sessions, {args.jobs} at once")
        try:
            for name, seconds in flat_common.run_all(TAG, jobs, args.jobs).items():
                say(TAG, f"{name}: {seconds:.0f} s")
        except flat_common.CheckError as error:
            say(TAG, f"FAIL {error}")
            return 1

    # Summarize
    lines = []
    for level in args.levels.split(","):
        slacks = {corner: read_slacks(scratch / f"{level}_{corner}.tsv") for corner in ("SS", "FF")}
        missing = [name for name in cells[level] if name not in slacks["SS"] or name not in slacks["FF"]]
        if missing:
            say(TAG, f"FAIL {level}: {len(missing)} cells not found by the timer, first {missing[0]}")
            return 1
        power = power_of(LEVELS[level]["run"])
        for corner in ("SS", "FF"):
            text = (scratch / f"{level}_{corner}.log").read_text()
            worst = re.search(r"^session: (worst setup .*)$", text, re.M)
            lines.append(f"{level} at {corner}, whole level: {worst.group(1) if worst else 'not recorded'} ps")
        lines += summary(level, cells[level], slacks, power) + [""]
        (scratch / f"{level}_table.txt").write_text("\n".join(table(cells[level], slacks, power)) + "\n")
        lines.append(f"  per cell: {scratch / f'{level}_table.txt'}")
        lines.append("")
    (scratch / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def timed(settings, log, script, timeout):
    """Run one timing session; returns its seconds."""
    environment = dict(os.environ)
    environment.update({key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                        for key, value in settings.items()})
    began = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    text = pathlib.Path(log).read_text()
    if result.returncode != 0 or "session: done" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise flat_common.CheckError(f"{log}: the session failed (exit {result.returncode})\n{tail}")
    return time.time() - began


if __name__ == "__main__":
    sys.exit(main())
