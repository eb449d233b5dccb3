#!/usr/bin/env python3
"""Stage clock arrival of release 1.2 against 1.0, split by the wires beside the clock nets

Release 1.2 keeps every clock net's wires and vias of 1.0, so what moves the
stage's clock arrival is what lies beside those wires and what they drive.
Both stage layouts are extracted alike in layout sessions and timed in sta at
SS, as clock_wires_back.py does for 1.1. A third case takes the 1.2
extraction and drops the coupling capacitors between a clock net and the
nets that 1.0 does not have (the ECO's new nets), which gives their share.
The rest comes from the nets whose wiring differs from 1.0 (rerouted) and
from pin loads. Dropping coupling to rerouted nets gives no fair split, since
the extraction couples a wire to its nearest neighbours only, and a
rerouted net that leaves a clock wire lets the net behind it couple in its
place; their coupling to the clock nets is listed in both layouts instead.
"""

import argparse
import concurrent.futures
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import clock_wires_back as back  # noqa: E402

TAG = "clock coupling"
CASES = ("1.0", "1.2", "1.2 less new nets")


def say(text):
    print(f"{TAG}: {text}", flush=True)


def net_kinds(reference, layout):
    """Clock nets of the layout, its nets missing in the reference, and its nets routed differently."""
    old = {name.replace("\\", ""): entry for name, entry in back.net_entries(reference)[1].items()}
    new = {name.replace("\\", ""): entry for name, entry in back.net_entries(layout)[1].items()}
    clocks = {name for name, (_, _, text) in new.items() if "+ USE CLOCK" in text}
    added = set(new) - set(old)
    rerouted = {name for name in set(new) & set(old) if new[name][2] != old[name][2]}
    return clocks, added, rerouted


def drop_coupling(spef, out, clocks, others):
    """Write the SPEF without coupling capacitors between a clock net and a net of others."""
    text = pathlib.Path(spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    if not names:
        raise SystemExit(f"{TAG}: FAIL {spef} has no name map")

    def net_of(node):
        key = node.split(":")[0]
        return names.get(key, key).replace("\\", "")

    lines = text.split("\n")
    kept = []
    section = None
    dropped = 0
    dropped_ff = 0.0
    for line in lines:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                first, second = net_of(fields[1]), net_of(fields[2])
                if (first in clocks and second in others) or (second in clocks and first in others):
                    dropped += 1
                    dropped_ff += float(fields[3])
                    continue
        kept.append(line)
    pathlib.Path(out).write_text("\n".join(kept))
    return dropped, dropped_ff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/mau_stage/final.def", help="DEF of release 1.0")
    parser.add_argument("--layout", default="build/rel12/mau_stage/final.def", help="DEF of release 1.2")
    parser.add_argument("--layout-tool", required=True, help="command that starts a layout session on a script")
    parser.add_argument("--lefs", required=True, help="LEF files, space-separated")
    parser.add_argument("--libs", required=True, help="Liberty files of the slow corner, space-separated")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--sdc", default="constraints/mau_stage.sdc")
    parser.add_argument("--scratch", default="build/analysis/clock_coupling")
    parser.add_argument("--top", type=int, default=12, help="clock nets listed, by capacitance added")
    args = parser.parse_args()
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    clocks, added, rerouted = net_kinds(args.reference, args.layout)
    differ = back.differing_nets(args.reference, args.layout)
    say(f"{len(clocks)} clock nets, {len(differ)} of them differ from 1.0; {len(added)} new nets, "
        f"{len(rerouted)} rerouted nets")
    if differ:
        say(f"note: clock nets that differ: {' '.join(differ)}")

    libs = back.mended_libraries(args.libs.split(), scratch / "liberty")
    script = pathlib.Path(back.__file__).with_suffix(".tcl")
    timer = "sta -no_splash -threads 1 -exit"
    folders = {case: scratch / f"case{index}" for index, case in enumerate(CASES)}
    for folder in folders.values():
        folder.mkdir(exist_ok=True)
        (folder / "arrivals.tsv").unlink(missing_ok=True)

    def settings(case, layout, netlist, spef):
        return {"BACK_LEFS": args.lefs, "BACK_LIBS": " ".join(map(str, libs)), "BACK_DEF": str(layout),
                "BACK_SDC": args.sdc, "BACK_RULES": args.rules, "BACK_SPEF": str(spef),
                "BACK_NETLIST": str(netlist), "BACK_ARRIVALS": str(folders[case] / "arrivals.tsv"),
                "BACK_NETS": "", "SIGNOFF_MODE": "func"}

    # Extract both layouts
    layouts = {"1.0": args.reference, "1.2": args.layout}
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for case, layout in layouts.items():
            folder = folders[case]
            jobs[pool.submit(back.session, args.layout_tool, script,
                             dict(settings(case, layout, folder / "netlist.v", folder / "SS.spef"),
                                  BACK_STEP="extract"), folder / "extract.log")] = case
        for future in concurrent.futures.as_completed(jobs):
            times[jobs[future]] = future.result()
            say(f"{jobs[future]}: extracted in {times[jobs[future]]:.0f} s")

    # The two cases without some coupling
    drops = {}
    drops[CASES[2]] = drop_coupling(folders["1.2"] / "SS.spef", folders[CASES[2]] / "SS.spef", clocks, added)
    say(f"{CASES[2]}: {drops[CASES[2]][0]} coupling capacitors dropped, {drops[CASES[2]][1] * 1000:.2f} fF")
    rerouted_ff = {case: coupling_to(folders[case] / "SS.spef", clocks, rerouted) for case in ("1.0", "1.2")}
    added_ff = coupling_to(folders["1.2"] / "SS.spef", clocks, added)

    # Time the four cases
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CASES)) as pool:
        jobs = {}
        for case in CASES:
            netlist = folders["1.0" if case.startswith("1.0") else "1.2"] / "netlist.v"
            jobs[pool.submit(back.session, timer, script,
                             dict(settings(case, "", netlist, folders[case] / "SS.spef"), BACK_STEP="time"),
                             folders[case] / "timing.log")] = case
        for future in concurrent.futures.as_completed(jobs):
            times[jobs[future] + " timing"] = future.result()

    arrivals = {case: back.read_arrivals(folders[case] / "arrivals.tsv") for case in CASES}
    flops = {}
    for case, rows in arrivals.items():
        origin = next(row["at"] for row in rows if row["kind"] == "source")
        flops[case] = {row["pin"]: row["at"] - origin for row in rows if row["kind"] == "flop"}
    if len({len(value) for value in flops.values()}) != 1:
        raise SystemExit(f"{TAG}: FAIL the cases time different numbers of flip-flops")

    # Capacitance of each clock net in the two extractions
    caps = {case: spef_net_caps(folders[case] / "SS.spef", clocks) for case in ("1.0", "1.2")}

    lines = ["Stage clock at SS, func mode, extracted alike from each DEF (RCX rules of the kit, no via resistance)",
             "Arrival midway between early and late from the clk pin, in ps", ""]
    lines.append(f"{'stage flip-flops':<22}" + "".join(f"{case:>32}" for case in CASES))
    lines.append(f"{'  count':<22}" + "".join(f"{len(flops[case]):>32}" for case in CASES))
    means = {case: statistics.fmean(flops[case].values()) for case in CASES}
    lines.append(f"{'  mean arrival':<22}" + "".join(f"{means[case]:>32.2f}" for case in CASES))
    lines.append(f"{'  latest arrival':<22}" + "".join(f"{max(flops[case].values()):>32.2f}" for case in CASES))
    lines.append(f"{'  earliest arrival':<22}" + "".join(f"{min(flops[case].values()):>32.2f}" for case in CASES))
    old, new, less_new = (means[case] for case in CASES)
    lines += ["",
              f"clock nets that differ from 1.0: {len(differ)} of {len(clocks)}",
              f"{len(added)} new nets and {len(rerouted)} rerouted nets in 1.2",
              f"coupling of the clock nets to the new nets: {added_ff * 1000:.2f} fF "
              f"({drops[CASES[2]][0]} capacitor entries, dropped in the third case)",
              f"coupling of the clock nets to the rerouted nets: {rerouted_ff['1.0'] * 1000:.2f} fF in 1.0, "
              f"{rerouted_ff['1.2'] * 1000:.2f} fF in 1.2",
              f"mean flop arrival 1.2 - 1.0: {new - old:+.2f} ps",
              f"  due to the ECO's new nets beside the clock wires (1.2 - 1.2 less new nets): {new - less_new:+.2f} ps",
              f"  the rest: rerouted nets, the nets behind them, pin loads (1.2 less new nets - 1.0): "
              f"{less_new - old:+.2f} ps",
              ""]
    rows = sorted(((caps["1.2"].get(name, 0.0) - caps["1.0"].get(name, 0.0), name) for name in clocks),
                  reverse=True)
    lines.append(f"clock nets with the most capacitance added (total of the net's SPEF entry, fF), first {args.top}")
    lines.append(f"{'net':<28}{'1.0':>10}{'1.2':>10}{'added':>10}")
    for delta, name in rows[:args.top]:
        lines.append(f"{name:<28}{caps['1.0'].get(name, 0.0) * 1000:>10.2f}{caps['1.2'].get(name, 0.0) * 1000:>10.2f}"
                     f"{delta * 1000:>+10.2f}")
    total = sum(delta for delta, _ in rows)
    lines += [f"{'all clock nets':<28}{'':>20}{total * 1000:>+10.2f}", "",
              "Sessions: " + ", ".join(f"{case} {seconds:.0f} s" for case, seconds in times.items())]
    (scratch / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report {scratch / 'report.txt'}")
    return 0


def coupling_to(path, clocks, others):
    """Coupling capacitance between the clock nets and the other nets, in pF, each capacitor once."""
    text = pathlib.Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    seen = set()
    total = 0.0
    section = False
    for line in text.split("\n"):
        if line.startswith("*CAP"):
            section = True
        elif line.startswith("*"):
            section = False
        elif section:
            fields = line.split()
            if len(fields) == 4:
                first, second = (names.get(node.split(":")[0], node.split(":")[0]).replace("\\", "")
                                 for node in fields[1:3])
                if (first in clocks and second in others) or (second in clocks and first in others):
                    key = tuple(sorted(fields[1:3]))
                    if key not in seen:
                        seen.add(key)
                        total += float(fields[3])
    return total


def spef_net_caps(path, nets):
    """Total capacitance of each named net's SPEF entry, in the SPEF's unit (pF)."""
    text = pathlib.Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    caps = {}
    for key, value in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M):
        name = names.get(key, key).replace("\\", "")
        if name in nets:
            caps[name] = float(value)
    if not caps:
        raise SystemExit(f"{TAG}: FAIL no clock net found in {path}")
    return caps


if __name__ == "__main__":
    sys.exit(main())
