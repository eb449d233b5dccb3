#!/usr/bin/env python3
"""Scan chains of the whole block, the top's and each stage's"""

import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*mau_stage\s+(\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"\.(scan_in|scan_out)\s*\(\s*\1\s*\[(\d+):(\d+)\]\s*\)")


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            chains.append(fields)
    if not chains:
        sys.exit(f"scan_chains: no chains in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="chain file of the top's stitch")
    parser.add_argument("--stage", required=True, help="chain file of the stage's stitch")
    parser.add_argument("--rtl", required=True, help="the top's RTL, which wires the stages' chains to its ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [" ".join(fields) for fields in read_chains(args.top)]
    stage_chains = read_chains(args.stage)

    # Find the top's ports of each stage's chains
    text = re.sub(r"//[^\n]*", "", pathlib.Path(args.rtl).read_text())
    stages = STAGE.findall(text)
    if not stages:
        sys.exit(f"scan_chains: no mau_stage instance in {args.rtl}")
    for name, body in stages:
        ranges = {kind: (int(high), int(low)) for kind, high, low in PORT.findall(body)}
        if set(ranges) != {"scan_in", "scan_out"} or ranges["scan_in"] != ranges["scan_out"]:
            sys.exit(f"scan_chains: {name} has no matching scan_in and scan_out ranges")
        high, low = ranges["scan_in"]
        if high - low + 1 != len(stage_chains):
            sys.exit(f"scan_chains: {name} takes {high - low + 1} chains, the stage has {len(stage_chains)}")
        for fields in stage_chains:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", fields[0]).group(1))
            port = low + index
            flops = [f"{name}/{flop}" for flop in fields[3:]]
            lines.append(" ".join([f"scan_in[{port}]", f"scan_out[{port}]", fields[2], *flops]))
            print(f"scan_chains: scan_in[{port}] through {name} chain {index}, {fields[2]} flip-flops")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {len(lines)} chains written to {args.out}")


if __name__ == "__main__":
    main()
