#!/usr/bin/env python3
"""Delay cells and scan steps"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys
import time

TAG = "delay cells"
CLASSES = ("scan inputs", "output ports", "input ports", "macro inputs", "inside")
LEFT_OUT = ("WELLTAP", "SPACER", "ANTENNACELL")
STEP_KINDS = {"within": "within a leaf", "between": "between leaves", "port": "from or to a port"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# The kit's delay cells (HB*xp67) carry no pin directions in their LEF, nor do
# a few other cells. Such a pin is taken as an output when its name is one of
# these, and as an input otherwise.
OUTPUT_NAMES = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


class InputError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# LEF macros: class, area and pin directions

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = 0.0
        self.pins = {}
        self.uses = {}

    def direction(self, pin):
        found = self.pins.get(pin)
        if found:
            return found
        return "OUTPUT" if pin in OUTPUT_NAMES else "INPUT"

    def signal_pins(self, direction):
        return [pin for pin in self.pins if self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")
                and self.direction(pin) == direction]


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = None
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif pin is not None:
                    if key == "DIRECTION":
                        macro.pins[pin] = words[1].rstrip(";")
                    elif key == "USE":
                        macro.uses[pin] = words[1].rstrip(";")
                elif key == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and len(words) >= 4:
                    macro.area = float(words[1]) * float(words[3])
    return macros


# DEF: instances, ports and net connections

class Layout:
    def __init__(self):
        self.design = ""
        self.masters = {}
        self.ports = {}
        self.nets = {}


def statements(def_lines, stop):
    text = []
    for line in def_lines:
        stripped = line.strip()
        if stripped.startswith(stop):
            break
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def net_statements(def_lines):
    # Keep only the connections, because the routing of a net runs to many lines.
    head = None
    for line in def_lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            head = []
        if head is None:
            continue
        cut = stripped.find("+")
        head.append(stripped if cut < 0 else stripped[:cut])
        if cut >= 0 or stripped.endswith(";"):
            yield " ".join(head).rstrip(" ;")
            head = None


def read_def(path):
    layout = Layout()
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DESIGN "):
                layout.design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                for text in statements(def_file, "END COMPONENTS"):
                    words = text.split()
                    layout.masters[words[1]] = words[2]
            elif line.startswith("PINS "):
                for text in statements(def_file, "END PINS"):
                    words = text.split()
                    net = words[words.index("NET") + 1] if "NET" in words else words[1]
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                    if "SPECIAL" not in words:
                        layout.ports[words[1]] = (net, direction)
            elif line.startswith("NETS "):
                for text in net_statements(def_file):
                    name = text.split()[1]
                    layout.nets[name] = CONNECTION.findall(text[text.index(name) + len(name):])
    return layout


# Connectivity of one level

class Level:
    def __init__(self, layout, macros, options):
        self.layout = layout
        self.macros = macros
        self.net_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)

        missing = sorted({master for master in layout.masters.values() if master not in macros})
        if missing:
            raise InputError(f"{len(missing)} masters missing from the LEF files, such as {missing[0]}")

        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = "OUTPUT" if layout.ports.get(pin, ("", "INPUT"))[1] == "INPUT" else "INPUT"
                    end = ("PIN", pin)
                else:
                    if instance not in layout.masters:
                        raise InputError(f"net {net} connects to {instance}, which is no instance")
                    direction = macros[layout.masters[instance]].direction(pin)
                    end = (instance, pin)
                    self.net_of[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = end
                elif direction == "INPUT":
                    self.loads[net].append(end)

        self.delay = {instance for instance, master in layout.masters.items()
                      if any(fnmatch.fnmatchcase(master, pattern) for pattern in options.delay_masters)
                      or any(instance.startswith(prefix) for prefix in options.delay_prefixes)}
        self.buffers = {instance for instance, master in layout.masters.items()
                        if any(fnmatch.fnmatchcase(master, pattern) for pattern in options.buffer_masters)}
        self.inverters = {instance for instance, master in layout.masters.items()
                          if any(fnmatch.fnmatchcase(master, pattern) for pattern in options.inverter_masters)}
        self.physical = options.physical_masters

    def master(self, instance):
        return self.macros[self.layout.masters[instance]]

    def input_net(self, instance):
        pins = self.master(instance).signal_pins("INPUT")
        return self.net_of[instance].get(pins[0]) if len(pins) == 1 else None

    def output_net(self, instance):
        pins = self.master(instance).signal_pins("OUTPUT")
        return self.net_of[instance].get(pins[0]) if len(pins) == 1 else None

    def is_scan_flop(self, instance):
        return instance != "PIN" and {"SI", "CLK"} <= set(self.master(instance).pins)

    def is_output_port(self, end):
        return end[0] == "PIN" and self.layout.ports.get(end[1], ("", ""))[1] == "OUTPUT"

    def is_macro(self, instance):
        return instance != "PIN" and self.master(instance).kind.startswith("BLOCK")

    def is_cell_area(self, master):
        macro = self.macros[master]
        words = macro.kind.split()
        if not words or words[0] != "CORE" or (len(words) > 1 and words[1] in LEFT_OUT):
            return False
        return not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.physical)

    # A buffer that drives nothing but an output port, through buffers alone
    def buffers_to_port(self, end):
        seen = set()
        while (end[0] in self.buffers or end[0] in self.delay) and end[0] not in seen:
            seen.add(end[0])
            loads = self.loads.get(self.output_net(end[0]), [])
            if len(loads) != 1:
                return False
            end = loads[0]
        return self.is_output_port(end)

    # A net that an input port drives, through buffers, inverters and delay
    # cells, and through as many logic cells (no registers) as the option allows
    def from_input_port(self, net, logic, seen=None):
        seen = set() if seen is None else seen
        while net is not None and net not in seen:
            seen.add(net)
            end = self.driver.get(net)
            if end is None:
                return False
            if end[0] == "PIN":
                return True
            if end[0] in self.buffers or end[0] in self.inverters or end[0] in self.delay:
                net = self.input_net(end[0])
                continue
            master = self.master(end[0])
            if logic <= 0 or "CLK" in master.pins or master.kind.startswith("BLOCK"):
                return False
            return any(self.from_input_port(self.net_of[end[0]].get(pin), logic - 1, seen)
                       for pin in master.signal_pins("INPUT") if master.uses.get(pin) != "CLOCK")
        return False


# Delay cells by class

def end_kind(level, end):
    if level.is_output_port(end) or level.buffers_to_port(end):
        return "output ports"
    if end[0] == "PIN":
        return "other"
    if end[1] == "SI" and level.is_scan_flop(end[0]):
        return "scan inputs"
    if level.is_macro(end[0]):
        return "macro inputs"
    if "CLK" in level.master(end[0]).pins:
        return "register pins"
    return "logic"


def classify(level, options):
    ends = {}
    scan_flops = {}

    # Pins that each delay cell reaches
    for cell in level.delay:
        if cell in ends:
            continue
        stack = [(cell, False)]
        while stack:
            instance, expanded = stack.pop()
            if expanded:
                kinds = set()
                flops = set()
                for end in level.loads.get(level.output_net(instance), []):
                    if end[0] in level.delay:
                        kinds |= ends[end[0]] or set()
                        flops |= scan_flops.get(end[0], set())
                    else:
                        kind = end_kind(level, end)
                        kinds.add(kind)
                        if kind == "scan inputs":
                            flops.add(end[0])
                        elif kind == "macro inputs":
                            kinds.add("macro: " + level.layout.masters[end[0]])
                        elif kind == "register pins":
                            kinds.add("unit: " + plain(end[0]).split(".")[0])
                ends[instance] = kinds
                scan_flops[instance] = flops
                continue
            if instance in ends:
                continue
            ends[instance] = None
            stack.append((instance, True))
            for end in level.loads.get(level.output_net(instance), []):
                if end[0] in level.delay and end[0] not in ends:
                    stack.append((end[0], False))

    # Net where each delay cell's chain begins
    begins = {}
    for cell in level.delay:
        path = []
        instance = cell
        while instance not in begins:
            path.append(instance)
            net = level.input_net(instance)
            driver = level.driver.get(net) if net else None
            if driver is None or driver[0] not in level.delay or driver[0] in path:
                begins[instance] = net
                break
            instance = driver[0]
        for member in path:
            begins[member] = begins[instance]

    classes = {}
    details = collections.Counter()
    for cell in level.delay:
        kinds = ends[cell]
        if "scan inputs" in kinds:
            classes[cell] = "scan inputs"
        elif "output ports" in kinds:
            classes[cell] = "output ports"
        elif level.from_input_port(begins[cell], options.input_logic):
            classes[cell] = "input ports"
        elif "macro inputs" in kinds:
            classes[cell] = "macro inputs"
        else:
            classes[cell] = "inside"
        if classes[cell] in ("input ports", "macro inputs", "inside"):
            plain_kinds = sorted(kind for kind in kinds if ": " not in kind)
            named = sorted(kind.split(": ", 1)[1] for kind in kinds if ": " in kind)
            shown = ", ".join(named[:3]) + (f" and {len(named) - 3} more" if len(named) > 3 else "")
            details[(classes[cell], ", ".join(plain_kinds) + (f" ({shown})" if shown else ""))] += 1
    flops = set().union(*[scan_flops[cell] for cell in level.delay if classes[cell] == "scan inputs"]) \
        if level.delay else set()
    return classes, flops, details


# Scan steps and clock leaves

def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or not words[2].isdigit():
                raise InputError(f"{path}:{number}: expected scan_in, scan_out, length and flip-flops")
            if int(words[2]) != len(words) - 3:
                raise InputError(f"{path}:{number}: length {words[2]} against {len(words) - 3} flip-flops")
            chains.append((words[0], words[1], words[3:]))
    return chains


def si_path(level, net, source):
    # The source is a flip-flop, or the scan_in port as a ("PIN", name) pair
    cells = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        end = level.driver.get(net)
        if end is None:
            return cells, False
        if end == source or (end[0] != "PIN" and end[0] == source):
            return cells, True
        if end[0] in level.delay:
            cells.append(end[0])
        elif end[0] not in level.buffers and end[0] not in level.inverters:
            return cells, False
        net = level.input_net(end[0])
    return cells, False


def scan_steps(level, chains):
    names = {plain(instance): instance for instance in level.layout.masters}
    ports = {plain(port): port for port in level.layout.ports}
    steps = []
    leaves = set()
    for scan_in, scan_out, flops in chains:
        found = []
        for flop in flops:
            if plain(flop) not in names:
                raise InputError(f"flip-flop {flop} of chain {scan_in} is not in the layout")
            found.append(names[plain(flop)])
        for port in (scan_in, scan_out):
            if plain(port) not in ports:
                raise InputError(f"port {port} is not in the layout")
        clocks = {flop: level.net_of[flop].get("CLK") for flop in found}
        leaves.update(clocks.values())

        # Port steps have no clock leaf on one side
        cells, joined = si_path(level, level.net_of[found[0]].get("SI"), ("PIN", ports[plain(scan_in)]))
        steps.append({"chain": scan_in, "from": scan_in, "to": found[0], "leaf": "port", "cells": cells,
                      "joined": joined})
        for source, target in zip(found, found[1:]):
            cells, joined = si_path(level, level.net_of[target].get("SI"), source)
            leaf = "within" if clocks[source] == clocks[target] else "between"
            steps.append({"chain": scan_in, "from": source, "to": target, "leaf": leaf, "cells": cells,
                          "joined": joined})
        cells, joined = si_path(level, level.layout.ports[ports[plain(scan_out)]][0], found[-1])
        steps.append({"chain": scan_in, "from": found[-1], "to": scan_out, "leaf": "port", "cells": cells,
                      "joined": joined})
    return steps, leaves


# Figures of one layout

def measure(name, def_path, chains_path, macros, options):
    started = time.time()
    say(f"{name}: reading {def_path}")
    layout = read_def(def_path)
    say(f"{name}: {layout.design}, {len(layout.masters)} instances, {len(layout.nets)} nets, "
        f"{len(layout.ports)} ports ({time.time() - started:.0f} s)")
    level = Level(layout, macros, options)

    say(f"{name}: classifying {len(level.delay)} delay cells")
    classes, flops, details = classify(level, options)
    cell_area = sum(macros[master].area for master in layout.masters.values() if level.is_cell_area(master))
    flop_count = sum(1 for instance in layout.masters if level.is_scan_flop(instance))

    say(f"{name}: reading {chains_path}")
    chains = read_chains(chains_path)
    steps, leaves = scan_steps(level, chains)
    say(f"{name}: {len(chains)} chains, {len(steps)} steps, {len(leaves)} clock leaves")

    # Stop on a chain file of another layout, whose steps would still be counted
    broken = [step for step in steps if not step["joined"]]
    if broken:
        raise InputError(f"{name}: {len(broken)} of {len(steps)} scan steps do not lead back through buffers and "
                         f"delay cells to the flip-flop before them, such as {plain(broken[0]['from'])} to "
                         f"{plain(broken[0]['to'])}")

    by_class = {kind: [0, 0.0] for kind in CLASSES}
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for cell, kind in classes.items():
        master = layout.masters[cell]
        by_class[kind][0] += 1
        by_class[kind][1] += macros[master].area
        by_master[(kind, master)][0] += 1
        by_master[(kind, master)][1] += macros[master].area

    flop_steps = [step for step in steps if step["leaf"] != "port"]
    between = [step for step in flop_steps if step["leaf"] == "between"]
    within = [step for step in flop_steps if step["leaf"] == "within"]
    worst = max(steps, key=lambda step: len(step["cells"]), default=None)
    return {
        "design": layout.design,
        "def": def_path,
        "cells": len(classes),
        "area": sum(entry[1] for entry in by_class.values()),
        "cell area": cell_area,
        "by class": by_class,
        "by master": dict(by_master),
        "details": details,
        "scan flops": flop_count,
        "flops with delay": len(flops),
        "chains": len(chains),
        "steps within": len(within),
        "steps between": len(between),
        "within with delay": sum(1 for step in within if step["cells"]),
        "between with delay": sum(1 for step in between if step["cells"]),
        "cells within": sum(len(step["cells"]) for step in within),
        "cells between": sum(len(step["cells"]) for step in between),
        "port steps": len(steps) - len(flop_steps),
        "port steps with delay": sum(1 for step in steps if step["leaf"] == "port" and step["cells"]),
        "cells on ports": sum(len(step["cells"]) for step in steps if step["leaf"] == "port"),
        "worst": worst,
        "leaves": len(leaves),
    }


# Report

def per_boundary(figures):
    scan = figures["by class"]["scan inputs"][0]
    return scan / figures["leaves"] if figures["leaves"] else float("inf") if scan else 0.0


def figure_rows(figures):
    area = figures["cell area"]
    rows = [("Delay cells", f"{figures['cells']:,}"),
            ("Delay cell area (um2)", f"{figures['area']:.1f}"),
            ("Standard-cell area (um2)", f"{area:,.1f}"),
            ("Share of standard-cell area", f"{100 * figures['area'] / area:.2f}%" if area else "-")]
    for kind in CLASSES:
        count, cells_area = figures["by class"][kind]
        rows.append((kind.capitalize(), f"{count:,} ({cells_area:.1f} um2)"))
    rows += [("Scan chains", f"{figures['chains']}"),
             ("Scan flip-flops with delay cells at SI", f"{figures['flops with delay']:,} of {figures['scan flops']:,}"),
             ("Steps within a leaf, with delay cells",
              f"{figures['within with delay']:,} of {figures['steps within']:,}"),
             ("Steps between leaves, with delay cells",
              f"{figures['between with delay']:,} of {figures['steps between']:,}"),
             ("Delay cells on steps within / between",
              f"{figures['cells within']:,} / {figures['cells between']:,}"),
             ("Port steps with delay cells",
              f"{figures['port steps with delay']:,} of {figures['port steps']:,} ({figures['cells on ports']} cells)"),
             ("Scan-input delay cells per clock leaf", f"{per_boundary(figures):.2f}"),
             ("Most delay cells on one step", f"{len(figures['worst']['cells'])}" if figures["worst"] else "-"),
             ("Clock leaves", f"{figures['leaves']:,}")]
    return rows


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report_lines(current, reference, options, passed):
    lines = [f"Delay cells of {current['design']}", ""]
    lines.append(f"Layout: {current['def']}")
    if reference:
        lines.append(f"Reference: {reference['def']}")
    lines.append(f"Delay cells: masters {' '.join(options.delay_masters)}, "
                 f"names beginning {' '.join(options.delay_prefixes)}")
    lines.append("Standard-cell area: CLASS CORE cells, without taps (CORE WELLTAP), fill (CORE SPACER) "
                 f"and decaps ({' '.join(options.physical_masters)})")
    lines.append("")

    header = ("Figure", "reference", "this layout") if reference else ("Figure", "this layout")
    current_rows = figure_rows(current)
    if reference:
        rows = [(label, value, mine) for (label, value), (_, mine) in zip(figure_rows(reference), current_rows)]
    else:
        rows = current_rows
    lines += text_table(header, rows)
    lines.append("")

    lines.append("By class and master")
    keys = sorted(set(current["by master"]) | set(reference["by master"] if reference else ()),
                  key=lambda key: (CLASSES.index(key[0]), key[1]))
    rows = []
    for key in keys:
        mine = current["by master"].get(key, (0, 0.0))
        row = [key[0], key[1]]
        if reference:
            theirs = reference["by master"].get(key, (0, 0.0))
            row += [f"{theirs[0]:,}", f"{theirs[1]:.1f}"]
        row += [f"{mine[0]:,}", f"{mine[1]:.1f}"]
        rows.append(tuple(row))
    header = ["Class", "Master"] + (["Reference", "um2"] if reference else []) + ["Cells", "um2"]
    lines += text_table(tuple(header), rows)
    lines.append("")

    lines.append("Input ports, macro inputs and inside in this layout, by what each cell reaches")
    for (kind, ends), count in sorted(current["details"].items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        lines.append(f"  {kind:12}  {count:6,}  {ends}")
    lines.append("")

    worst = current["worst"]
    if worst and worst["cells"]:
        lines.append(f"Most delay cells on one step: {len(worst['cells'])}, chain {plain(worst['chain'])}, "
                     f"{plain(worst['from'])} to {plain(worst['to'])} ({STEP_KINDS[worst['leaf']]})")
    lines.append("")

    limit = options.max_per_boundary * current["leaves"]
    scan = current["by class"]["scan inputs"][0]
    lines.append(f"Check: {scan:,} scan-input delay cells against at most {options.max_per_boundary:g} x "
                 f"{current['leaves']:,} clock leaves = {limit:,.0f}: {'pass' if passed else 'FAIL'}")
    return lines


def excerpt_lines(current, reference):
    header = ["Figure"] + (["Reference"] if reference else []) + ["This layout"]
    rows = figure_rows(current)
    if reference:
        rows = [(label, value, mine) for (label, value), (_, mine) in zip(figure_rows(reference), rows)]
    lines = [f".. list-table:: Delay cells and scan steps of ``{current['design']}``", "   :header-rows: 1", ""]
    for row in [header] + [list(row) for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Delay cells of a layout by class, and scan steps by clock leaf")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout of the level")
    parser.add_argument("--lef", action="append", default=[], required=True, help="LEF file, repeated")
    parser.add_argument("--chains", required=True, help="scan chain file of the level")
    parser.add_argument("--reference-def", help="layout of an earlier release")
    parser.add_argument("--reference-chains", help="scan chain file of an earlier release")
    parser.add_argument("--delay-masters", nargs="+", default=["HB*xp67*"], help="masters of delay cells")
    parser.add_argument("--delay-prefixes", nargs="+", default=["hold"], help="names of delay cells begin so")
    parser.add_argument("--buffer-masters", nargs="+", default=["BUF*"])
    parser.add_argument("--inverter-masters", nargs="+", default=["INV*", "CKINV*"])
    parser.add_argument("--input-logic", type=int, default=0,
                        help="logic cells that the trace from a chain back to an input port may pass")
    parser.add_argument("--physical-masters", nargs="+", default=["DECAP*"],
                        help="CLASS CORE masters left out of the standard-cell area")
    parser.add_argument("--max-per-boundary", type=float, default=2.0,
                        help="scan-input delay cells allowed per clock leaf, where a chain in clock order crosses once")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--excerpt", help="rst table")
    options = parser.parse_args()
    if bool(options.reference_def) != bool(options.reference_chains):
        parser.error("--reference-def and --reference-chains go together")

    try:
        for path in options.lef + [options.def_path, options.chains] + \
                [path for path in (options.reference_def, options.reference_chains) if path]:
            if not pathlib.Path(path).is_file():
                raise InputError(f"{path} not found")
        say(f"reading {len(options.lef)} LEF files")
        macros = read_lefs(options.lef)
        current = measure("layout", options.def_path, options.chains, macros, options)
        reference = None
        if options.reference_def:
            reference = measure("reference", options.reference_def, options.reference_chains, macros, options)
    except InputError as error:
        say(f"error: {error}")
        return 2

    passed = current["by class"]["scan inputs"][0] <= options.max_per_boundary * current["leaves"]
    lines = report_lines(current, reference, options, passed)
    print("\n".join(lines), flush=True)
    if options.report:
        pathlib.Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.report).write_text("\n".join(lines) + "\n")
        say(f"report {options.report}")
    if options.excerpt:
        pathlib.Path(options.excerpt).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.excerpt).write_text("\n".join(excerpt_lines(current, reference)) + "\n")
        say(f"excerpt {options.excerpt}")
    say(f"{current['design']}: per-boundary check {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
