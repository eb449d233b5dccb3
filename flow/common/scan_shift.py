#!/usr/bin/env python3
"""Scan shift simulation: testbench, cell models and verdict"""

import argparse
import pathlib
import re
import sys

# The kit's models come in one flavour; the others differ only in the suffix.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
UNIT = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
PERIOD = 10
EXTRA = 200


def read_ports(netlist, top):
    text = netlist.read_text()
    body = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"scan_shift: no module {top} in {netlist}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body.group(1), re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    flavours = sorted(set(FLAVOUR.findall(text)))
    return ports, flavours


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        scan_input, scan_output, length = fields[:3]
        if int(length) != len(fields) - 3:
            sys.exit(f"scan_shift: {scan_input} lists {len(fields) - 3} flip-flops, not {length}")
        chains.append((scan_input, scan_output, int(length)))
    if not chains:
        sys.exit(f"scan_shift: no chains in {path}")
    return chains


def bit_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def write_models(sources, flavours, out):
    """One model file for each flavour, with a unit delay on the flip-flops' outputs.

    The clock tree has no delay in the models, so a flip-flop deeper in the
    tree would take its neighbour's new output in the same edge. A delay of
    one unit on each flip-flop's output keeps the shift to one place a cycle.
    """
    units = {}
    for source in sources:
        text = pathlib.Path(source).read_text()
        for match in UNIT.finditer(text):
            units.setdefault((match.group(1), match.group(2)), match.group(0))
    primitives = [text for (kind, _), text in units.items() if kind == "primitive"]
    modules = []
    for (kind, name), text in units.items():
        if kind != "module":
            continue
        if "altos_dff" in text:
            for output in re.findall(r"^\s*output\s+(\w+)\s*;", text, re.M):
                text = re.sub(r"\b(buf|not)\s*\(\s*" + output + r"\s*,", rf"\1 #1 ({output},", text)
        modules.append(text)
    if not primitives or not modules:
        sys.exit("scan_shift: no cell models read")
    files = []
    path = out / "cell_primitives.v"
    path.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives) + "\n")
    files.append(path)
    for flavour in flavours:
        path = out / f"cells_{flavour}.v"
        text = "\n\n".join(FLAVOUR.sub(f"_ASAP7_75t_{flavour}", module) for module in modules)
        path.write_text("`timescale 1ns/10ps\n" + text + "\n")
        files.append(path)
    return files


def write_bench(top, ports, chains, out):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    count = len(chains)
    longest = max(length for _, _, length in chains)
    cycles = longest + EXTRA
    lengths = ", ".join(str(length) for _, _, length in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "  bit sent [CHAINS][CYCLES];",
        "  int early [CHAINS];",
        "  int wrong [CHAINS];",
        "  int first_known [CHAINS];",
        "  logic [31:0] pattern [CHAINS];",
        "  logic seen;",
        "  logic expected;",
        "  int edges;",
        "  int failed;",
        "",
        "  initial begin",
    ]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("scan_en",) and not name.startswith("scan_in"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 32'h1234_5679 * (chain + 3);",
        "      early[chain] = 0;",
        "      wrong[chain] = 0;",
        "      first_known[chain] = -1;",
        "    end",
        f"    $display(\"scan_shift: %0d chains, %0d cycles, scan_en high\", CHAINS, CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    ]
    # Drive each chain's input from its own pattern register
    for chain, (scan_input, _, _) in enumerate(chains):
        lines += [
            f"      sent[{chain}][cycle] = pattern[{chain}][0];",
            f"      {scan_input} = pattern[{chain}][0];",
            f"      pattern[{chain}] = {{pattern[{chain}][0] ^ pattern[{chain}][10] ^ pattern[{chain}][30] ^ pattern[{chain}][31], pattern[{chain}][31:1]}};",
        ]
    lines += [
        f"      #{PERIOD // 2} clk = 1'b1;",
        f"      #{PERIOD // 2 - 1};",
        "      edges = cycle + 1;",
    ]
    # After n edges a chain of L flip-flops shows the bit sent n - L cycles
    # before, inverted once for each flip-flop, since every stage drives QN.
    for chain, (_, scan_output, _) in enumerate(chains):
        lines += [
            f"      seen = {scan_output};",
            f"      if (edges < LENGTH[{chain}]) begin",
            "        if (seen !== 1'bx) begin",
            f"          if (early[{chain}] == 0) first_known[{chain}] = edges;",
            f"          early[{chain}]++;",
            "        end",
            "      end else begin",
            f"        expected = sent[{chain}][edges - LENGTH[{chain}]] ^ LENGTH[{chain}][0];",
            f"        if (seen !== expected) wrong[{chain}]++;",
            "      end",
        ]
    lines += [
        "      #1 clk = 1'b0;",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (early[chain] == 0 && wrong[chain] == 0) begin",
        "        $display(\"scan_shift: chain %0d pass, %0d flip-flops, %0d bits checked\", chain, LENGTH[chain], CYCLES - LENGTH[chain]);",
        "      end else begin",
        "        $display(\"scan_shift: chain %0d FAIL, %0d flip-flops expected, output known after %0d edges, %0d of %0d bits wrong\",",
        "                 chain, LENGTH[chain], first_known[chain], wrong[chain], CYCLES - LENGTH[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed) $error(\"scan_shift: %0d chains failed\", failed);",
        "    else $display(\"scan_shift: PASS\");",
        "    $finish;",
        "  end",
        "",
        "  initial clk = 1'b0;",
        "",
        "endmodule",
    ]
    path = out / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def bench(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist)
    ports, flavours = read_ports(netlist, args.top)
    for name in ("clk", "scan_en"):
        if name not in ports:
            sys.exit(f"scan_shift: {args.top} has no port {name}")
    chains = read_chains(pathlib.Path(args.chains))
    scan_ports = [name for name in ports if name.startswith(("scan_in", "scan_out"))]
    for scan_input, scan_output, length in chains:
        for name in (scan_input, scan_output):
            base = name.split("[")[0]
            if base not in scan_ports or bit_index(name) >= ports[base][1]:
                sys.exit(f"scan_shift: {args.top} has no port {name}")
        print(f"scan_shift: {scan_input} to {scan_output}, {length} flip-flops")
    models = write_models(args.cells, flavours, out)
    testbench = write_bench(args.top, ports, chains, out)
    files = [*map(str, models), *args.macros, str(netlist.resolve()), str(testbench)]
    (out / "files.f").write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n")
    print(f"scan_shift: testbench and file list in {out}, cell flavours {' '.join(flavours)}")


def check(args):
    chains = read_chains(pathlib.Path(args.chains))
    log = pathlib.Path(args.log)
    if not log.is_file():
        sys.exit(f"scan_shift: no log {log}")
    text = log.read_text()
    passed = set(int(chain) for chain in re.findall(r"scan_shift: chain (\d+) pass", text))
    for line in re.findall(r"scan_shift: chain \d+ .*", text):
        print(line)
    missing = [index for index in range(len(chains)) if index not in passed]
    if missing or "scan_shift: PASS" not in text:
        sys.exit(f"scan_shift: FAIL, chains {missing or 'all'} not shown passing in {log}")
    print(f"scan_shift: PASS, {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bench", help="write the testbench, cell models and file list")
    writer.add_argument("--top", required=True)
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--chains", required=True, help="chain file of the stitch")
    writer.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    writer.add_argument("--macros", nargs="*", default=[], help="models of the macros")
    writer.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="read the simulator's log")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    bench(args) if args.command == "bench" else check(args)


if __name__ == "__main__":
    main()
