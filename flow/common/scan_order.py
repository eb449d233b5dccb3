#!/usr/bin/env python3
"""Scan chain order by clock leaf"""

import argparse
import math
import sys


def read_flops(path):
    flops = {}
    with open(path) as stream:
        for line in stream:
            name, x, y, leaf, fast, slow = line.split()
            flops[name] = {"x": float(x), "y": float(y), "leaf": leaf, "ff": float(fast), "ss": float(slow)}
    return flops


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                chains.append({"in": fields[0], "out": fields[1], "flops": fields[3:]})
    return chains


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            name, x, y = line.split()
            ports[name] = (float(x), float(y))
    return ports


def lengths_for(total, parities):
    """Near-equal chain lengths that keep each chain's parity."""
    count = len(parities)
    if total % 2 != sum(parities) % 2:
        raise SystemExit(f"scan_order: {total} flip-flops cannot fill chains of parities {parities}")
    share = total / count
    lengths = [min((length for length in (math.floor(share) - 1, math.floor(share), math.ceil(share),
                                          math.ceil(share) + 1) if length % 2 == parity),
                   key=lambda length: abs(length - share)) for parity in parities]
    while sum(lengths) < total:
        lengths[lengths.index(min(lengths))] += 2
    while sum(lengths) > total:
        lengths[lengths.index(max(lengths))] -= 2
    return lengths


def units_of(names):
    """Flip-flops in units: a synchronizer's two stages form one unit, first stage first."""
    present = set(names)
    paired = set()
    units = []
    for name in names:
        if name in paired:
            continue
        if ".meta" in name:
            second = name.replace(".meta", ".sync_out")
            if second not in present:
                raise SystemExit(f"scan_order: {name} has no second stage {second}")
            units.append([name, second])
            paired.update((name, second))
        elif ".sync_out" in name and name.replace(".sync_out", ".meta") in present:
            continue
        else:
            units.append([name])
            paired.add(name)
    return units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place(flops, unit):
    return (flops[unit[0]]["x"], flops[unit[0]]["y"])


def order_leaf(flops, units, here):
    """Nearest neighbour through one leaf's units, from the point where the chain enters."""
    left = list(units)
    order = []
    while left:
        best = min(left, key=lambda unit: distance(here, place(flops, unit)))
        left.remove(best)
        order.append(best)
        here = place(flops, best)
    return order, here


def order_chain(flops, leaves, band, start, end):
    """Leaves of one chain, up the west half and down the east half in bands of rows.

    Within a band the leaves run from the latest clock to the earliest at FF,
    so that a step to a later leaf happens only where a band begins.
    """
    if not leaves:
        return []
    middle = sorted(leaf["x"] for leaf in leaves)[len(leaves) // 2]
    west = [leaf for leaf in leaves if leaf["x"] < middle]
    east = [leaf for leaf in leaves if leaf["x"] >= middle]
    if start[0] > end[0]:
        west, east = east, west
    sequence = []
    for half, upward in ((west, True), (east, False)):
        bands = {}
        for leaf in half:
            bands.setdefault(math.floor(leaf["y"] / band), []).append(leaf)
        for key in sorted(bands, reverse=not upward):
            sequence.extend(sorted(bands[key], key=lambda leaf: -leaf["ff"]))
    order = []
    here = start
    for leaf in sequence:
        part, here = order_leaf(flops, leaf["units"], here)
        order.extend(part)
    return order


def leaves_of(flops, units):
    leaves = {}
    for unit in units:
        leaf = leaves.setdefault(flops[unit[0]]["leaf"], {"units": [], "name": flops[unit[0]]["leaf"]})
        leaf["units"].append(unit)
    for leaf in leaves.values():
        members = [name for unit in leaf["units"] for name in unit]
        leaf["x"] = sum(flops[name]["x"] for name in members) / len(members)
        leaf["y"] = sum(flops[name]["y"] for name in members) / len(members)
        leaf["ff"] = sum(flops[name]["ff"] for name in members) / len(members)
        leaf["ss"] = sum(flops[name]["ss"] for name in members) / len(members)
    return list(leaves.values())


def split(flops, units, lengths):
    """Cut the units, west to east by leaf, into chains of the given lengths."""
    leaves = sorted(leaves_of(flops, units), key=lambda leaf: (leaf["x"], leaf["y"]))
    queue = [unit for leaf in leaves for unit in sorted(leaf["units"], key=lambda unit: place(flops, unit))]
    groups = []
    for length in lengths:
        group = []
        size = 0
        while size < length:
            if not queue:
                raise SystemExit("scan_order: ran out of flip-flops")
            pick = 0
            if size + len(queue[pick]) > length:
                pick = next((index for index, unit in enumerate(queue) if len(unit) == 1), None)
                if pick is None:
                    raise SystemExit("scan_order: cannot fill a chain to its length")
            unit = queue.pop(pick)
            group.append(unit)
            size += len(unit)
        groups.append(group)
    if queue:
        raise SystemExit(f"scan_order: {len(queue)} units left over")
    return groups


def end_on_single(order):
    """Move a synchronizer off the end of a chain."""
    if len(order[-1]) == 1:
        return order
    for index in range(len(order) - 2, -1, -1):
        if len(order[index]) == 1:
            unit = order.pop(index)
            order.append(unit)
            return order
    raise SystemExit("scan_order: a chain holds synchronizers only")


def steps(flops, order, corner, margin):
    """Steps onto a later leaf, by more than the margin, at one corner."""
    names = [name for unit in order for name in unit]
    between = 0
    late = 0
    for first, second in zip(names, names[1:]):
        if flops[first]["leaf"] == flops[second]["leaf"]:
            continue
        between += 1
        if flops[second][corner] - flops[first][corner] > margin:
            late += 1
    return between, late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="flip-flop, x, y, leaf, FF and SS arrival, one a line")
    parser.add_argument("--chains", required=True, help="chains as stitched before the tree")
    parser.add_argument("--ports", required=True, help="scan port places")
    parser.add_argument("--parity", required=True, help="each chain's length parity, such as 'odd odd even'")
    parser.add_argument("--band", type=float, default=10.0, help="band of rows in um")
    parser.add_argument("--margin", type=float, default=0.0, help="lateness counted as a late step, in ps")
    parser.add_argument("--out", required=True, help="new chains")
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chains = read_chains(args.chains)
    ports = read_ports(args.ports)
    names = [name for chain in chains for name in chain["flops"]]
    if sorted(names) != sorted(flops):
        raise SystemExit("scan_order: the chains and the flip-flop table differ")
    parities = [{"odd": 1, "even": 0}[word] for word in args.parity.split()]
    if len(parities) != len(chains):
        raise SystemExit(f"scan_order: {len(parities)} parities for {len(chains)} chains")

    lengths = lengths_for(len(names), parities)
    groups = split(flops, units_of(names), lengths)
    print(f"scan_order: {len(names)} flip-flops in {len(chains)} chains of {lengths}")

    lines = []
    for chain, group in zip(chains, groups):
        leaves = leaves_of(flops, group)
        order = end_on_single(order_chain(flops, leaves, args.band, ports[chain["in"]], ports[chain["out"]]))
        members = [name for unit in order for name in unit]
        wire = sum(distance((flops[a]["x"], flops[a]["y"]), (flops[b]["x"], flops[b]["y"]))
                   for a, b in zip(members, members[1:]))
        between, late_ff = steps(flops, order, "ff", args.margin)
        _, late_ss = steps(flops, order, "ss", args.margin)
        print(f"scan_order: {chain['in']} {len(members)} flip-flops on {len(leaves)} leaves, "
              f"{between} steps between leaves, {late_ff} onto a later leaf at FF and {late_ss} at SS, "
              f"{wire:.0f} um")
        lines.append(" ".join([chain["in"], chain["out"], str(len(members))] + members))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
