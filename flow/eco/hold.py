#!/usr/bin/env python3
"""Hold routed nets in place while an ECO routes its changed nets.

The detailed router moves wires of nets that it was not asked to route,
clock wires among them, to make way for new ones. To keep them, the routing
of an ECO step runs in a scratch design read from DEF, in which every held
net is a special net: the router neither routes nor moves special wiring.
The held nets' wiring is then taken back, as it was, from the DEF that went
in.

  hold.py special --def IN --out SCRATCH [--held clock|routed] [--release BOXES]
                  [--clock-keep TRACKS] --list NETS
      writes SCRATCH, in which the held nets are special nets with the same
      shapes, and NETS, the nets left for the router (one a line)
  hold.py unrouted --def IN
      lists the nets of IN with two pins or more and no wiring
  hold.py splice --def IN --routed SCRATCH_ROUTED --out OUT
      writes OUT: IN, with the wiring of every net that the scratch design
      routed taken from SCRATCH_ROUTED; the held nets keep IN's text

'clock' holds the nets of the clock networks (USE CLOCK) alone; 'routed'
holds every net that has wiring, so that only the nets without it (the
changed ones) are routed.

--clock-keep widens every held clock wire from M2 up by that many tracks on
each side, so that the nets that the router lays keep that many tracks free
beside the clock wires and add little coupling to them. Near a box of
--release, where the router found a pin or a wire shut in, the clock wires
keep their drawn width (and a non-default rule's spacing).
"""

import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def find_section(lines, name):
    """First and last line (the END line) of a DEF section."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        sys.exit(f"hold: no {name} section")
    return start, end


def split_entries(body):
    """Entries of a NETS or SPECIALNETS body: (name, list of lines)."""
    entries = []
    current = None
    for line in body:
        if re.match(r"^\s*- ", line):
            if current is not None:
                sys.exit(f"hold: entry {current[0]} has no end")
            current = (line.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            sys.exit(f"hold: line outside an entry: {line[:60]}")
        if current is not None and line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        sys.exit(f"hold: entry {current[0]} has no end")
    return entries


class Wiring:
    """Regular wiring of one net turned into special wiring statements."""

    def __init__(self, widths, ndr_widths, sides=None, keep=None, release=None):
        self.widths = widths
        self.ndr_widths = ndr_widths
        self.sides = sides or {}
        # Keep-out of clock wires, by layer, in database units a side
        self.keep = keep or {}
        self.release = release
        self.kept = 0
        self.let_go = 0

    def convert(self, name, text, ndr, clock=False):
        tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens or tokens[0] != "ROUTED":
            sys.exit(f"hold: net {name}: wiring is not ROUTED")
        statements = []
        elements = []
        element = []
        for token in tokens[1:]:
            if token == "NEW":
                elements.append(element)
                element = []
            else:
                element.append(token)
        elements.append(element)
        for element in elements:
            statements.extend(self.element(name, element, ndr, clock))
        return statements

    def side(self, layer, ndr, taper, clock, start, end):
        """How far a held wire stands wider than drawn, on each side."""
        side = self.sides.get((ndr, layer), 0) if ndr and not taper else 0
        if clock and self.keep and layer != "M1" and layer not in self.keep:
            sys.exit(f"hold: clock wire on {layer}, which has no keep-out")
        keep = self.keep.get(layer, 0) if clock else 0
        if keep > side:
            box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            if self.release and self.release.hits(box):
                self.let_go += 1
            else:
                self.kept += 1
                side = keep
        return side

    def element(self, name, tokens, ndr, clock=False):
        layer = tokens[0]
        if layer not in self.widths:
            sys.exit(f"hold: net {name}: unknown layer {layer}")
        index = 1
        taper = False
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = True
            index += 1
        width = self.widths[layer]
        if ndr and not taper:
            width = self.ndr_widths.get((ndr, layer), width)
        half = width // 2
        out = []
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if len(values) != 2:
                    sys.exit(f"hold: net {name}: point with extension not handled: {values}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    side = self.side(layer, ndr, taper, clock, point, (x, y))
                    out.append(self.segment(layer, width, half, point, (x, y), side))
                point = (x, y)
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit(f"hold: net {name}: bad RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                index += 7
                out.append(self.rect(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                sys.exit(f"hold: net {name}: {token} not handled")
            else:
                if point is None:
                    sys.exit(f"hold: net {name}: via {token} without a point")
                out.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}")
                index += 1
        if point is not None and not out:
            # A lone point: a square of the wire's width
            out.append(self.rect(layer, point[0] - half, point[1] - half, point[0] + half, point[1] + half))
        return out

    @staticmethod
    def segment(layer, width, half, start, end, side=0):
        # Regular wires reach half their width past each end; the rectangle
        # is written out so that no default extension of special wiring
        # comes into play.
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            sys.exit(f"hold: diagonal segment on {layer}")
        left, right = min(x1, x2) - half, max(x1, x2) + half
        bottom, top = min(y1, y2) - half, max(y1, y2) + half
        if y1 == y2 and x1 != x2:
            bottom, top = bottom - side, top + side
        elif x1 == x2 and y1 != y2:
            left, right = left - side, right + side
        return Wiring.rect(layer, left, bottom, right, top)

    @staticmethod
    def rect(layer, left, bottom, right, top):
        return f"RECT {layer} ( {left} {bottom} ) ( {right} {top} )"


def ndr_sides(lines, paths):
    """How much wider than drawn each rule's wires stand, on each side.

    Special nets keep no non-default rule, so the router would lay other
    wires at the least spacing beside them. Each held wire of a rule with
    more spacing stands wider by the difference, along its sides, so that
    routed wires keep the rule's spacing from it. The widened shapes break
    the width rules among themselves, which the caller leaves out of the
    count of violations.
    """
    spacings = {}
    for path in paths:
        layer = None
        routing = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) >= 2:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "SPACING" and layer and routing and layer not in spacings:
                    spacings[layer] = int(round(float(words[1]) * 1000))
    sides = {}
    try:
        start, end = find_section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return sides
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
        elif words[:2] == ["+", "LAYER"] and "SPACING" in words and words[2] in spacings:
            sides[(rule, words[2])] = max(0, int(words[words.index("SPACING") + 1]) - spacings[words[2]])
    return sides


def read_lef_spacings(paths):
    spacings = {}
    for path in paths:
        layer = None
        routing = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) >= 2:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "SPACING" and layer and routing and layer not in spacings:
                    spacings[layer] = int(round(float(words[1]) * 1000))
    return spacings


def clock_keep(widths, spacings, tracks):
    """Keep-out a side of held clock wires: TRACKS tracks (width plus spacing)
    on every routing layer but M1, where the cells' pins lie. A layer whose
    LEF entry gives no plain spacing gets none, and a clock wire on it stops
    the script."""
    if tracks <= 0:
        return {}
    if "M2" not in spacings or "M2" not in widths:
        sys.exit("hold: no width or spacing of M2 in the LEF files")
    return {layer: tracks * (widths[layer] + spacings[layer]) for layer in widths if layer != "M1" and layer in spacings}


def read_lef_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        routing = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    routing = False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                    widths[layer] = int(round(float(words[1]) * 1000))
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
    return widths


def read_ndr_widths(lines):
    widths = {}
    try:
        start, end = find_section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return widths
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            widths[(rule, words[2])] = int(words[words.index("WIDTH") + 1])
    return widths


def net_parts(lines):
    """Head (name, connections, properties) and wiring text of a net entry."""
    text = " ".join(line.strip() for line in lines)
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text.rstrip(" ;"), None
    return text[:match.start()].rstrip(), text[match.start() + 2:].rstrip(" ;")


def read_release(path, units):
    """Boxes, in database units, around which held nets are let go."""
    boxes = []
    if path:
        with open(path) as handle:
            for line in handle:
                values = [float(value) for value in line.split()]
                if len(values) == 4:
                    boxes.append(tuple(int(round(value * units)) for value in values))
    return boxes


class BoxIndex:
    """Boxes, grown by a margin, in buckets of a grid, for quick overlap tests."""

    STEP = 10000

    def __init__(self, boxes, margin):
        self.buckets = {}
        self.count = len(boxes)
        for x1, y1, x2, y2 in boxes:
            box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
            for key in self.keys(box):
                self.buckets.setdefault(key, []).append(box)

    def keys(self, box):
        for i in range(box[0] // self.STEP, box[2] // self.STEP + 1):
            for j in range(box[1] // self.STEP, box[3] // self.STEP + 1):
                yield (i, j)

    def __bool__(self):
        return self.count > 0

    def hits(self, box):
        """Whether a box (left, bottom, right, top) meets any grown box."""
        for key in self.keys(box):
            for x1, y1, x2, y2 in self.buckets.get(key, ()):
                if box[0] <= x2 and box[2] >= x1 and box[1] <= y2 and box[3] >= y1:
                    return True
        return False


def near(routing, index):
    """Whether any wire of a net meets a box of the index.

    Each statement of the wiring (ROUTED, then every NEW) is a path of its
    own: its first point does not join the last point of the one before.
    A patch, RECT ( dx1 dy1 dx2 dy2 ), holds offsets from the point before
    it and no point of its own.
    """
    routing = re.sub(r"\bRECT \( [^)]*\)", "", routing)
    for statement in re.split(r"\bNEW\b", routing):
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement):
            x = previous[0] if x == "*" and previous else int(x) if x != "*" else 0
            y = previous[1] if y == "*" and previous else int(y) if y != "*" else 0
            points = [(x, y)] if previous is None else [previous, (x, y)]
            box = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
            if index.hits(box):
                return True
            previous = (x, y)
    return False


def special(args):
    lines = read_def(args.def_file)
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), 1000)
    release = read_release(args.release, units)
    released = 0
    widths = read_lef_widths(args.lef)
    if not widths:
        sys.exit("hold: no routing layer widths in the LEF files")
    keep = clock_keep(widths, read_lef_spacings(args.lef), args.clock_keep)
    index = BoxIndex(release, 2 * units)
    wiring = Wiring(widths, read_ndr_widths(lines), ndr_sides(lines, args.lef), keep, index)
    s_start, s_end = find_section(lines, "SPECIALNETS")
    n_start, n_end = find_section(lines, "NETS")
    if not s_end < n_start:
        sys.exit("hold: SPECIALNETS does not come before NETS")
    specials = lines[s_start + 1:s_end]
    special_count = len(split_entries(specials))
    kept = []
    held = []
    free = []
    for name, entry in split_entries(lines[n_start + 1:n_end]):
        head, routing = net_parts(entry)
        is_clock = "+ USE CLOCK" in head
        hold = routing is not None and (args.held == "routed" or is_clock)
        if hold and not is_clock and index and near(routing, index):
            hold = False
            released += 1
        if not hold:
            kept.extend(entry)
            if routing is None or args.held == "clock" or not is_clock:
                free.append(name)
            continue
        ndr = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if match:
            ndr = match.group(1)
            head = head[:match.start()].rstrip() + head[match.end():]
        statements = wiring.convert(name, routing, ndr, is_clock)
        out = [f"    {head}"]
        # RECT statements stand alone; the rest are paths and vias
        first = True
        for statement in statements:
            if statement.startswith("RECT "):
                out.append(f"      + ROUTED + {statement}")
                first = True
            else:
                out.append(f"      {'+ ROUTED' if first else 'NEW'} {statement}")
                first = False
        out[-1] += " ;"
        held.append(out)
    total_special = special_count + len(held)
    new_lines = lines[:s_start] + [f"SPECIALNETS {total_special} ;"] + specials
    for entry in held:
        new_lines.extend(entry)
    new_lines += lines[s_end:n_start]
    new_lines += [f"NETS {len(split_entries(kept))} ;"] + kept + lines[n_end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(new_lines))
    with open(args.list, "w") as handle:
        handle.write("\n".join(free) + "\n")
    print(f"hold: {len(held)} nets held as special nets, {len(free)} left to the router"
          + (f", {released} of them let go near {len(release)} knots" if release else "")
          + (f"; clock wires kept {args.clock_keep} track(s) clear: {wiring.kept} segments,"
             f" {wiring.let_go} near knots at drawn width" if keep else ""))


def splice(args):
    lines = read_def(args.def_file)
    routed = read_def(args.routed)
    n_start, n_end = find_section(lines, "NETS")
    r_start, r_end = find_section(routed, "NETS")
    new_wiring = dict(split_entries(routed[r_start + 1:r_end]))
    entries = split_entries(lines[n_start + 1:n_end])
    names = {name for name, _ in entries}
    extra = sorted(set(new_wiring) - names)
    if extra:
        sys.exit(f"hold: the scratch design has nets that the input lacks: {' '.join(extra[:10])}")
    # The router adds no cell here; a new component would be lost
    c_start, c_end = find_section(lines, "COMPONENTS")
    rc_start, rc_end = find_section(routed, "COMPONENTS")
    if rc_end - rc_start != c_end - c_start:
        sys.exit("hold: the scratch design's components differ in number from the input's")
    body = []
    taken = 0
    for name, entry in entries:
        if name in new_wiring:
            head_in, _ = net_parts(entry)
            head_out, _ = net_parts(new_wiring[name])
            if head_in.split("+")[0].split() != head_out.split("+")[0].split():
                sys.exit(f"hold: net {name} has other pins in the scratch design")
            body.extend(new_wiring[name])
            taken += 1
        else:
            body.extend(entry)
    out = lines[:n_start + 1] + body + lines[n_end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"hold: wiring of {taken} nets taken from the scratch design, {len(entries) - taken} kept")


def unrouted(args):
    lines = read_def(args.def_file)
    n_start, n_end = find_section(lines, "NETS")
    names = []
    for name, entry in split_entries(lines[n_start + 1:n_end]):
        head, routing = net_parts(entry)
        if routing is None and head.count("(") >= 2:
            names.append(name)
    print("\n".join(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("special")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--list", required=True)
    one.add_argument("--lef", action="append", required=True)
    one.add_argument("--held", choices=("clock", "routed"), default="routed")
    one.add_argument("--release", help="boxes in microns, one a line, near which held nets other than clock nets are let go"
                     " and clock wires keep their drawn width")
    one.add_argument("--clock-keep", type=int, default=0, help="tracks kept free on each side of held clock wires")
    two = sub.add_parser("splice")
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--out", required=True)
    three = sub.add_parser("unrouted")
    three.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.command == "special":
        special(args)
    elif args.command == "splice":
        splice(args)
    else:
        unrouted(args)


if __name__ == "__main__":
    main()
