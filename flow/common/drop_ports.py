#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port that becomes a wire")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
    kept = [name for name in ports if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # Declare each dropped port as a wire of the same width
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} is a wire in {args.output}")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
