#!/usr/bin/env python3
"""Block LEF pins against release 1.0"""

import argparse
import decimal
import pathlib
import re
import sys

TAG = "lef pins"
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END"}

# Statements that are read and compared as notes only
MACRO_NOTES = {"FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"}
PIN_NOTES = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
PIN_NOTE_PREFIXES = ("ANTENNA",)


class LefError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


def coordinate(token, where):
    try:
        return decimal.Decimal(token)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: '{token}' is not a number")


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, text in enumerate(path.read_text().splitlines(), 1):
            text = text.split("#", 1)[0]
            self.items += [(token, number) for token in TOKEN.findall(text)]
        self.position = 0

    def more(self):
        return self.position < len(self.items)

    def peek(self, ahead=0):
        position = self.position + ahead
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self):
        if not self.more():
            raise LefError(f"{self.path}: the file ends inside a block")
        item = self.items[self.position]
        self.position += 1
        return item

    def statement(self):
        first, line = self.take()
        words = [first]
        while True:
            token, at = self.take()
            if token == ";":
                return words, line
            if token in BLOCKS and at != line:
                raise LefError(f"{self.path}:{line}: cannot read '{' '.join(words)}', it has no ';'")
            words.append(token)

    def end(self, name=None):
        token, line = self.take()
        if token != "END":
            raise LefError(f"{self.path}:{line}: cannot read '{token}', expected END")
        if name is not None:
            found, at = self.take()
            if found != name or at != line:
                raise LefError(f"{self.path}:{line}: END {found} closes {name}")


def unparsed(tokens, words, line):
    raise LefError(f"{tokens.path}:{line}: cannot read '{' '.join(words)}'")


def geometry(tokens):
    """Shapes of one PORT or OBS block, up to its END."""
    shapes = []
    notes = []
    layer = None
    width = None
    while tokens.peek()[0] != "END":
        words, line = tokens.statement()
        where = f"{tokens.path}:{line}"
        keyword = words[0]
        if keyword == "LAYER" and len(words) >= 2:
            layer = tuple(words[1:])
            width = None
        elif keyword == "WIDTH" and len(words) == 2:
            width = coordinate(words[1], where)
        elif keyword == "CLASS" and len(words) == 2:
            notes.append(tuple(words))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            values = words[1:]
            mask = ()
            if values[:1] == ["MASK"] and len(values) >= 2:
                mask, values = tuple(values[:2]), values[2:]
            if layer is None or "ITERATE" in values:
                unparsed(tokens, words, line)
            points = tuple(coordinate(value, where) for value in values)
            if keyword == "RECT" and len(points) != 4:
                unparsed(tokens, words, line)
            if keyword == "RECT":
                points = (min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3]))
            if keyword != "RECT" and (len(points) % 2 or len(points) < 4):
                unparsed(tokens, words, line)
            extra = (width,) if keyword == "PATH" else ()
            shapes.append((layer, keyword, mask, extra, points))
        elif keyword == "VIA":
            values = words[1:]
            mask = ()
            if values[:1] == ["MASK"] and len(values) >= 2:
                mask, values = tuple(values[:2]), values[2:]
            if len(values) != 3:
                unparsed(tokens, words, line)
            points = (coordinate(values[0], where), coordinate(values[1], where))
            shapes.append((("via",), "VIA", mask, (values[2],), points))
        else:
            unparsed(tokens, words, line)
    tokens.end()
    return shapes, notes


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": [], "notes": []}
    while True:
        token, line = tokens.peek()
        if token == "END":
            tokens.end(name)
            return pin
        if token == "PORT":
            tokens.take()
            shapes, notes = geometry(tokens)
            if not shapes:
                raise LefError(f"{tokens.path}:{line}: PORT of {name} has no shapes")
            pin["ports"].append(shapes)
            pin["notes"] += notes
            continue
        words, line = tokens.statement()
        keyword = words[0]
        if keyword == "DIRECTION" and len(words) in (2, 3):
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword in PIN_NOTES or keyword.startswith(PIN_NOTE_PREFIXES):
            pin["notes"].append(tuple(words))
        else:
            unparsed(tokens, words, line)


def read_macro(tokens, name):
    macro = {"class": None, "size": None, "origin": None, "pins": {}, "obs": [], "notes": []}
    while True:
        token, line = tokens.peek()
        if token == "END":
            tokens.end(name)
            return macro
        if token == "PIN":
            tokens.take()
            pin_name, at = tokens.take()
            if at != line:
                raise LefError(f"{tokens.path}:{line}: PIN without a name")
            if pin_name in macro["pins"]:
                raise LefError(f"{tokens.path}:{line}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            macro["pins"][pin_name]["line"] = line
            continue
        if token == "OBS":
            tokens.take()
            shapes, _ = geometry(tokens)
            macro["obs"] += shapes
            continue
        words, line = tokens.statement()
        where = f"{tokens.path}:{line}"
        keyword = words[0]
        if keyword == "CLASS" and len(words) in (2, 3):
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (coordinate(words[1], where), coordinate(words[3], where))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (coordinate(words[1], where), coordinate(words[2], where))
        elif keyword in MACRO_NOTES:
            macro["notes"].append(tuple(words))
        else:
            unparsed(tokens, words, line)


def read_lef(path, macro_name):
    """The named macro and the via definitions of a LEF file."""
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise LefError(f"{path} is missing or empty")
    tokens = Tokens(path)
    vias = {}
    macros = {}

    # Walk the top level
    # Only MACRO and VIA blocks matter here, every other statement is skipped
    # to its ';' or its END.
    while tokens.more():
        token, line = tokens.take()
        following, at = tokens.peek()
        if token == "MACRO" and at == line:
            tokens.take()
            macros[following] = read_macro(tokens, following)
        elif token == "VIA" and at == line:
            tokens.take()
            body = []
            while not (tokens.peek()[0] == "END" and tokens.peek(1)[0] == following):
                body.append(tuple(tokens.statement()[0]))
            tokens.end(following)
            vias[following] = tuple(sorted(body))
        elif token == "END" and following == "LIBRARY":
            tokens.take()
            break
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                       "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
            while tokens.take()[0] != ";":
                pass
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIARULE", "NONDEFAULTRULE", "SPACING"):
            name = token if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else following
            while not (tokens.peek()[0] == "END" and tokens.peek(1)[0] == name):
                tokens.take()
            tokens.take()
            tokens.take()
        else:
            raise LefError(f"{path}:{line}: cannot read '{token}' at the top level")
    else:
        raise LefError(f"{path}: no END LIBRARY, the file may be cut short")

    if macro_name not in macros:
        raise LefError(f"{path}: no MACRO {macro_name} (found {', '.join(macros) or 'none'})")
    return macros[macro_name], vias


def text_of(shape):
    layer, kind, mask, extra, points = shape
    values = " ".join(str(value) for value in points)
    if kind == "VIA":
        return f"VIA {values} {extra[0]}"
    prefix = f"{' '.join(mask)} " if mask else ""
    width = f" width {extra[0]}" if kind == "PATH" else ""
    return f"{' '.join(layer)} {kind} {prefix}{values}{width}"


def compare(built, reference, built_vias, reference_vias):
    faults = []
    notes = []
    counts = {"pins": 0, "shapes": 0}

    # Outline
    for key, label in (("class", "CLASS"), ("size", "SIZE"), ("origin", "ORIGIN")):
        have, want = built[key], reference[key]
        if key == "origin":
            have = have or (decimal.Decimal(0), decimal.Decimal(0))
            want = want or (decimal.Decimal(0), decimal.Decimal(0))
        if have is None or want is None:
            faults.append(f"macro has no {label} ({'built' if have is None else 'reference'})")
        elif have != want:
            joiner = " BY " if key == "size" else " "
            show = lambda value: joiner.join(map(str, value)) if isinstance(value, tuple) else value
            faults.append(f"macro {label} {show(have)}, reference {show(want)}")
    if (built["origin"] is None) != (reference["origin"] is None):
        notes.append("ORIGIN is not given in " + " and ".join(
            name for name, macro in (("the built LEF", built), ("the reference", reference)) if macro["origin"] is None)
            + ", so it is taken as 0 0")
    if sorted(built["notes"]) != sorted(reference["notes"]):
        notes.append(f"other macro statements differ: {sorted(set(built['notes']) ^ set(reference['notes']))}")

    # Pin names
    added = sorted(set(built["pins"]) - set(reference["pins"]))
    removed = sorted(set(reference["pins"]) - set(built["pins"]))
    for name in added:
        faults.append(f"pin {name} (line {built['pins'][name]['line']}) is not in the reference")
    for name in removed:
        faults.append(f"pin {name} of the reference (line {reference['pins'][name]['line']}) is missing")

    # Each pin's attributes and shapes
    used_vias = set()
    for name in sorted(set(built["pins"]) & set(reference["pins"])):
        have, want = built["pins"][name], reference["pins"][name]
        counts["pins"] += 1
        for key in ("direction", "use"):
            if have[key] != want[key]:
                faults.append(f"pin {name}: {key.upper()} {have[key]}, reference {want[key]}")
        if len(have["ports"]) != len(want["ports"]):
            faults.append(f"pin {name}: {len(have['ports'])} ports, reference {len(want['ports'])}")
        have_shapes = {shape for port in have["ports"] for shape in port}
        want_shapes = {shape for port in want["ports"] for shape in port}
        counts["shapes"] += len(want_shapes)
        for shape in sorted(have_shapes - want_shapes, key=text_of):
            faults.append(f"pin {name} (line {have['line']}): {text_of(shape)} is not in the reference")
        for shape in sorted(want_shapes - have_shapes, key=text_of):
            faults.append(f"pin {name} (line {have['line']}): reference's {text_of(shape)} is missing")
        used_vias |= {shape[3][0] for shape in have_shapes & want_shapes if shape[1] == "VIA"}
        if sorted(have["notes"]) != sorted(want["notes"]):
            notes.append(f"pin {name}: other statements differ: {sorted(set(have['notes']) ^ set(want['notes']))}")

    # Vias of the pins, by their definitions
    # A via of the tech LEF has no definition here and is compared by name.
    for via in sorted(used_vias):
        if built_vias.get(via) != reference_vias.get(via):
            faults.append(f"via {via}, placed in pins, is defined differently from the reference")

    # Blockages
    have_obs, want_obs = set(built["obs"]), set(reference["obs"])
    if have_obs != want_obs:
        notes.append(f"OBS differs: shapes added {len(have_obs - want_obs)}, removed {len(want_obs - have_obs)} "
                     f"({len(have_obs)} in the built LEF, {len(want_obs)} in the reference)")
    return faults, notes, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the built LEF")
    parser.add_argument("--reference", default="views/1.0/mau_top.lef", help="the LEF of release 1.0")
    parser.add_argument("--macro", default="mau_top", help="the block's macro")
    parser.add_argument("--report", default="build/reports/lef_pins.txt", help="report file")
    args = parser.parse_args()

    faults = []
    notes = []
    counts = {"pins": 0, "shapes": 0}
    try:
        say(f"reading {args.reference}")
        reference, reference_vias = read_lef(args.reference, args.macro)
        say(f"reference: {len(reference['pins'])} pins")
        say(f"reading {args.lef}")
        built, built_vias = read_lef(args.lef, args.macro)
        say(f"built: {len(built['pins'])} pins")
        faults, notes, counts = compare(built, reference, built_vias, reference_vias)
    except (LefError, OSError, UnicodeDecodeError) as error:
        faults.append(f"cannot check: {error}")
    say(f"{counts['pins']} pins and {counts['shapes']} shapes compared")

    # Report
    lines = [f"Pins of {args.macro} against the reference LEF", "",
             f"built: {args.lef}", f"reference: {args.reference}", "",
             f"pins compared: {counts['pins']}", f"shapes compared: {counts['shapes']}", ""]
    if notes:
        lines += ["Notes"] + [f"  {note}" for note in notes] + [""]
    lines += ["Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(f"report {report}")

    for note in notes:
        say(f"note {note}")
    for fault in faults:
        say(f"FAIL {fault}")
    say("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
