#!/usr/bin/env python3
"""Sign-off figures of a run into the run record"""

import argparse
import csv
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--record", default="runs/signoff.csv", help="record of figures")
    parser.add_argument("--keep", nargs="*", default=[], help="names whose rows stay; the others not in the report go")
    args = parser.parse_args()

    report = json.loads(pathlib.Path(args.report).read_text())
    name = report.get("name") or report.get("design")
    figures = report.get("figures")
    if not name or not figures:
        sys.exit(f"record: {args.report} names no design or holds no figures")
    path = pathlib.Path(args.record)
    rows = list(csv.reader(path.open()))
    header, rows = rows[0], rows[1:]
    wanted = [row[1] for row in rows if row[0] == name]
    if not wanted:
        sys.exit(f"record: {path} has no rows of {name} to renew")
    missing = [figure for figure in wanted if figure not in figures]
    if missing:
        sys.exit(f"record: {args.report} lacks {', '.join(missing)}")
    kept = [row for row in rows if row[0] != name and (row[0] in args.keep)]
    renewed = [[name, figure, f"{figures[figure]:g}" if isinstance(figures[figure], float) else str(figures[figure])]
               for figure in wanted]
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(sorted(kept + renewed))
    print(f"record: {len(renewed)} figures of {name} written to {path}, {len(kept)} other rows kept")


if __name__ == "__main__":
    main()
