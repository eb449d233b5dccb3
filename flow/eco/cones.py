#!/usr/bin/env python3
"""Logic cones of a functional ECO"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

# Simulated patterns, one bit each
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# A net is reused only if it toggles in this many patterns either way, so
# that two rare signals that both read 0 are never taken for the same.
REUSE_MINIMUM = 16

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False


def group_body(text, start):
    """Give the body of the group whose brace opens just before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_open != -1 and next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return text[start:index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell = LibertyCell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.add(pin.group(2))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells[cell.name] = cell
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    return compile(expression(), text, "eval")


# Netlist

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.parse(Path(path).read_text())

    def bits(self, tokens, index):
        """Read one connection expression; give its bits, most significant first."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                more, index = self.bits(tokens, index)
                bits += more
            return bits, index + 1
        constant = re.fullmatch(r"(\d+)'([bhBH])([0-9a-fA-F_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) in "bB" else 16)
            return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))], index + 1
        name = token[1:] if token.startswith("\\") else token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 5
            return [f"{name}[{msb}]"], index + 3
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index
        return [name], index

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        index = tokens.index(";") + 1
        while index < len(tokens):
            token = tokens[index]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                index += 1
                vector = None
                if tokens[index] == "[":
                    vector = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(tokens[index].lstrip("\\"))
                    index += 1
                for name in names:
                    if vector:
                        self.vectors[name] = vector
                    bits = self.bits([name], 0)[0]
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
                index += 1
            elif token == "assign":
                left, index = self.bits(tokens, index + 1)
                right, index = self.bits(tokens, index + 1)
                self.assigns += list(zip(left, right))
                index += 1
            else:
                instance = Instance(token, tokens[index + 1].lstrip("\\"))
                index += 3
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                        continue
                    bits, index = self.bits(tokens, index)
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for number, bit in enumerate(reversed(bits)):
                            instance.pins[f"{pin}[{number}]"] = bit
                    index += 1
                self.instances.append(instance)
                index += 2


# Logic

class Logic:
    """Nets, drivers and simulated values of a netlist."""

    def __init__(self, netlist, cells, seed, held):
        self.netlist = netlist
        self.held = held
        self.cells = cells
        self.seed = seed
        self.driver = {}
        self.loads = {}
        self.endpoints = {}
        self.values = {}
        self.alias = {}

        for left, right in netlist.assigns:
            self.alias[left] = right
        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
                    if cell.sequential:
                        self.endpoints[f"{instance.name}/{pin}"] = net
        for port in netlist.outputs:
            self.endpoints[f"port/{port}"] = self.resolve(port)
        self.functions = {}
        self.simulate()

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def leaf_value(self, name):
        if name in self.held:
            return MASK if self.held[name] else 0
        generator = random.Random(f"{self.seed}:{name}")
        return generator.getrandbits(PATTERNS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.values[current] = MASK if current == "const1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf_value(f"port/{current}")
                stack.pop()
                continue
            instance, pin = driver
            cell = self.cells[instance.master]
            if cell.sequential:
                self.values[current] = self.leaf_value(f"{instance.name}/{pin}")
                stack.pop()
                continue
            inputs = {name: self.resolve(instance.pins[name]) for name in cell.inputs if name in instance.pins}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: self.values[input_net] for name, input_net in inputs.items()}
            function = self.functions.setdefault(instance.master + "/" + pin, compile_function(cell.outputs[pin]))
            self.values[current] = eval(function, {"MASK": MASK, "pins": pins})
            stack.pop()
        return self.values[net]

    def simulate(self):
        for net in list(self.driver) + list(self.loads):
            self.value(net)

    def sign(self, rounds):
        """Give each net the hashes of its values over several random rounds."""
        first = self.values
        self.signatures = {net: [hash(value)] for net, value in first.items()}
        for number in range(1, rounds):
            self.seed = f"leaf{number}"
            self.values = {}
            self.simulate()
            for net, value in self.values.items():
                self.signatures.setdefault(net, []).append(hash(value))
        self.values = first
        self.signatures = {net: tuple(hashes) for net, hashes in self.signatures.items()}

    def signature(self, net):
        return self.signatures[self.resolve(net)]


def popular(value):
    ones = value.bit_count()
    return REUSE_MINIMUM <= ones <= PATTERNS - REUSE_MINIMUM


def main():
    parser = argparse.ArgumentParser(description="Find the changed logic cones and write them for the layout")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input port held in functional mode, such as scan_en=0")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="endpoints that the layout adds, such as port/scan_out*")
    parser.add_argument("--rounds", type=int, default=16,
                        help="rounds of simulation that look for changed endpoints; the first also finds nets to reuse")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="cones for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"cones: {len(cells)} cells read from Liberty")
    # Simulate both netlists from the same random leaf values
    # A change that shows only on a narrow condition, such as one opcode with
    # the right magic, needs many patterns, so each net is signed by its values
    # over several rounds. Sign-off's equivalence check proves the result.
    held = {f"port/{hold.split('=')[0]}": int(hold.split("=")[1]) for hold in args.hold}
    layout = Logic(Netlist(args.layout), cells, "leaf0", held)
    patched = Logic(Netlist(args.patched), cells, "leaf0", held)
    layout.sign(args.rounds)
    patched.sign(args.rounds)
    print(f"cones: {len(layout.netlist.instances)} instances in the layout, {len(patched.netlist.instances)} in the patched netlist")

    # Count the cells between each layout net and its registers
    levels = {}

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            driver = layout.driver.get(current)
            if driver is None or cells[driver[0].master].sequential:
                levels[current] = 0
                stack.pop()
                continue
            instance = driver[0]
            inputs = [layout.resolve(instance.pins[pin]) for pin in cells[instance.master].inputs
                      if pin in instance.pins]
            missing = [input_net for input_net in inputs if input_net not in levels]
            if missing:
                stack.extend(missing)
                continue
            levels[current] = 1 + max((levels[input_net] for input_net in inputs), default=0)
            stack.pop()
        return levels[net]

    # Index the layout's nets by value
    by_value = {}
    for net in sorted(layout.values):
        value = layout.values[net]
        if net.startswith("const") or not popular(value):
            continue
        by_value.setdefault(layout.signatures[net], []).append(net)

    # Compare every endpoint that both netlists have
    changed = []
    missing = []
    for endpoint, net in sorted(patched.endpoints.items()):
        if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in args.skip):
            continue
        if endpoint not in layout.endpoints:
            missing.append(endpoint)
            continue
        if patched.signature(net) != layout.signature(layout.endpoints[endpoint]):
            changed.append(endpoint)
    if missing:
        print(f"cones: {len(missing)} endpoints of the patched netlist are not in the layout, such as {missing[:5]}")
        sys.exit(1)
    print(f"cones: {len(changed)} endpoints changed over {args.rounds} rounds of {PATTERNS} patterns")
    if not changed:
        # An ECO whose netlist changes nothing was handed the wrong netlist
        sys.exit("cones: no endpoint of the patched netlist differs from the layout's")

    # Find the layout's net at each leaf pin
    leaf_nets = {}
    for net, (instance, pin) in layout.driver.items():
        if cells[instance.master].sequential:
            leaf_nets[f"{instance.name}/{pin}"] = net

    # Copy each changed cone, reusing layout nets of equal value
    # Of several equal nets, the one nearest the endpoint in its old cone is
    # taken, so that the hold buffers already on that path stay in use, and
    # else the one with the fewest cells behind it.
    copied = []
    made = {}
    old_cone = {}

    def trace_old_cone(net):
        old_cone.clear()
        level = [layout.resolve(net)]
        depth = 0
        while level and depth < 12:
            following = []
            for current in level:
                if current in old_cone:
                    continue
                old_cone[current] = depth
                driver = layout.driver.get(current)
                if driver and not cells[driver[0].master].sequential:
                    instance = driver[0]
                    for input_pin in cells[instance.master].inputs:
                        if input_pin in instance.pins:
                            following.append(layout.resolve(instance.pins[input_pin]))
            level = following
            depth += 1

    def layout_net(net):
        net = patched.resolve(net)
        if net not in made:
            made[net] = find_or_copy(net)
        return made[net]

    def find_or_copy(net):
        driver = patched.driver.get(net)
        if net in ("const0", "const1"):
            return copy_tie(net)
        if driver is None:
            if net not in layout.values:
                sys.exit(f"cones: input {net} of the patched netlist is not in the layout")
            return net
        instance, pin = driver
        if cells[instance.master].sequential:
            leaf = f"{instance.name}/{pin}"
            if leaf not in leaf_nets:
                sys.exit(f"cones: leaf {leaf} of the patched netlist is not in the layout")
            return leaf_nets[leaf]
        signature = patched.signature(net)
        if signature in by_value:
            candidates = by_value[signature]
            return min(candidates, key=lambda candidate: (old_cone.get(candidate, 99), level(candidate)))
        return copy_driver(instance, pin)

    def copy_tie(net):
        number = len(copied)
        output = f"{args.prefix}net{number}"
        if net == "const1":
            copied.append((f"{args.prefix}{number}", "TIEHIx1_ASAP7_75t_R", {"H": output}))
        else:
            copied.append((f"{args.prefix}{number}", "TIELOx1_ASAP7_75t_R", {"L": output}))
        return output

    def copy_driver(instance, pin):
        cell = cells[instance.master]
        number = len(copied)
        connections = {}
        copied.append((f"{args.prefix}{number}", instance.master, connections))
        for output in sorted(cell.outputs):
            used = output == pin or patched.resolve(instance.pins.get(output, "")) in patched.loads
            if output in instance.pins and used:
                connections[output] = f"{args.prefix}net{number}_{output}"
                made[patched.resolve(instance.pins[output])] = connections[output]
        for input_pin in sorted(cell.inputs):
            if input_pin in instance.pins:
                connections[input_pin] = layout_net(instance.pins[input_pin])
        return connections[pin]

    reconnect = []
    for endpoint in changed:
        instance_name, pin = endpoint.rsplit("/", 1)
        trace_old_cone(layout.endpoints[endpoint])
        reconnect.append((instance_name, pin, layout_net(patched.endpoints[endpoint])))

    # Write the cones for the layout script
    with open(args.tcl, "w") as handle:
        handle.write(f"# Cones of the ECO, written by flow/eco/cones.py from {args.patched}\n")
        handle.write("set eco_cells {\n")
        for name, master, connections in copied:
            pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in connections.items())
            handle.write(f"  {{{{{name}}} {master} {{{pairs}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for instance_name, pin, net in reconnect:
            handle.write(f"  {{{{{instance_name}}} {{{pin}}} {{{net}}}}}\n")
        handle.write("}\n")

    # Report the changed endpoints by register group
    groups = {}
    for endpoint in changed:
        group = re.sub(r"\[\d+\]", "[*]", endpoint)
        groups[group] = groups.get(group, 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"patched netlist: {args.patched}\nlayout netlist: {args.layout}\n")
        handle.write(f"changed endpoints: {len(changed)}\ncells copied: {len(copied)}\n\n")
        for group, count in sorted(groups.items()):
            handle.write(f"{count:5d}  {group}\n")
    print(f"cones: {len(copied)} cells copied into {len(reconnect)} endpoints; report in {args.report}")


if __name__ == "__main__":
    main()
