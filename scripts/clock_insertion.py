#!/usr/bin/env python3
"""Insertion delay and skew of the block's clock"""

import argparse
import pathlib
import re
import statistics
import sys

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "clock insertion"
COLUMNS = ("kind", "pin", "port", "early", "late")
GATE_COLUMNS = ("pin", "gate", "cell", "buffers", "stop", "early", "late")
STAGES = flat_common.STAGES
SRAM_PINS = 8 * 4 + 5 * 2
MONITOR_LATENCY = 110.0

# SRAM groups and their pin counts
SRAM_GROUPS = {**{f"{stage} bank SRAM pins": 8 for stage in STAGES},
               "queue write SRAM pins": 5, "queue read SRAM pins": 5}

# Own gate of each SRAM clock pin, beside the SRAM in its wrapper
# (u_bank0.u_clock_gate.u_icg clocks u_bank0.u_ram/clk)
GATE_OF_PIN = {"clk": "u_clock_gate", "wclk": "u_write_gate", "rclk": "u_read_gate"}


def sram_group(pin):
    level = pin.split("/")[0]
    if level in STAGES and pin.endswith("/clk"):
        return f"{level} bank SRAM pins"
    if level not in STAGES and pin.endswith("/wclk"):
        return "queue write SRAM pins"
    if level not in STAGES and pin.endswith("/rclk"):
        return "queue read SRAM pins"
    raise CheckError(f"SRAM clock pin {pin} belongs to no SRAM group")


def level_of(pin):
    return pin.split("/")[0] if pin.split("/")[0] in STAGES else "top"


def own_gate(pin):
    """Instance name of the gate that the RTL puts in front of an SRAM clock pin."""
    instance, _, port = pin.rpartition("/")
    parent = re.match(r"(.*)[./][^./]+$", instance)
    if not parent or port not in GATE_OF_PIN:
        raise CheckError(f"SRAM clock pin {pin} has no gate that the RTL names")
    separator = instance[len(parent.group(1))]
    return f"{parent.group(1)}{separator}{GATE_OF_PIN[port]}{separator}u_icg"


def origin_of(rows, where):
    sources = [row for row in rows if row["kind"] == "source"]
    if len(sources) != 1:
        raise CheckError(f"{where}: {len(sources)} arrivals at the clk pin, expected one")
    return (number(sources[0]["early"], where) + number(sources[0]["late"], where)) / 2


def groups_of(rows, where):
    """Insertion delay of each sink from the clk pin, midway between early and late, by contributor."""
    groups = {"top flip-flops": [], "port registers": [], "SRAM clock pins": [], "monitor internal clock": []}
    groups.update({f"{stage} flip-flops": [] for stage in STAGES})
    groups.update({name: [] for name in SRAM_GROUPS})
    origin = origin_of(rows, where)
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
            groups[sram_group(pin)].append((arrival, pin))
        elif row["kind"] == "monitor":
            groups["monitor internal clock"].append((arrival + MONITOR_LATENCY, f"{pin} + {MONITOR_LATENCY:g} ps"))
        else:
            raise CheckError(f"{where}: unknown sink kind {row['kind']}")
    return groups


def gates_of(rows, gate_rows, where):
    """Clock gate in front of each SRAM clock pin and the arrival at its CLK pin, by SRAM pin."""
    origin = origin_of(rows, where)
    gates = {}
    for row in gate_rows:
        if row["pin"] in gates:
            raise CheckError(f"{where}: SRAM pin {row['pin']} is traced twice")
        clock = None
        if row["gate"] != "-":
            clock = (number(row["early"], where) + number(row["late"], where)) / 2 - origin
        gates[row["pin"]] = {"gate": None if row["gate"] == "-" else row["gate"], "cell": row["cell"],
                             "buffers": int(number(row["buffers"], where)), "stop": row["stop"], "clock": clock}
    pins = {row["pin"] for row in rows if row["kind"] == "sram"}
    if set(gates) != pins:
        raise CheckError(f"{where}: the traced SRAM pins differ from the timed ones "
                         f"({len(set(gates) ^ pins)} differ)")
    return gates


def gate_faults(gates, args):
    """Faults of the gates in front of the SRAM clock pins, which every corner shares."""
    faults = []
    for pin, item in sorted(gates.items()):
        if item["gate"] is None:
            if args.gated:
                faults.append(f"SRAM pin {pin} has no clock gate in front (the trace ends at {item['stop']})")
            continue
        own = own_gate(pin)
        if re.sub(r"[./]", "/", item["gate"]) != re.sub(r"[./]", "/", own):
            faults.append(f"SRAM pin {pin} is clocked through {item['gate']} ({item['cell']}), not its own gate {own}")
    return faults


def figures(values):
    times = [time for time, _ in values]
    return {"count": len(times), "min": min(times), "max": max(times), "mean": statistics.fmean(times),
            "skew": max(times) - min(times), "first": min(values)[1], "last": max(values)[1]}


def judge(corner, groups, gates, args):
    """Faults of one corner against the plan's targets."""
    faults = []
    for name, values in groups.items():
        if not values:
            faults.append(f"{corner}: no {name} found")
    if faults:
        return faults, {}
    if len(groups["SRAM clock pins"]) != SRAM_PINS:
        faults.append(f"{corner}: {len(groups['SRAM clock pins'])} SRAM clock pins, expected {SRAM_PINS}")
    for name, count in SRAM_GROUPS.items():
        if len(groups[name]) != count:
            faults.append(f"{corner}: {len(groups[name])} {name}, expected {count}")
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
        late = sorted(item for item in groups["SRAM clock pins"] if item[0] > args.sram_aim)
        if late:
            faults.append(f"{corner}: {len(late)} SRAM pins later than the aim of {args.sram_aim:g} ps, "
                          f"latest {late[-1][1]} at {late[-1][0]:.1f} ps")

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
        lead = level_means[level_of(pin)] - arrival
        if worst_lead is None or lead > worst_lead[0]:
            worst_lead = (lead, pin)
    summary["SRAM lead"] = worst_lead
    if worst_lead[0] > args.sram_lead:
        faults.append(f"{corner}: SRAM pin {worst_lead[1]} is {worst_lead[0]:.1f} ps ahead of its flip-flops' mean, "
                      f"over {args.sram_lead:g}")

    # Gate of each SRAM pin, its delay and its CLK pin's advance on the level's flip-flops
    arrivals = {pin: arrival for arrival, pin in groups["SRAM clock pins"]}
    rows = []
    order = list(SRAM_GROUPS)
    for pin in sorted(arrivals, key=lambda pin: (order.index(sram_group(pin)), pin)):
        item = gates[pin]
        row = {"pin": pin, "gate": item["gate"], "stop": item["stop"], "buffers": item["buffers"],
               "clock": item["clock"], "arrival": arrivals[pin], "delay": None, "advance": None}
        if item["gate"] is not None:
            row["delay"] = arrivals[pin] - item["clock"]
            row["advance"] = level_means[level_of(pin)] - item["clock"]
        rows.append(row)
    summary["SRAM gates"] = rows

    # Monitor at the slow and fast corners
    monitor = summary["monitor internal clock"]["mean"]
    summary["monitor offset"] = monitor - flop_mean
    if corner in (args.slow, args.fast) and abs(monitor - flop_mean) > args.monitor:
        faults.append(f"{corner}: monitor internal clock {monitor:.1f} ps is {monitor - flop_mean:+.1f} ps "
                      f"from the flip-flops' mean {flop_mean:.1f}, over {args.monitor:g}")
    return faults, summary


def rounded(value, digits=1):
    """A figure as the report prints it, without a negative zero."""
    return f"{round(value, digits) + 0.0:.{digits}f}"


def sram_gate_line(rows):
    """One line on the gates of one corner."""
    gated = [row for row in rows if row["gate"] is not None]
    if not gated:
        return f"SRAM gates: 0 of {len(rows)} SRAM clock pins gated"
    advances = [row["advance"] for row in gated]
    slowest = max(gated, key=lambda row: row["delay"])
    return (f"SRAM gates: {len(gated)} of {len(rows)} SRAM clock pins gated, advance {rounded(min(advances))} to "
            f"{rounded(max(advances))} ps, largest gate delay {rounded(slowest['delay'])} ps ({slowest['gate']})")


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
    parser.add_argument("--sram-aim", type=float, default=590.0, help="latest SRAM clock pin at the slow corner, ps")
    parser.add_argument("--gated", action=argparse.BooleanOptionalAction, default=True,
                        help="every SRAM clock pin must have its own clock gate in front")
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
    traces = {}
    for corner in corners:
        where = folders[("func", corner)] / "arrivals.tsv"
        rows = read_table(where, COLUMNS)
        gates_file = folders[("func", corner)] / "gates.tsv"
        gates = gates_of(rows, read_table(gates_file, GATE_COLUMNS), gates_file)
        traces[corner] = {pin: item["gate"] for pin, item in gates.items()}
        found, summary = judge(corner, groups_of(rows, where), gates, args)
        faults += found
        summaries[corner] = summary
        if summary:
            every = summary["every sink"]
            say(TAG, f"{corner}: {every['count']} sinks at {every['min']:.1f} to {every['max']:.1f} ps, "
                     f"skew {every['skew']:.1f} ps, monitor {summary['monitor offset']:+.1f} ps from the flip-flops")
            say(TAG, f"{corner}: {sram_gate_line(summary['SRAM gates'])}")

    # Gates of the SRAM clock pins, once for every corner
    for corner in corners[1:]:
        if traces[corner] != traces[corners[0]]:
            faults.append(f"{corner}: the SRAM pins' gates differ from those traced at {corners[0]}")
    gates_found = gate_faults(gates, args)
    faults += gates_found
    say(TAG, f"{sum(gate is not None for gate in traces[corners[-1]].values())} of {len(traces[corners[-1]])} "
             f"SRAM clock pins gated, {len(gates_found)} gate faults")

    # Report
    lines = ["Clock insertion delay of mau_top, flat, func mode", "",
             f"stage: {args.stage}", f"top: {args.top}", "",
             "Insertion delay of the rising edge from the clk pin, midway between early and late, in ps.",
             f"The monitor's internal clock is its pin's arrival plus {MONITOR_LATENCY:g} ps.", ""]
    order = ["top flip-flops", *[f"{stage} flip-flops" for stage in STAGES], "port registers",
             "SRAM clock pins", *SRAM_GROUPS, "monitor internal clock", "every flip-flop", "every sink"]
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
        lines.append(f"  {'SRAM clock pin':<36} {'clock gate':<44} {'buffers':>7} {'gate CLK':>8} {'SRAM pin':>8} "
                     f"{'delay':>7} {'advance':>8}")
        for row in summary["SRAM gates"]:
            if row["gate"] is None:
                lines.append(f"  {row['pin']:<36} {'none, from ' + row['stop']:<44} {row['buffers']:>7} {'-':>8} "
                             f"{row['arrival']:>8.1f} {'-':>7} {'-':>8}")
            else:
                lines.append(f"  {row['pin']:<36} {row['gate']:<44} {row['buffers']:>7} {row['clock']:>8.1f} "
                             f"{row['arrival']:>8.1f} {row['delay']:>7.1f} {rounded(row['advance']):>8}")
        lines.append(f"  {sram_gate_line(summary['SRAM gates'])}")
        lines.append("")
    targets = [f"every flip-flop {args.flop_window[0]:g} to {args.flop_window[1]:g} ps at {args.slow}",
               f"port registers {args.port_window[0]:g} to {args.port_window[1]:g} ps at {args.slow}",
               f"every sink at most {args.insertion:g} ps, skew at most {args.skew:g} ps, at every corner",
               f"SRAM clock pins at most {args.sram_lead:g} ps ahead of their level's flip-flops' mean, at every corner",
               f"SRAM clock pins at most {args.sram_aim:g} ps at {args.slow}",
               "every SRAM clock pin behind its own clock gate" if args.gated else
               "SRAM clock pins without a gate allowed (--no-gated)",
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
    for label, key in (("SRAM gate delay", "delay"), ("SRAM gate advance", "advance")):
        cells = []
        for corner in corners:
            values = [row[key] for row in summaries[corner].get("SRAM gates", []) if row[key] is not None] \
                if summaries[corner] else []
            cells.append(f"{rounded(min(values), 0)} to {rounded(max(values), 0)}" if values else "not measured")
        rows.append([label] + cells)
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
