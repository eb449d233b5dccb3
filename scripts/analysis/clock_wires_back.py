#!/usr/bin/env python3
"""Stage clock wires of 1.0 put back"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import clock_wires  # noqa: E402
import flat_common  # noqa: E402

TAG = "clock wires back"
CASES = ("1.0", "1.1", "1.1 + 1.0 clock wires")


def say(text):
    print(f"{TAG}: {text}", flush=True)


def net_entries(path):
    """Lines of the DEF, and each net's entry in NETS as (first line, last line, text)."""
    lines = pathlib.Path(path).read_text().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END NETS")
    entries = {}
    first = None
    for index in range(start + 1, end):
        if re.match(r"^\s*- ", lines[index]):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            text = "\n".join(lines[first:index + 1])
            entries[text.split()[1]] = (first, index, text)
            first = None
    return lines, entries


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def differing_nets(reference, layout):
    old = clock_wires.clock_nets(reference)
    new = clock_wires.clock_nets(layout)
    return sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))


def mixed_def(reference, layout, names, out):
    """The layout with the named nets' entries taken from the reference."""
    _, old = net_entries(reference)
    lines, new = net_entries(layout)
    for name in names:
        if connections(old[name][2]) != connections(new[name][2]):
            raise SystemExit(f"{TAG}: FAIL {name} connects differently in the two layouts")
    for name in sorted(names, key=lambda name: new[name][0], reverse=True):
        first, last, _ = new[name]
        lines[first:last + 1] = old[name][2].split("\n")
    pathlib.Path(out).write_text("\n".join(lines))


def mended_libraries(paths, folder):
    """Liberty files, the sequential ones without the clock gate's condition, as the project times them."""
    folder.mkdir(parents=True, exist_ok=True)
    found = []
    for path in map(pathlib.Path, paths):
        if "SEQ" in path.name:
            text, count = flat_common.ICG_CONDITION.subn(r"\1", path.read_text())
            if not count:
                raise SystemExit(f"{TAG}: FAIL {path.name}: the clock gate's condition was not found")
            path = folder / path.name
            if not path.is_file() or path.read_text() != text:
                path.write_text(text)
        found.append(path)
    return found


def session(tool, script, settings, log):
    environment = dict(os.environ)
    environment.update(settings)
    began = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(tool) + [str(script)], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT)
    text = pathlib.Path(log).read_text()
    if result.returncode != 0 or "session: done" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise SystemExit(f"{TAG}: FAIL {log} (exit {result.returncode})\n{tail}")
    return time.time() - began


def read_arrivals(path):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        kind, pin, early, late, nets = line.split("\t")
        rows.append({"kind": kind, "pin": pin, "at": (float(early) + float(late)) / 2, "late": float(late),
                     "nets": nets.split(",") if nets else []})
    return rows


def case_figures(rows, names):
    origin = next(row["at"] for row in rows if row["kind"] == "source")
    flops = [row for row in rows if row["kind"] == "flop"]
    figures = {"flops": [row["at"] - origin for row in flops],
               "srams": [row["at"] - origin for row in rows if row["kind"] == "sram"]}
    for name in names:
        driver = [row for row in rows if row["kind"] == "driver" and row["nets"] == [name]]
        loads = [row for row in rows if row["kind"] == "load" and row["nets"] == [name]]
        fed = [row["at"] - origin for row in flops if name in row["nets"]]
        wire = [row["late"] - driver[0]["late"] for row in loads] if driver else []
        figures[name] = {"loads": len(loads), "wire_max": max(wire) if wire else float("nan"),
                         "wire_mean": statistics.fmean(wire) if wire else float("nan"),
                         "flops": len(fed), "mean": statistics.fmean(fed) if fed else float("nan"),
                         "max": max(fed) if fed else float("nan")}
    return figures


def report(figures, names, times):
    lines = ["Stage clock at SS, func mode, extracted alike from each DEF (RCX rules of the kit, no via resistance)",
             "Arrival midway between early and late from the clk pin, in ps; wire = late arrival at the net's loads "
             "less that at its driver", ""]
    every = {case: figures[case]["flops"] for case in CASES}
    lines.append(f"{'all stage flip-flops':<26}" + "".join(f"{case:>24}" for case in CASES))
    lines.append(f"{'  count':<26}" + "".join(f"{len(every[case]):>24}" for case in CASES))
    lines.append(f"{'  mean arrival':<26}" + "".join(f"{statistics.fmean(every[case]):>24.2f}" for case in CASES))
    lines.append(f"{'  latest arrival':<26}" + "".join(f"{max(every[case]):>24.2f}" for case in CASES))
    lines.append(f"{'  earliest arrival':<26}" + "".join(f"{min(every[case]):>24.2f}" for case in CASES))
    srams = {case: figures[case]["srams"] for case in CASES}
    lines.append(f"{'  SRAM clk pins mean':<26}" + "".join(f"{statistics.fmean(srams[case]):>24.2f}" for case in CASES))
    old, new, back = (statistics.fmean(every[case]) for case in CASES)
    lines += ["", f"mean flop arrival 1.1 - 1.0: {new - old:+.2f} ps",
              f"  due to the clock wires themselves (1.1 - 1.1 with 1.0 clock wires): {new - back:+.2f} ps",
              f"  due to the signal wires beside them and pin loads (1.1 with 1.0 clock wires - 1.0): {back - old:+.2f} ps", ""]
    lines.append(f"{'net':<24} {'loads':>5} {'flops':>5}   " +
                 "   ".join(f"{'wire max/mean':>14} {'flops mean/max':>15}" for _ in CASES))
    lines.append(f"{'':<24} {'':>5} {'':>5}   " + "   ".join(f"{case:>30}" for case in CASES))
    for name in names:
        first = figures[CASES[0]][name]
        cells = []
        for case in CASES:
            item = figures[case][name]
            cells.append(f"{item['wire_max']:>6.2f}/{item['wire_mean']:<7.2f} {item['mean']:>7.2f}/{item['max']:<7.2f}")
        lines.append(f"{name:<24} {first['loads']:>5} {first['flops']:>5}   " + "   ".join(cells))
    lines += ["", "Sessions: " + ", ".join(f"{case} {seconds:.0f} s" for case, seconds in times.items())]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/mau_stage/final.def", help="DEF of release 1.0")
    parser.add_argument("--layout", default="build/eco/mau_stage/final.def", help="DEF of release 1.1")
    parser.add_argument("--layout-tool", required=True, help="command that starts a layout session on a script")
    parser.add_argument("--lefs", required=True, help="LEF files, space-separated")
    parser.add_argument("--libs", required=True, help="Liberty files of the slow corner, space-separated")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--sdc", default="constraints/mau_stage.sdc")
    parser.add_argument("--scratch", default="build/analysis/clock_wires_back")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--reuse", action="store_true", help="keep arrivals that a former run wrote")
    args = parser.parse_args()
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    # Find the rerouted clock nets
    names = differing_nets(args.reference, args.layout)
    say(f"{len(names)} clock nets differ: {' '.join(names)}")

    # Build the mixed layout
    mixed = scratch / "mixed.def"
    if not (args.reuse and mixed.is_file()):
        mixed_def(args.reference, args.layout, names, mixed)
        say(f"{mixed} written, connections of the {len(names)} nets alike in both")
    back = differing_nets(args.reference, mixed)
    say(f"clock nets of the mixed layout that differ from 1.0: {len(back)}")

    # Extract and time the three layouts
    # The layout tool extracts; sta times, as the project's other timing does.
    libs = mended_libraries(args.libs.split(), scratch / "liberty")
    script = pathlib.Path(__file__).with_suffix(".tcl")
    layouts = dict(zip(CASES, (args.reference, args.layout, mixed)))
    timer = "sta -no_splash -threads 1 -exit"

    def steps(case, folder, layout):
        settings = {"BACK_LEFS": args.lefs, "BACK_LIBS": " ".join(map(str, libs)), "BACK_DEF": str(layout),
                    "BACK_SDC": args.sdc, "BACK_RULES": args.rules, "BACK_SPEF": str(folder / "SS.spef"),
                    "BACK_NETLIST": str(folder / "netlist.v"), "BACK_ARRIVALS": str(folder / "arrivals.tsv"),
                    "BACK_NETS": " ".join(names), "SIGNOFF_MODE": "func"}
        extract = session(args.layout_tool, script, dict(settings, BACK_STEP="extract"), folder / "extract.log")
        say(f"{case}: extracted in {extract:.0f} s")
        timing = session(timer, script, dict(settings, BACK_STEP="time"), folder / "timing.log")
        say(f"{case}: timed in {timing:.0f} s")
        return extract + timing

    jobs = {}
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, (case, layout) in enumerate(layouts.items()):
            folder = scratch / f"case{index}"
            folder.mkdir(exist_ok=True)
            if args.reuse and (folder / "arrivals.tsv").is_file():
                continue
            (folder / "arrivals.tsv").unlink(missing_ok=True)
            jobs[pool.submit(steps, case, folder, layout)] = case
            say(f"{case}: sessions started on {layout}")
        for future in concurrent.futures.as_completed(jobs):
            times[jobs[future]] = future.result()

    # Compare
    figures = {case: case_figures(read_arrivals(scratch / f"case{index}" / "arrivals.tsv"), names)
               for index, case in enumerate(CASES)}
    lines = report(figures, names, times)
    (scratch / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report {scratch / 'report.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
