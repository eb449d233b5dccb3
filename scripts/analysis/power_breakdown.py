#!/usr/bin/env python3
"""Power of a release by group, unit and cell"""

import argparse
import collections
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
import time

TAG = "power breakdown"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RELEASES = {"1.1": ("eco", "build/eco", "13_eco"), "1.2": ("rel12", "build/rel12", "14_power")}


def levels_of(release):
    suffix, folder, step = RELEASES[release]
    levels = {}
    for level, top in (("stage", "mau_stage"), ("top", "mau_top")):
        run = f"build/signoff/{top}-{suffix}"
        reported = json.loads(pathlib.Path(run, "report.json").read_text())["figures"]["power_mw"]
        levels[level] = {"run": run, "def": f"{folder}/{top}/final.def", "netlist": f"{folder}/{top}/{step}.v",
                         "top": top, "reported": round(reported, 3)}
    return levels
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "tv_monitor", "mau_stage")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUPPLY = 0.7
STAGES = 4

# The power session, run in sta with the sign-off run's activity and TT parasitics
SESSION = r"""
namespace eval ::so {}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# Map instance names to objects
set cells {}
foreach cell [get_cells *] {
  dict set cells [string map {\\ {}} [get_full_name $cell]] $cell
}

proc total {label} {
  source $::env(POWER_ACTIVITY)
  with_output_to_variable text { report_power -digits 8 }
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
      puts "power: $label\t$internal\t$switching\t$leakage\t$sum"
    }
  }
}

# Swap the masters of each case, then put them back
total baseline
foreach case $::env(POWER_CASES) {
  set swaps {}
  set list [open $::env(POWER_FOLDER)/$case.swaps]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] name master
    set cell [dict get $cells $name]
    lappend swaps $cell [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  total $case
  foreach {cell master} $swaps {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
puts "session: done"
"""


def say(text):
    print(f"{TAG}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def output_pins(lefs):
    """Output pin names of each LEF macro."""
    found = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                found[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return found


def clock_drivers(path, masters, outputs):
    """Instances that drive a net marked USE CLOCK in the DEF."""
    drivers = set()
    inside = False
    entry = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if re.match(r"^\s*- ", line):
                entry = [line]
            elif entry:
                entry.append(line)
            if entry and line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if "+ USE CLOCK" not in text:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]):
                    instance = plain(instance)
                    if instance != "PIN" and pin in outputs.get(masters.get(instance, ""), ()):
                        drivers.add(instance)
    return drivers


def read_power(run):
    rows = []
    with open(pathlib.Path(run) / "power" / "instances.tsv") as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append({"name": name, "cell": cell, "internal": float(internal), "switching": float(switching),
                         "leakage": float(leakage), "total": float(total)})
    return rows


def group_of(row, clock):
    cell = row["cell"]
    if cell in MACROS:
        return "macros"
    if cell.startswith(PHYSICAL):
        return "tap/filler"
    if row["name"] in clock:
        return "clock network"
    if cell.startswith(REGISTERS):
        return "registers"
    return "combinational"


def unit_of(row):
    name = row["name"]
    if "." in name:
        return name.split(".")[0]
    if row["cell"] in MACROS:
        return name
    match = re.match(r"([A-Za-z]+(?:_[A-Za-z]+)*)", name)
    if not match:
        return "(no prefix, synthesis)"
    return f"{match.group(1)}*"


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return FLAVOURS[match.group(1)] if match else None


def family_of(cell):
    """Master without its flavour and drive, as BUF or NAND2."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    return re.sub(r"x\d+(p\d+)?f?$|xp\d+$", "", base)


def drive_of(cell):
    match = re.search(r"x(\d+)(?:p\d+)?f?_ASAP7", cell)
    return int(match.group(1)) if match else 0


def buffer_sizes(flavour):
    """Buffer and inverter masters of the kit, smallest first, by family."""
    path = KIT / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz"
    names = re.findall(r"cell \((\S+)\)", gzip.open(path, "rt").read())
    sizes = collections.defaultdict(list)
    for name in names:
        match = re.match(r"(BUF|INV)x(\d+)(f?)_", name)
        if match:
            sizes[match.group(1)].append((int(match.group(2)), match.group(3), name))
    return {family: [name for *_, name in sorted(items)] for family, items in sizes.items()}


def input_caps():
    """Capacitance of pin A of each buffer at TT, in fF as the kit states it."""
    caps = {}
    for flavour in FLAVOURS.values():
        path = KIT / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz"
        text = gzip.open(path, "rt").read()
        for match in re.finditer(r"cell \((BUF\S+)\)(.*?)\n  cell \(", text, re.S):
            pin = re.search(r"pin \(A\)\s*\{.*?\bcapacitance : ([\d.]+);", match.group(2), re.S)
            caps[match.group(1)] = float(pin.group(1))
    return caps


def activities(run):
    """Toggle density of each pin in the sign-off run's activity file, per second."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(pathlib.Path(run) / "activity" / "activity.tcl") as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                found[match.group(1).replace("\\", "")] = float(match.group(2))
    return found


def mw(value):
    return f"{value * 1e3:9.3f}"


def sums(rows):
    return [sum(row[key] for row in rows) for key in ("internal", "switching", "leakage", "total")]


def table(title, keyed, order=None, counts=True):
    lines = [title, f"  {'':<36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  mW"]
    names = order or sorted(keyed, key=lambda key: -sums(keyed[key])[3])
    for name in names:
        rows = keyed.get(name, [])
        internal, switching, leakage, total = sums(rows)
        lines.append(f"  {name:<36} {len(rows):>7} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(total)}")
    every = [row for rows in keyed.values() for row in rows]
    internal, switching, leakage, total = sums(every)
    lines.append(f"  {'sum':<36} {len(every):>7} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(total)}")
    return lines


def swap_lists(rows, groups, folder):
    """Instances and new masters of each recovery case."""
    sizes = {flavour: buffer_sizes(flavour) for flavour in FLAVOURS.values()}
    cases = {"rvt_all": [], "rvt_logic": [], "downsize": []}
    for row in rows:
        group = groups[row["name"]]
        if group not in ("combinational", "registers"):
            continue
        cell = row["cell"]
        flavour = flavour_of(cell)
        if flavour in ("LVT", "SLVT"):
            swapped = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            cases["rvt_all"].append((row["name"], swapped))
            if group == "combinational":
                cases["rvt_logic"].append((row["name"], swapped))
        family = family_of(cell)
        if group == "combinational" and family in ("BUF", "INV") and drive_of(cell) > 2:
            ladder = sizes[flavour][family]
            if cell in ladder and ladder.index(cell) > 0:
                cases["downsize"].append((row["name"], ladder[ladder.index(cell) - 1]))
    for case, swaps in cases.items():
        (folder / f"{case}.swaps").write_text("".join(f"{name}\t{master}\n" for name, master in swaps))
    return {case: len(swaps) for case, swaps in cases.items()}


def run_session(script, environment, log):
    with open(log, "w") as stream:
        subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment, stdout=stream,
                       stderr=subprocess.STDOUT)


def rerun(level, item, folder, cases, reuse):
    """Power of the level with each case's masters swapped in, from sta."""
    run = pathlib.Path(item["run"])
    libs = [KIT / "lib" / "NLDM" / f"asap7sc7p5t_{name.format(vt=flavour)}" for flavour in FLAVOURS.values()
            for name in ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                         "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                         "SEQ_{vt}_TT_nldm_220123.lib")]
    libs += sorted((run / "power").glob("macro*.lib"))
    script = folder / "session.tcl"
    script.write_text(SESSION)
    environment = dict(os.environ, POWER_LIBS=" ".join(map(str, libs)), POWER_NETLIST=item["netlist"],
                       POWER_TOP=item["top"], POWER_SPEF=str(run / "parasitics" / "TT.spef"),
                       POWER_PORTS=str(run / "power" / "ports.sdc"),
                       POWER_ACTIVITY=str(run / "activity" / "activity.tcl"),
                       POWER_CASES=" ".join(cases), POWER_FOLDER=str(folder))
    log = folder / "session.log"
    began = time.time()
    if reuse and log.is_file() and "session: done" in log.read_text():
        say(f"{level}: power session of a former run kept")
    else:
        run_session(script, environment, log)
    text = log.read_text()
    if "session: done" not in text:
        say(f"{level}: power session failed, see {log}")
        return None
    say(f"{level}: power session {time.time() - began:.0f} s")
    found = {}
    for match in re.finditer(r"^power: (\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)$", text, re.M):
        found[match.group(1)] = [float(value) for value in match.groups()[1:]]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lefs", required=True, help="LEF files of both levels, space-separated")
    parser.add_argument("--scratch", default="build/analysis/power_breakdown")
    parser.add_argument("--stage-allowance", type=float, default=2.5, help="mW a fakeram_256x64")
    parser.add_argument("--regfile-allowance", type=float, default=1.2, help="mW a fakeregfile_64x64")
    parser.add_argument("--monitor-allowance", type=float, default=0.4, help="mW of tv_monitor")
    parser.add_argument("--release", default="1.1", choices=sorted(RELEASES), help="release whose runs are read")
    parser.add_argument("--reuse", action="store_true", help="keep the power sessions that a former run finished")
    parser.add_argument("--no-rerun", action="store_true", help="leave out the sta sessions of the swapped masters")
    args = parser.parse_args()
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    outputs = output_pins(args.lefs.split())
    caps = input_caps()
    lines = []
    stage_mw = None
    savings = {}

    for level, item in levels_of(args.release).items():
        folder = scratch / level
        folder.mkdir(exist_ok=True)
        rows = read_power(item["run"])
        masters = {row["name"]: row["cell"] for row in rows}
        clock = clock_drivers(item["def"], masters, outputs)
        groups = {row["name"]: group_of(row, clock) for row in rows}
        say(f"{level}: {len(rows)} instances, {len(clock)} drive clock nets")

        # Group
        by_group = collections.defaultdict(list)
        for row in rows:
            by_group[groups[row["name"]]].append(row)
        lines += table(f"{level}: power by group at TT on the workload (Liberty power of the instances)", by_group,
                       ["clock network", "registers", "combinational", "macros", "tap/filler"]) + [""]

        # Build up power_mw
        own = sums(rows)[3] * 1e3
        if level == "stage":
            banks = sum(1 for row in rows if row["cell"] == "fakeram_256x64")
            total = own + banks * args.stage_allowance
            lines += [f"{level}: power_mw = instances {own:.3f} + {banks} x fakeram_256x64 allowance "
                      f"{args.stage_allowance:g} = {total:.3f} mW (report.json {item['reported']})"]
            stage_mw = total
        else:
            regfiles = sum(1 for row in rows if row["cell"] == "fakeregfile_64x64")
            monitors = sum(1 for row in rows if row["cell"] == "tv_monitor")
            stages = sum(1 for row in rows if row["cell"] == "mau_stage")
            stage_rows = sums([row for row in rows if row["cell"] == "mau_stage"])[3] * 1e3
            total = own + regfiles * args.regfile_allowance + monitors * args.monitor_allowance + stages * stage_mw
            lines += [f"{level}: power_mw = instances {own:.3f} (the {stages} mau_stage instances count "
                      f"{stage_rows:.3f} in them) + {regfiles} x fakeregfile_64x64 {args.regfile_allowance:g} + "
                      f"{monitors} x tv_monitor {args.monitor_allowance:g} + {stages} x stage {stage_mw:.3f} "
                      f"= {total:.3f} mW (report.json {item['reported']})"]
        lines += [f"  check: {'agrees' if abs(total - item['reported']) < 0.001 else 'DIFFERS'} to 1 uW", ""]

        # Unit
        by_unit = collections.defaultdict(list)
        for row in rows:
            if groups[row["name"]] != "tap/filler":
                by_unit[unit_of(row)].append(row)
        lines += table(f"{level}: power by unit (first hierarchy name; cells without one by name prefix; "
                       f"tap/filler left out)", by_unit) + [""]

        # Family and flavour
        logic = [row for row in rows if groups[row["name"]] in ("combinational", "registers")]
        by_family = collections.defaultdict(list)
        by_flavour = collections.defaultdict(list)
        for row in logic:
            by_family[family_of(row["cell"])].append(row)
            by_flavour[f"{groups[row['name']]} {flavour_of(row['cell'])}"].append(row)
        lines += table(f"{level}: non-clock standard cells by flavour", by_flavour) + [""]
        lines += table(f"{level}: non-clock standard cells by master family (all flavours and drives)", by_family) + [""]

        # Recovery bounds
        counts = swap_lists(rows, groups, folder)
        activity = activities(item["run"])
        buffers = [row for row in rows if groups[row["name"]] == "combinational" and family_of(row["cell"]) == "BUF"]
        removed = {"own": 0.0, "input": 0.0}
        for row in buffers:
            removed["own"] += row["internal"] + row["leakage"]
            density = activity.get(f"{row['name']}.A", 0.0)
            removed["input"] += 0.5 * caps.get(row["cell"], 0.0) * 1e-15 * SUPPLY ** 2 * density
        repair = [row for row in buffers if re.match(r"(hold|rebuffer|load_slew|split|max_length|wire)", row["name"])]
        repair_own = sum(row["internal"] + row["leakage"] for row in repair)
        rerun_figures = None if args.no_rerun else rerun(level, item, folder, list(counts), args.reuse)
        lines.append(f"{level}: recovery bounds, mW at TT on the workload (each alone, not additive)")
        if rerun_figures and "baseline" in rerun_figures:
            base = rerun_figures["baseline"]
            lines.append(f"  sta rerun baseline: internal {base[0] * 1e3:.3f}, switching {base[1] * 1e3:.3f}, "
                         f"leakage {base[2] * 1e3:.3f}, total {base[3] * 1e3:.3f} (sign-off {own:.3f})")
            for case, title in (("rvt_all", "(a) every non-clock LVT/SLVT cell to RVT"),
                                ("rvt_logic", "(a') the same, combinational cells alone"),
                                ("downsize", "(b) non-clock BUF/INV above x2 one size down")):
                after = rerun_figures.get(case)
                if not after:
                    lines.append(f"  {title}: {counts[case]} cells, session gave no figure")
                    continue
                change = [(a - b) * 1e3 for a, b in zip(base, after)]
                lines.append(f"  {title}: {counts[case]} cells, saves internal {change[0]:.3f}, switching "
                             f"{change[1]:.3f}, leakage {change[2]:.3f}, total {change[3]:.3f}")
                savings[(level, case)] = change[3]
        else:
            lines.append(f"  the sta reruns were not done; cases: {counts}")
        removal = (removed["own"] + removed["input"]) * 1e3
        lines.append(f"  (c) every non-clock buffer removed: {len(buffers)} cells, their internal+leakage "
                     f"{removed['own'] * 1e3:.3f} + switching of their input pins {removed['input'] * 1e3:.3f} "
                     f"= {removal:.3f}")
        lines.append(f"      of which repair buffers (hold*, rebuffer*, load_slew*, split*, max_length*, wire*): "
                     f"{len(repair)} cells, internal+leakage {repair_own * 1e3:.3f}")
        savings[(level, "remove")] = removal
        lines.append("")

    # Block totals
    if savings:
        lines.append("Block (top power_mw) recovery bounds: 4 x stage + top, mW")
        for case in ("rvt_all", "rvt_logic", "downsize", "remove"):
            if ("stage", case) in savings and ("top", case) in savings:
                stage, top = savings[("stage", case)], savings[("top", case)]
                lines.append(f"  {case:<10} stage {stage:.3f} x {STAGES} + top {top:.3f} = {STAGES * stage + top:.3f}")
        lines.append("")

    report = scratch / "report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
