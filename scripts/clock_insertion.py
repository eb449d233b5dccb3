#!/usr/bin/env python3
"""Insertion delay and skew of the block's clock"""

import argparse
import pathlib
import statistics
import sys

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "clock insertion"
COLUMNS = ("kind", "pin", "port", "early", "late")
STAGES = flat_common.STAGES
SRAM_PINS = 8 * 4 + 5 * 2
MONITOR_LATENCY = 110.0


def groups_of(rows, where):
    """Insertion delay of each sink from the clk pin, midway between early and late, by contributor."""
    groups = {"top flip-flops": [], "port registers": [], "SRAM clock pins": [], "monitor internal clock": []}
    groups.update({f"{stage} flip-flops": [] for stage in STAGES})
    sources = [row for row in rows if row["kind"] == "source"]
    if len(sources) != 1:
        raise CheckError(f"{where}: {len(sources)} arrivals at the clk pin, expected one")
    origin = (number(sources[0]["early"], where) + number(sources[0]["late"], where)) / 2
    for row in rows:
        if row["kind"] == "source":
            continue
        arrival = (number(row["early"], where) + number(row["late"], where)) / 2 - origin
        pin = row["pin"]
        if row["kind"] == "flop":
            stage = pin.split("/")[0] if pin.split("/")[0] in STAGES else None
            groups[f"{stage} flip-flops" if stage else "top flip-flops"].append((arrival, pin))
            if row["port"] == "1":
                groups["port registers"].append((arrival, pin))
        elif row["kind"] == "sram":
            groups["SRAM clock pins"].append((arrival, pin))
        elif row["kind"] == "monitor":
            groups["monitor internal clock"].append((arrival + MONITOR_LATENCY, f"{pin} + {MONITOR_LATENCY:g} ps"))
        else:
            raise CheckError(f"{where}: unknown sink kind {row['kind']}")
    return groups


def figures(values):
    times = [time for time, _ in values]
    return {"count": len(times), "min": min(times), "max": max(times), "mean": statistics.fmean(times),
            "skew": max(times) - min(times), "first": min(values)[1], "last": max(values)[1]}


def judge(corner, groups, args):
    """Faults of one corner against the plan's targets."""
    faults = []
    for name, values in groups.items():
        if not values:
            faults.append(f"{corner}: no {name} found")
    if faults:
        return faults, {}
    if len(groups["SRAM clock pins"]) != SRAM_PINS:
        faults.append(f"{corner}: {len(groups['SRAM clock pins'])} SRAM clock pins, expected {SRAM_PINS}")
    flops = [item for name, values in groups.items() if name.endswith("flip-flops") for item in values]
    every = flops + groups["SRAM clock pins"] + groups["monitor internal clock"]
    summary = {name: figures(values) for name, values in groups.items()}
    summary["every flip-flop"] = figures(flops)
    summary["every sink"] = figures(every)
    flop_mean = summary["every flip-flop"]["mean"]

    # Windows at the slow corner
    if corner == args.slow:
        every_flop = summary["every flip-flop"]
        if every_flop["min"] < args.flop_window[0] or every_flop["max"] > args.flop_window[1]:
            faults.append(f"{corner}: flip-flops at {every_flop['min']:.1f} to {every_flop['max']:.1f} ps, "
                          f"outside {args.flop_window[0]:g} to {args.flop_window[1]:g}")
        ports = summary["port registers"]
        if ports["min"] < args.port_window[0] or ports["max"] > args.port_window[1]:
            faults.append(f"{corner}: port registers at {ports['min']:.1f} to {ports['max']:.1f} ps, "
                          f"outside {args.port_window[0]:g} to {args.port_window[1]:g}")

    # Limits at every corner
    if summary["every sink"]["max"] > args.insertion:
        faults.append(f"{corner}: latest sink {summary['every sink']['max']:.1f} ps at {summary['every sink']['last']}, "
                      f"over {args.insertion:g}")
    if summary["every sink"]["skew"] > args.skew:
        faults.append(f"{corner}: skew {summary['every sink']['skew']:.1f} ps, over {args.skew:g} "
                      f"({summary['every sink']['first']} to {summary['every sink']['last']})")

    # Stage flip-flops against a reference layout's means at the slow corner
    if corner == args.slow and args.reference:
        for stage in STAGES:
            name = f"{stage} flip-flops"
            shift = summary[name]["mean"] - args.reference[name]
            summary[f"{stage} shift"] = shift
            if not args.mean_window[0] <= shift <= args.mean_window[1]:
                faults.append(f"{corner}: {name} mean {summary[name]['mean']:.1f} ps is {shift:+.1f} ps from the "
                              f"reference's {args.reference[name]:.1f}, outside {args.mean_window[0]:g} to "
                              f"{args.mean_window[1]:g}")

    # SRAM pins against the flip-flops of their own level
    level_means = {stage: summary[f"{stage} flip-flops"]["mean"] for stage in STAGES}
    level_means["top"] = summary["top flip-flops"]["mean"]
    worst_lead = None
    for arrival, pin in groups["SRAM clock pins"]:
        level = pin.split("/")[0] if pin.split("/")[0] in STAGES else "top"
        lead = level_means[level] - arrival
        if worst_lead is None or lead > worst_lead[0]:
            worst_lead = (lead, pin)
    summary["SRAM lead"] = worst_lead
    if worst_lead[0] > args.sram_lead:
        faults.append(f"{corner}: SRAM pin {worst_lead[1]} is {worst_lead[0]:.1f} ps ahead of its flip-flops' mean, "
                      f"over {args.sram_lead:g}")

    # Monitor at the slow and fast corners
    monitor = summary["monitor internal clock"]["mean"]
    summary["monitor offset"] = monitor - flop_mean
    if corner in (args.slow, args.fast) and abs(monitor - flop_mean) > args.monitor:
        faults.append(f"{corner}: monitor internal clock {monitor:.1f} ps is {monitor - flop_mean:+.1f} ps "
                      f"from the flip-flops' mean {flop_mean:.1f}, over {args.monitor:g}")
    return faults, summary


def reference_means(path, corner):
    """Mean arrival of each stage's flip-flops at one corner of an earlier report."""
    means = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith(" "):
            current = line.strip()
            continue
        words = line.split()
        if current == corner and len(words) == 7 and words[1] == "flip-flops" and words[0] in STAGES:
            means[f"{words[0]} flip-flops"] = float(words[5])
    if len(means) != len(STAGES):
        sys.exit(f"clock insertion: {path} has no mean for every stage at {corner}")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/checks/clock_insertion")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners, each with its own parasitics")
    parser.add_argument("--slow", default="SS", help="the corner of the windows")
    parser.add_argument("--fast", default="FF", help="the fast corner of the monitor's check")
    parser.add_argument("--flop-window", type=float, nargs=2, default=(545.0, 595.0), help="every flip-flop, ps")
    parser.add_argument("--port-window", type=float, nargs=2, default=(560.0, 595.0), help="port registers, ps")
    parser.add_argument("--insertion", type=float, default=595.0, help="latest sink at any corner, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="skew over every sink, ps")
    parser.add_argument("--sram-lead", type=float, default=20.0, help="SRAM pin ahead of its level's flip-flops, ps")
    parser.add_argument("--monitor", type=float, default=30.0, help="monitor internal clock from the flip-flops' mean, ps")
    parser.add_argument("--reference", help="an earlier report, whose stage flip-flop means at the slow corner hold")
    parser.add_argument("--mean-window", type=float, nargs=2, default=(0.0, 2.0),
                        help="shift of each stage's flip-flop mean from the reference's, ps")
    parser.add_argument("--report", default="build/reports/clock_insertion.txt", help="report file")
    parser.add_argument("--excerpt", default="build/reports/clock_insertion.rst", help="table for the documents")
    args = parser.parse_args()

    corners = args.corners.split(",")
    if args.reference:
        args.reference = reference_means(args.reference, args.slow)
    script = pathlib.Path(__file__).with_name("clock_insertion.tcl")
    folders, session_faults = flat_common.run_sessions(TAG, args, script, [("func", corner) for corner in corners])

    faults = list(session_faults)
    summaries = {}
    for corner in corners:
        where = folders[("func", corner)] / "arrivals.tsv"
        found, summary = judge(corner, groups_of(read_table(where, COLUMNS), where), args)
        faults += found
        summaries[corner] = summary
        if summary:
            every = summary["every sink"]
            say(TAG, f"{corner}: {every['count']} sinks at {every['min']:.1f} to {every['max']:.1f} ps, "
                     f"skew {every['skew']:.1f} ps, monitor {summary['monitor offset']:+.1f} ps from the flip-flops")

    # Report
    lines = ["Clock insertion delay of mau_top, flat, func mode", "",
             f"stage: {args.stage}", f"top: {args.top}", "",
             "Insertion delay of the rising edge from the clk pin, midway between early and late, in ps.",
             f"The monitor's internal clock is its pin's arrival plus {MONITOR_LATENCY:g} ps.", ""]
    order = ["top flip-flops", *[f"{stage} flip-flops" for stage in STAGES], "port registers",
             "SRAM clock pins", "monitor internal clock", "every flip-flop", "every sink"]
    for corner in corners:
        summary = summaries[corner]
        if not summary:
            continue
        lines.append(f"{corner}")
        lines.append(f"  {'group':<24} {'count':>6} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8}")
        for name in order:
            item = summary[name]
            lines.append(f"  {name:<24} {item['count']:>6} {item['min']:>8.1f} {item['max']:>8.1f} "
                         f"{item['mean']:>8.1f} {item['skew']:>8.1f}")
        lead, pin = summary["SRAM lead"]
        lines.append(f"  largest SRAM lead on its flip-flops' mean {lead:.1f} ps ({pin})")
        lines.append(f"  monitor internal clock from the flip-flops' mean {summary['monitor offset']:+.1f} ps")
        lines.append(f"  earliest sink {summary['every sink']['first']}, latest {summary['every sink']['last']}")
        shifts = [f"{stage} {summary[stage + ' shift']:+.1f}" for stage in STAGES if stage + " shift" in summary]
        if shifts:
            lines.append(f"  stage flip-flop means from the reference's: {', '.join(shifts)} ps")
        lines.append("")
    targets = [f"every flip-flop {args.flop_window[0]:g} to {args.flop_window[1]:g} ps at {args.slow}",
               f"port registers {args.port_window[0]:g} to {args.port_window[1]:g} ps at {args.slow}",
               f"every sink at most {args.insertion:g} ps, skew at most {args.skew:g} ps, at every corner",
               f"SRAM clock pins at most {args.sram_lead:g} ps ahead of their level's flip-flops' mean, at every corner",
               f"monitor internal clock within {args.monitor:g} ps of the flip-flops' mean at {args.slow} and {args.fast}"]
    if args.reference:
        targets.append(f"each stage's flip-flop mean {args.mean_window[0]:g} to {args.mean_window[1]:g} ps from the "
                       f"reference's at {args.slow}")
    lines += ["Targets"] + [f"  {target}" for target in targets]
    lines += ["", "Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(TAG, f"report {report}")

    # Excerpt for the documents
    rows = []
    for name in ("every flip-flop", "port registers", "SRAM clock pins", "monitor internal clock"):
        cells = []
        for corner in corners:
            item = summaries[corner].get(name) if summaries[corner] else None
            if not item:
                cells.append("not measured")
            elif item["count"] == 1:
                cells.append(f"{item['min']:.0f}")
            else:
                cells.append(f"{item['min']:.0f} to {item['max']:.0f}")
        rows.append([name[0].upper() + name[1:]] + cells)
    skews = [f"{summaries[corner]['every sink']['skew']:.0f}" if summaries[corner] else "not measured" for corner in corners]
    rows.append(["Skew over every sink"] + skews)
    excerpt = [".. list-table:: Insertion delay from the ``clk`` pin (ps)", "   :header-rows: 1", "",
               "   * - Sinks"] + [f"     - {corner}" for corner in corners]
    for row in rows:
        excerpt.append(f"   * - {row[0]}")
        excerpt += [f"     - {cell}" for cell in row[1:]]
    pathlib.Path(args.excerpt).write_text("\n".join(excerpt) + "\n")
    say(TAG, f"excerpt {args.excerpt}")

    for fault in faults:
        say(TAG, f"FAIL {fault}")
    say(TAG, "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    flat_common.main_guard(TAG, main)
