#!/usr/bin/env python3
"""Static drop of the two levels added up"""

import argparse
import json
import pathlib
import re
import sys

DROP = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


class SplitError(Exception):
    pass


def drops(path, level):
    """{net: percent} of the ir check of one sign-off run."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise SplitError(f"{level}: {path} is missing")
    try:
        run = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SplitError(f"{level}: {path} is not JSON ({error})")
    check = run.get("checks", {}).get("ir")
    print(f"  {level}: {path}, {run.get('top')}, verdict {run.get('verdict')}")
    if not check:
        raise SplitError(f"{level}: {path} has no ir check (not run: {', '.join(run.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise SplitError(f"{level}: cannot read the drop of {name}: '{item.get('text')}'")
        found[name.split("/", 1)[1]] = float(match.group(1))
        print(f"    {name}: {item.get('text')} [{item.get('status')}]")
    if not found:
        raise SplitError(f"{level}: the ir check ({check.get('status')}) gives no drop of any net")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="build/signoff/mau_stage/report.json", help="the stage's sign-off report")
    parser.add_argument("--top", default="build/signoff/mau_top/report.json", help="the top's sign-off report")
    parser.add_argument("--core-nets", default="VDD,VSS", help="nets whose drops add across the levels")
    parser.add_argument("--core-limit", type=float, default=3.0, help="stage and top drop together, percent")
    parser.add_argument("--monitor-net", default="VDDA", help="the monitor's supply, at the top only")
    parser.add_argument("--monitor-limit", type=float, default=2.0, help="its drop, percent")
    args = parser.parse_args()

    print("ir split: reading the sign-off reports")
    stage = drops(args.stage, "stage")
    top = drops(args.top, "top")
    faults = []
    for net in args.core_nets.split(","):
        if net not in stage or net not in top:
            faults.append(f"{net}: no drop at the {'stage' if net not in stage else 'top'}")
            continue
        total = stage[net] + top[net]
        print(f"  {net}: stage {stage[net]:.3f}% + top {top[net]:.3f}% = {total:.3f}% (limit {args.core_limit:g}%)")
        if total > args.core_limit:
            faults.append(f"{net}: {total:.3f}% over {args.core_limit:g}%")
    if args.monitor_net not in top:
        faults.append(f"{args.monitor_net}: no drop at the top")
    else:
        print(f"  {args.monitor_net}: top {top[args.monitor_net]:.3f}% (limit {args.monitor_limit:g}%)")
        if top[args.monitor_net] > args.monitor_limit:
            faults.append(f"{args.monitor_net}: {top[args.monitor_net]:.3f}% over {args.monitor_limit:g}%")
    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"ir split: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SplitError, OSError) as error:
        print(f"ir split: FAIL {error}")
        sys.exit(1)
