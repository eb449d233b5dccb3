#!/usr/bin/env python3
"""Block power by level, group, SRAM group, unit and cell"""

import argparse
import collections
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

TAG = "power breakdown"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
BANK = "fakeram_256x64"
QUEUE = "fakeregfile_64x64"
MONITOR = "tv_monitor"
STAGE = "mau_stage"
GATE_CELL = "ICGx8DC_ASAP7_75t_"
STAGES = 4

# SRAMs of each level, their clock pins and the gate beside each pin
LEVELS = {
    "stage": {"top": STAGE, "sram": BANK, "group": "bank SRAMs", "count": 8, "gates": {"clk": "u_clock_gate.u_icg"}},
    "top": {"top": "mau_top", "sram": QUEUE, "group": "queue SRAMs", "count": 5,
            "gates": {"wclk": "u_write_gate.u_icg", "rclk": "u_read_gate.u_icg"}},
}
GROUPS = ("bank SRAMs", "queue SRAMs", "SRAM gates", "monitor", "stage abstracts", "clock network", "registers",
          "logic", "tap/filler")
STAGE_NOTE = re.compile(r"each mau_stage counts with the ([\d.]+) mW of its own run")

# Power of every instance, then of the SRAMs with one class of clock pin stopped at a time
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
source $::env(POWER_ACTIVITY)
puts "session: loaded"

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc emit {tag cell} {
  puts [join [list $tag [plain $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
}

# Every leaf instance
foreach cell [sta::network_leaf_instances] {
  emit power $cell
}

# SRAM clock pins, their activity and drivers
set srams [get_cells -quiet * -filter "ref_name == $::env(POWER_SRAM)"]
set pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    set port [get_property $pin lib_pin_name]
    if {$port ni $::env(POWER_CLOCK_PINS)} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    lassign [get_property $pin activity] density duty origin
    set activity [list $density $duty]
    if {[info exists ::so::activity($name)]} {
      set activity $::so::activity($name)
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set driver -
    set master -
    if {[llength $drivers] == 1} {
      set driver [plain [[lindex $drivers 0] instance]]
      set master [get_property [[lindex $drivers 0] instance] ref_name]
    }
    puts [join [list pin [plain $sram] $port {*}$activity $origin [llength $drivers] $driver $master [llength $loads]] \t]
    dict lappend pins $port $pin $activity
  }
}

# Stop one class of clock pin, read the SRAMs, then restore it
foreach port $::env(POWER_CLOCK_PINS) {
  if {![dict exists $pins $port]} {
    continue
  }
  foreach {pin activity} [dict get $pins $port] {
    sta::set_power_pin_activity $pin 0 0
  }
  foreach sram $srams {
    emit "stopped_$port" $sram
  }
  foreach {pin activity} [dict get $pins $port] {
    sta::set_power_pin_activity $pin {*}$activity
  }
}
puts "session: done"
"""


class BreakdownError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    path = pathlib.Path(path)
    if not path.exists():
        raise BreakdownError(f"{what} {path} is missing")
    return path


def sign_off(run, level):
    """Report, power figure and notes of one finished sign-off run."""
    need(run, f"{level}: sign-off run")
    report = json.loads(need(pathlib.Path(run) / "report.json", f"{level}: sign-off report").read_text())
    if not report.get("verdict"):
        raise BreakdownError(f"{level}: {run}/report.json has no verdict, so the run has not finished")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise BreakdownError(f"{level}: {run}/report.json has no power_mw (not run: "
                             f"{', '.join(report.get('not_run', [])) or 'none'})")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return {"report": report, "power_mw": power, "notes": notes, "verdict": report["verdict"],
            "period_ns": report["figures"].get("period_ns")}


def instances_table(run, level):
    """Per-instance power of the sign-off run, in W."""
    rows = {}
    path = need(pathlib.Path(run) / "power" / "instances.tsv", f"{level}: instance power of sign-off")
    with open(path) as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = {"cell": cell, "total": float(total)}
    return rows


def output_pins(lefs):
    """Output pin names of each LEF macro."""
    found = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(need(path, "LEF")):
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


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def clock_pin_energy(libs, sram, port):
    """Mean energy of one edge at the SRAM's clock pin, pJ, from its Liberty."""
    for lib in libs:
        text = pathlib.Path(lib).read_text()
        cell = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)" % re.escape(sram), text, re.S)
        if not cell:
            continue
        pin = re.search(r"pin\s*\(\s*%s\s*\)(.*?)(?=\n\s*(?:pin|bus)\s*\()" % re.escape(port), cell.group(1), re.S)
        if not pin:
            return None
        values = []
        for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{(.*?)\}", pin.group(1), re.S):
            for quoted in re.findall(r"values\s*\((.*?)\)", table, re.S):
                values += [float(value) for value in re.findall(r"[-\d.eE+]+", quoted)]
        return sum(values) / len(values) if values else None
    return None


def unit_of(row):
    name = row["name"]
    if "." in name:
        return name.split(".")[0]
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


def mw(value):
    return f"{value * 1e3:9.3f}"


def sums(rows):
    return [sum(row[key] for row in rows) for key in ("internal", "switching", "leakage", "total")]


def table(title, keyed, order=None):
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


def libraries(run):
    libs = [KIT / "lib" / "NLDM" / f"asap7sc7p5t_{name.format(vt=flavour)}" for flavour in FLAVOURS.values()
            for name in ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                         "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                         "SEQ_{vt}_TT_nldm_220123.lib")]
    libs += sorted((pathlib.Path(run) / "power").glob("macro*.lib"))
    for lib in libs:
        need(lib, "Liberty")
    return libs


def start_session(level, item, folder, sta):
    """Start the sta power session of one level."""
    run = pathlib.Path(item["run"])
    script = folder / "session.tcl"
    script.write_text(SESSION)
    environment = dict(os.environ, POWER_LIBS=" ".join(map(str, item["libs"])), POWER_NETLIST=str(item["netlist"]),
                       POWER_TOP=item["top"], POWER_SPEF=str(run / "parasitics" / "TT.spef"),
                       POWER_PORTS=str(run / "power" / "ports.sdc"),
                       POWER_ACTIVITY=str(run / "activity" / "activity.tcl"),
                       POWER_SRAM=item["sram"], POWER_CLOCK_PINS=" ".join(item["gates"]))
    log = folder / "session.log"
    stream = open(log, "w")
    process = subprocess.Popen([sta, "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    say(f"{level}: power session started ({item['netlist']}, log {log})")
    return process, stream, log


def read_session(level, log):
    text = log.read_text()
    if "session: done" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise BreakdownError(f"{level}: the power session did not finish, see {log}:\n{tail}")
    power, stopped, pins = {}, collections.defaultdict(dict), []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "power" or fields[0].startswith("stopped_"):
            row = {"name": fields[1], "cell": fields[2], "internal": float(fields[3]),
                   "switching": float(fields[4]), "leakage": float(fields[5]), "total": float(fields[6])}
            if fields[0] == "power":
                power[row["name"]] = row
            else:
                stopped[fields[0][len("stopped_"):]][row["name"]] = row
        elif fields[0] == "pin":
            pins.append({"sram": fields[1], "port": fields[2], "density": float(fields[3]), "duty": float(fields[4]),
                         "origin": fields[5], "drivers": int(fields[6]), "driver": fields[7], "master": fields[8],
                         "loads": int(fields[9])})
    return power, stopped, pins


def prepare(args):
    """Runs, layouts, netlists and libraries of both levels, each checked to exist."""
    items = {}
    for level, spec in LEVELS.items():
        run = getattr(args, f"{level}_run")
        item = dict(spec, run=run, **sign_off(run, level))
        for part in ("activity/activity.tcl", "parasitics/TT.spef", "power/ports.sdc"):
            need(pathlib.Path(run) / part, f"{level}: sign-off")
        item["def"] = need(getattr(args, f"{level}_def"), f"{level}: layout")
        item["netlist"] = need(getattr(args, f"{level}_netlist") or pathlib.Path(run) / "layout" / "final.v",
                               f"{level}: netlist")
        item["libs"] = libraries(run)
        item["signoff_rows"] = instances_table(run, level)
        say(f"{level}: {run}, verdict {item['verdict']}, power_mw {item['power_mw']:.3f}")
        items[level] = item
    return items


def level_figures(level, item, power, stopped, pins, outputs, args, faults):
    """Groups, SRAM clock pin shares and allowances of one level, in W."""
    masters = {name: row["cell"] for name, row in power.items()}
    clock = clock_drivers(item["def"], masters, outputs)
    say(f"{level}: {len(power)} instances in the session, {len(clock)} drive clock nets")

    # Gates of the SRAM clock pins
    gates = set()
    count = sum(1 for row in power.values() if row["cell"] == item["sram"])
    if count != item["count"]:
        faults.append(f"{level}: {count} {item['sram']} instances, expected {item['count']}")
    seen = collections.Counter()
    for pin in pins:
        expected = f"{pin['sram'].rsplit('.', 1)[0]}.{item['gates'][pin['port']]}"
        where = f"{level}: {pin['sram']}/{pin['port']}"
        if pin["origin"] != "user":
            faults.append(f"{where} has no activity from the run's activity file ({pin['origin']})")
        if pin["drivers"] != 1 or pin["driver"] != expected:
            faults.append(f"{where} is driven by {pin['driver']} ({pin['drivers']} drivers), expected {expected}")
        elif not pin["master"].startswith(GATE_CELL):
            faults.append(f"{where}: its gate {pin['driver']} is a {pin['master']}, expected {GATE_CELL}*")
        elif pin["loads"] != 1:
            faults.append(f"{where}: its gate {pin['driver']} drives {pin['loads']} pins, expected this pin alone")
        else:
            gates.add(pin["driver"])
        seen[pin["port"]] += 1
    for port in item["gates"]:
        if seen[port] != count:
            faults.append(f"{level}: {seen[port]} {port} pins found on {count} {item['sram']} instances")

    # Groups
    def group_of(row):
        cell = row["cell"]
        if cell == BANK:
            return "bank SRAMs"
        if cell == QUEUE:
            return "queue SRAMs"
        if cell == MONITOR:
            return "monitor"
        if cell == STAGE:
            return "stage abstracts"
        if row["name"] in gates:
            return "SRAM gates"
        if cell.startswith(PHYSICAL):
            return "tap/filler"
        if row["name"] in clock:
            return "clock network"
        if cell.startswith(REGISTERS):
            return "registers"
        return "logic"

    by_group = collections.defaultdict(list)
    for row in power.values():
        by_group[group_of(row)].append(row)

    # Clock pin shares of the SRAMs
    for pin in pins:
        row = stopped.get(pin["port"], {}).get(pin["sram"])
        pin["share"] = power[pin["sram"]]["total"] - row["total"] if row else 0.0
    shares = {port: sum(pin["share"] for pin in pins if pin["port"] == port) for port in item["gates"]}
    for port in item["gates"]:
        if port not in stopped:
            faults.append(f"{level}: the session did not stop the {port} pins")
    srams = sum(row["total"] for row in by_group[item["group"]])

    # Cross-check the shares with the Liberty energy of a clock edge
    checks = []
    for port in item["gates"]:
        energy = clock_pin_energy([lib for lib in item["libs"] if lib.name.startswith("macro")], item["sram"], port)
        density = sum(pin["density"] for pin in pins if pin["port"] == port)
        if energy is None:
            checks.append(f"{port}: no internal power of the pin in the Liberty of {item['sram']}")
            continue
        expected = energy * 1e-12 * density
        checks.append(f"{port}: {energy:.3f} pJ an edge x {density:.4g} edges/s = {expected * 1e3:.3f} mW, "
                      f"session {shares[port] * 1e3:.3f} mW")
        if abs(expected - shares[port]) > 0.01 * max(expected, 1e-9):
            faults.append(f"{level}: the {port} pins' share from the session, {shares[port] * 1e3:.3f} mW, is not "
                          f"the Liberty energy times their activity, {expected * 1e3:.3f} mW")

    # Allowances as sign-off adds them
    each = {BANK: args.bank_allowance, QUEUE: args.queue_allowance, MONITOR: args.monitor_allowance}
    allowances = {cell: sum(1 for row in power.values() if row["cell"] == cell) * value / 1e3
                  for cell, value in each.items()}
    stages = sum(1 for row in power.values() if row["cell"] == STAGE)
    return {"groups": by_group, "shares": shares, "srams": srams, "allowances": allowances, "stages": stages,
            "gates": gates, "pins": pins, "checks": checks, "power": power}


def compare_signoff(level, item, figures, faults):
    """The session's instances against sign-off's own table."""
    session = figures["power"]
    missing = [name for name, row in item["signoff_rows"].items() if name not in session and row["total"] != 0.0]
    if missing:
        faults.append(f"{level}: {len(missing)} instances with power in sign-off are not in the netlist, "
                      f"such as {missing[0]}")
    largest = max((abs(row["total"] - item["signoff_rows"][name]["total"]) for name, row in session.items()
                   if name in item["signoff_rows"]), default=0.0)
    extra = [name for name in session if name not in item["signoff_rows"]]
    if extra:
        faults.append(f"{level}: {len(extra)} netlist instances are not in sign-off's table, such as {extra[0]}")
    signoff_total = sum(row["total"] for row in item["signoff_rows"].values())
    session_total = sum(row["total"] for row in session.values())
    return signoff_total, session_total, largest


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-run", default="build/signoff/mau_stage", help="the stage's sign-off run")
    parser.add_argument("--top-run", default="build/signoff/mau_top", help="the top's sign-off run")
    parser.add_argument("--stage-def", default="build/mau_stage/final.def")
    parser.add_argument("--top-def", default="build/mau_top/final.def")
    parser.add_argument("--stage-netlist", help="routed netlist of the stage (default: the run's layout/final.v)")
    parser.add_argument("--top-netlist", help="routed netlist of the top (default: the run's layout/final.v)")
    parser.add_argument("--lefs", default=" ".join(str(KIT / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
                                                   for tag in FLAVOURS), help="cell LEFs, space-separated")
    parser.add_argument("--bank-allowance", type=float, default=2.5, help=f"mW a {BANK}")
    parser.add_argument("--queue-allowance", type=float, default=1.2, help=f"mW a {QUEUE}")
    parser.add_argument("--monitor-allowance", type=float, default=0.4, help=f"mW of {MONITOR}")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent of sign-off's power_mw")
    parser.add_argument("--scratch", default="build/analysis/power_breakdown")
    parser.add_argument("--report", default="build/reports/power_breakdown.txt")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def main(args):
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    faults = []

    say("reading the sign-off runs")
    items = prepare(args)
    outputs = output_pins(args.lefs.split())

    # Layouts must be the ones signed off
    for level, item in items.items():
        recorded = item["report"].get("inputs", {}).get(os.path.relpath(item["def"]))
        if recorded is None:
            faults.append(f"{level}: {item['def']} is not among the inputs of {item['run']}/report.json")
        elif digest(item["def"]) != recorded:
            faults.append(f"{level}: {item['def']} has changed since {item['run']} signed it off")

    # Power sessions, both levels at once
    began = time.time()
    started = {}
    for level, item in items.items():
        folder = scratch / level
        folder.mkdir(exist_ok=True)
        started[level] = start_session(level, item, folder, args.sta)
    figures = {}
    try:
        for level, (process, stream, log) in started.items():
            process.wait()
            stream.close()
            say(f"{level}: power session finished after {time.time() - began:.0f} s")
            power, stopped, pins = read_session(level, log)
            figures[level] = level_figures(level, items[level], power, stopped, pins, outputs, args, faults)
    finally:
        # Stop the other session if one has failed
        for process, stream, log in started.values():
            if process.poll() is None:
                process.terminate()
                process.wait()

    stage, top = figures["stage"], figures["top"]
    if top["stages"] != STAGES:
        faults.append(f"top: {top['stages']} {STAGE} instances, expected {STAGES}")
    monitors = sum(1 for row in top["power"].values() if row["cell"] == MONITOR)
    if monitors != 1:
        faults.append(f"top: {monitors} {MONITOR} instances, expected 1")

    # Level figures as sign-off builds them
    own = {level: sum(row["total"] for row in figures[level]["power"].values()) for level in figures}
    allowed = {level: sum(figures[level]["allowances"].values()) for level in figures}
    stage_mw = (own["stage"] + allowed["stage"]) * 1e3
    top_own_mw = (own["top"] + allowed["top"]) * 1e3
    block_mw = STAGES * stage_mw + top_own_mw
    lines = [f"Power at TT on the workload, sign-off runs {items['stage']['run']} "
             f"({items['stage']['verdict']}) and {items['top']['run']} ({items['top']['verdict']})", ""]

    # Sign-off's figures and the allowances that they hold
    lines.append("Sign-off's power_mw against this breakdown (mW)")
    for level, label, computed in (("stage", "stage (one)", stage_mw), ("top", "block (top run)", block_mw)):
        reported = items[level]["power_mw"]
        difference = 100.0 * (computed - reported) / reported
        lines.append(f"  {label:<18} sign-off {reported:10.3f}   breakdown {computed:10.3f}   "
                     f"difference {difference:+.4f}%")
        if abs(difference) > args.tolerance:
            faults.append(f"{label}: breakdown {computed:.3f} mW against sign-off's {reported:.3f} mW, "
                          f"{difference:+.3f}% (at most {args.tolerance:g}%)")
    counted = [float(match.group(1)) for note in items["top"]["notes"] for match in [STAGE_NOTE.search(note)] if match]
    if not counted:
        faults.append("top: report.json does not say what each mau_stage counts with")
    elif abs(counted[0] - items["stage"]["power_mw"]) > 0.006:
        faults.append(f"top: each mau_stage counts with {counted[0]:.2f} mW, the stage run gives "
                      f"{items['stage']['power_mw']:.3f} mW, so the top was signed off on another stage run")
    for level, item in items.items():
        signoff_total, session_total, largest = compare_signoff(level, item, figures[level], faults)
        implied = item["power_mw"] - signoff_total * 1e3
        if level == "top":
            implied -= STAGES * items["stage"]["power_mw"]
        lines.append(f"  {level}: sign-off's instances {signoff_total * 1e3:.3f}, session {session_total * 1e3:.3f}, "
                     f"largest difference of one instance {largest * 1e6:.3f} uW")
        lines.append(f"  {level}: allowances in sign-off's power_mw {implied:.3f}, from the specification "
                     f"{allowed[level] * 1e3:.3f}")
        if abs(implied - allowed[level] * 1e3) > 0.001:
            faults.append(f"{level}: sign-off adds {implied:.3f} mW beyond its instances, the specification's "
                          f"allowances come to {allowed[level] * 1e3:.3f} mW")
    lines.append("")

    # Block by level and group
    order = [group for group in GROUPS if stage["groups"].get(group) or top["groups"].get(group)]
    total = {"stage": 0.0, "top": 0.0}
    lines.append("Block by level and group (mW)")
    lines.append(f"  {'group':<24} {'stage':>9} {'stage x4':>9} {'top':>9} {'block':>9}")
    for group in order + ["allowances"]:
        if group == "allowances":
            values = {level: allowed[level] for level in figures}
        else:
            values = {level: sums(figures[level]["groups"].get(group, []))[3] for level in figures}
        for level in values:
            total[level] += values[level]
        lines.append(f"  {group:<24} {mw(values['stage'])} {mw(STAGES * values['stage'])} {mw(values['top'])} "
                     f"{mw(STAGES * values['stage'] + values['top'])}")
    lines.append(f"  {'power_mw':<24} {mw(total['stage'])} {mw(STAGES * total['stage'])} {mw(total['top'])} "
                 f"{mw(STAGES * total['stage'] + total['top'])}")
    lines.append("")

    # Block by SRAM group
    banks = sum(1 for row in stage["power"].values() if row["cell"] == BANK)
    queues = sum(1 for row in top["power"].values() if row["cell"] == QUEUE)
    standard = sum(sums(figures[level]["groups"].get(group, []))[3] * (STAGES if level == "stage" else 1)
                   for level in figures for group in ("clock network", "registers", "logic", "tap/filler"))
    split = [
        (f"Bank clock pins ({STAGES * banks})", STAGES * stage["shares"]["clk"]),
        ("Banks' other Liberty power", STAGES * (stage["srams"] - stage["shares"]["clk"])),
        (f"Queue write clock pins ({queues})", top["shares"]["wclk"]),
        (f"Queue read clock pins ({queues})", top["shares"]["rclk"]),
        ("Queue SRAMs' other Liberty power", top["srams"] - top["shares"]["wclk"] - top["shares"]["rclk"]),
        (f"SRAM gates ({STAGES * len(stage['gates']) + len(top['gates'])})",
         STAGES * sums(stage["groups"].get("SRAM gates", []))[3] + sums(top["groups"].get("SRAM gates", []))[3]),
        ("Monitor, Liberty power", sums(top["groups"].get("monitor", []))[3]),
        ("Other standard cells", standard),
        ("Stage abstracts at the top", sums(top["groups"].get("stage abstracts", []))[3]),
        (f"Allowances ({STAGES * banks} x {args.bank_allowance:g}, {queues} x {args.queue_allowance:g}, "
         f"{monitors} x {args.monitor_allowance:g})", STAGES * allowed["stage"] + allowed["top"]),
    ]
    lines.append("Block by SRAM group (mW)")
    for label, value in split:
        lines.append(f"  {label:<44} {mw(value)}")
    lines.append(f"  {'Block':<44} {mw(sum(value for _, value in split))}")
    lines.append(f"  {'Sign-off power_mw':<44} {items['top']['power_mw']:9.3f}")
    lines.append("")

    # SRAM clock pins one by one
    period = items["top"]["period_ns"] or items["stage"]["period_ns"]
    for level in figures:
        lines.append(f"{level}: SRAM clock pins, with the fraction of cycles in which each gate is open")
        lines.append(f"  {'pin':<40} {'open':>7} {'pin mW':>9} {'gate':<40} {'gate mW':>9}")
        for pin in figures[level]["pins"]:
            gate = figures[level]["power"].get(pin["driver"])
            opened = pin["density"] * period * 1e-9 / 2 if period else 0.0
            lines.append(f"  {pin['sram'] + '/' + pin['port']:<40} {opened:7.4f} {mw(pin['share'])} "
                         f"{pin['driver']:<40} {mw(gate['total'] if gate else 0.0)}")
        lines += [f"  Liberty check, {check}" for check in figures[level]["checks"]]
        lines.append("")

    # Each level by group, unit, flavour and family
    for level in figures:
        groups = figures[level]["groups"]
        lines += table(f"{level}: power by group (Liberty power of the instances)", groups,
                       [group for group in GROUPS if groups.get(group)]) + [""]
        by_unit = collections.defaultdict(list)
        for group, rows in groups.items():
            if group != "tap/filler":
                for row in rows:
                    by_unit[unit_of(row)].append(row)
        lines += table(f"{level}: power by unit (first hierarchy name, or the name's prefix)", by_unit) + [""]
        by_flavour = collections.defaultdict(list)
        by_family = collections.defaultdict(list)
        for group in ("registers", "logic"):
            for row in groups.get(group, []):
                by_flavour[f"{group} {flavour_of(row['cell'])}"].append(row)
                by_family[family_of(row["cell"])].append(row)
        lines += table(f"{level}: registers and logic by flavour", by_flavour) + [""]
        lines += table(f"{level}: registers and logic by master family", by_family) + [""]

    lines.append("Checks")
    lines += [f"  FAIL {fault}" for fault in faults] or ["  all passed"]
    lines.append(f"Verdict: {'FAIL' if faults else 'PASS'}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"report {report}")
    for fault in faults:
        say(f"FAIL {fault}")
    say("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    arguments = options()
    try:
        sys.exit(main(arguments))
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        # Overwrite the report, so that a former pass does not stand
        report = pathlib.Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"Verdict: FAIL {error}\n")
        say(f"FAIL {error}")
        sys.exit(1)
