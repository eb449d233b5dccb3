#!/usr/bin/env python3
"""Design descriptions of the read-back ECO."""

import argparse
import json
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/", "tests/")


def relocate(path, source):
    if path.startswith(PATCHED):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the design descriptions of the patched copy")
    parser.add_argument("--source", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--then", action="append", default=[], metavar="RUN=CASE",
                        help="play CASE after the case of RUN, in the same simulation")
    parser.add_argument("design", nargs="+", help="design descriptions of the released RTL")
    args = parser.parse_args()

    for name in args.design:
        design = json.loads(Path(name).read_text())

        # Point the sources at the patched copy
        design["files"] = [relocate(path, args.source) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [relocate(path, args.source) for path in bench["files"]]
        bench["data"] = [relocate(path, args.source) for path in bench["data"]]
        design["model"] = relocate(design["model"], args.source)

        # Read the regenerated cases, and play the new ones after existing runs
        # The bench takes at most twelve runs, and the released RTL has twelve.
        cases = f"+cases={args.source}/tests/cases"
        plusargs = []
        for run in bench["plusargs"]:
            test = run.split()[0].removeprefix("+test=")
            for then in args.then:
                first, second = then.split("=")
                if first == test:
                    run += f" +then={second}"
            plusargs.append(f"{run} {cases}")
        bench["plusargs"] = plusargs

        out = Path(args.source) / Path(name).name
        out.write_text(json.dumps(design, indent=1) + "\n")
        print(f"eco design: {out}, {len(plusargs)} runs")


if __name__ == "__main__":
    main()
