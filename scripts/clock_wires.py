#!/usr/bin/env python3
"""Clock routing kept: every clock net's wires and vias against a reference.

Reads the NETS section of two DEF files, the reference (the routed layout of
release 1.0) and a later layout of the same level, and compares each net of
the clock networks (USE CLOCK): its wires, vias and patches, taken as a set of
elements with every '*' resolved, and its non-default rule. A clock net that
one layout has and the other lacks counts as a difference, as does one whose
wiring is gone or new. Prints one line a differing net and a summary, and
exits 1 on any difference, on a DEF that can't be parsed, and when the
reference has no clock net at all.

  clock_wires.py --reference REF.def --layout NEW.def [--label NAME] [--report FILE]
"""

import argparse
import re
import sys


class ParseError(Exception):
    pass


def clock_nets(path):
    """Clock nets of a DEF: name -> (rule, frozenset of elements)."""
    nets = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        raise ParseError(f"{path}: no NETS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END NETS"), None)
    if end is None:
        raise ParseError(f"{path}: NETS section has no end")
    declared = int(lines[start].split()[1])
    entry = []
    count = 0
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            if entry:
                raise ParseError(f"{path}: entry without an end before: {line.strip()[:60]}")
            entry = [line]
        elif entry:
            entry.append(line)
        elif line.strip():
            raise ParseError(f"{path}: line outside an entry: {line.strip()[:60]}")
        if entry and line.rstrip().endswith(";"):
            count += 1
            text = " ".join(part.strip() for part in entry)
            entry = []
            if "+ USE CLOCK" not in text:
                continue
            name = text.split()[1]
            nets[name] = parse_net(path, name, text)
    if entry:
        raise ParseError(f"{path}: last entry has no end")
    if count != declared:
        raise ParseError(f"{path}: NETS declares {declared} nets and holds {count}")
    return nets


def parse_net(path, name, text):
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    if match:
        rule = match.group(1)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return rule, frozenset()
    tokens = text[match.start():].replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    elements = set()
    layer = None
    taper = False
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            index += 1
            if index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                elements.add(("status", tokens[index]))
                index += 1
            if index >= len(tokens):
                break
            if tokens[index] in ("SHAPE", "USE", "SOURCE", "WEIGHT", "PROPERTY"):
                raise ParseError(f"{path}: net {name}: unexpected {tokens[index]} in the wiring")
            layer = tokens[index]
            taper = False
            point = None
            index += 1
            if index < len(tokens) and tokens[index] == "TAPER":
                taper = True
                index += 1
            continue
        if layer is None:
            raise ParseError(f"{path}: net {name}: wiring without a layer")
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if len(values) not in (2, 3):
                raise ParseError(f"{path}: net {name}: bad point {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 and values[2] != "*" else None
            if point is not None:
                a, b = sorted([point, (x, y)])
                elements.add(("wire", layer, taper, a, b, ext))
            else:
                elements.add(("point", layer, taper, (x, y), ext))
            point = (x, y)
        elif token == "RECT":
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ParseError(f"{path}: net {name}: bad RECT")
            rect = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements.add(("rect", layer, taper, point, rect))
            index += 7
        elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise ParseError(f"{path}: net {name}: {token} not handled")
        else:
            if point is None:
                raise ParseError(f"{path}: net {name}: via {token} without a point")
            elements.add(("via", layer, taper, point, token))
            index += 1
    return rule, frozenset(elements)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout checked")
    parser.add_argument("--label", default="", help="name of the layout in the printout")
    parser.add_argument("--report", help="file that gets the printout too")
    args = parser.parse_args()
    lines = []
    try:
        reference = clock_nets(args.reference)
        layout = clock_nets(args.layout)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"clock wires: FAIL, {error}")
        return 1
    label = args.label or args.layout
    if not reference:
        print(f"clock wires: FAIL, the reference {args.reference} has no clock net")
        return 1
    differing = 0
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            lines.append(f"  {name}: only in the reference")
            differing += 1
            continue
        if name not in reference:
            lines.append(f"  {name}: only in the layout")
            differing += 1
            continue
        (rule_a, wires_a), (rule_b, wires_b) = reference[name], layout[name]
        if rule_a != rule_b or wires_a != wires_b:
            differing += 1
            gone = len(wires_a - wires_b)
            new = len(wires_b - wires_a)
            note = f", rule {rule_a} -> {rule_b}" if rule_a != rule_b else ""
            lines.append(f"  {name}: {gone} of {len(wires_a)} elements gone, {new} new{note}")
    elements = sum(len(wires) for _, wires in reference.values())
    verdict = "PASS" if differing == 0 else "FAIL"
    summary = (f"clock wires: {verdict}, {label}: {differing} of {len(reference)} clock nets differ "
               f"from the reference ({elements} wires, vias and patches compared)")
    out = [summary] + lines
    print("\n".join(out))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 0 if differing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
