#!/usr/bin/env python3
"""Job file of the equivalence checker"""

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hold", default="", help="input ports held at 0")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600", help="budget in seconds")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # An x of the reference may take any value only where the RTL leaves it open
    kinds = set()
    for line in pathlib.Path(args.findings).read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    held = args.hold.split()
    if held:
        lines.append("constants: {" + ", ".join(f"{port}: 0" for port in held) + "}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
