#!/usr/bin/env python3
"""Places of the spare groups"""

import argparse
import heapq
import math
import sys


def read_points(path):
    points = []
    with open(path) as stream:
        for line in stream:
            x, y = line.split()
            points.append((float(x), float(y)))
    return points


def read_boxes(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            boxes.append(tuple(float(value) for value in line.split()))
    return boxes


def inside(point, boxes, margin):
    return any(box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin
               for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="centres of the flip-flops and logic gates")
    parser.add_argument("--keep-out", required=True, help="boxes where no group may stand")
    parser.add_argument("--reach", type=float, required=True, help="distance from any cell to its nearest group, um")
    parser.add_argument("--grid", type=float, default=2.0, help="grid of candidate places, um")
    parser.add_argument("--group-area", type=float, required=True, help="area of one group, um2")
    parser.add_argument("--cell-area", type=float, required=True, help="standard-cell area before the spares, um2")
    parser.add_argument("--share", type=float, required=True, help="least share of the spares in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_points(args.cells)
    keep_out = read_boxes(args.keep_out)
    print(f"spare_sites: {len(cells)} cells, {len(keep_out)} boxes kept out")

    # Move cells that global placement left over a macro to its nearest edge
    # Legalizing takes them there, and a group must reach them where they land.
    moved = 0
    for index, cell in enumerate(cells):
        for _ in range(len(keep_out)):
            box = next((box for box in keep_out if inside(cell, [box], 0.0)), None)
            if box is None:
                break
            x, y = cell
            exits = [(box[0] - 0.5 - x, 0.0), (box[2] + 0.5 - x, 0.0), (0.0, box[1] - 0.5 - y), (0.0, box[3] + 0.5 - y)]
            dx, dy = min(exits, key=lambda step: abs(step[0]) + abs(step[1]))
            cell = (x + dx, y + dy)
        if cell != cells[index]:
            cells[index] = cell
            moved += 1
    print(f"spare_sites: {moved} cells over a macro or keep-out taken to its edge")

    # Candidates on a grid under the cells
    candidates = sorted({(round(x / args.grid) * args.grid, round(y / args.grid) * args.grid) for x, y in cells})
    candidates = [point for point in candidates if not inside(point, keep_out, 0.0)]
    bucket = args.reach
    buckets = {}
    for index, (x, y) in enumerate(cells):
        buckets.setdefault((math.floor(x / bucket), math.floor(y / bucket)), []).append(index)

    def covered(point):
        kx, ky = math.floor(point[0] / bucket), math.floor(point[1] / bucket)
        found = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((kx + dx, ky + dy), ()):
                    x, y = cells[index]
                    if (x - point[0]) ** 2 + (y - point[1]) ** 2 <= args.reach ** 2:
                        found.add(index)
        return found

    cover = [covered(point) for point in candidates]

    # Cover every cell, greedily
    left = set(range(len(cells)))
    sites = []
    heap = [(-len(found), index) for index, found in enumerate(cover)]
    heapq.heapify(heap)
    reachable = set().union(*cover)
    if len(reachable) < len(cells):
        print(f"spare_sites: {len(cells) - len(reachable)} cells out of reach of any candidate, left to the check")
        left &= reachable
    while left:
        stale, best = heapq.heappop(heap)
        gain = cover[best] & left
        if not gain:
            continue
        if heap and len(gain) < -heap[0][0]:
            heapq.heappush(heap, (-len(gain), best))
            continue
        sites.append(candidates[best])
        left -= gain
    print(f"spare_sites: {len(sites)} groups bring every cell within {args.reach:g} um")

    # Add groups where the spares stand thinnest until they reach their share
    def share(count):
        area = count * args.group_area
        return 100 * area / (args.cell_area + area)

    while share(len(sites)) < args.share:
        far = max(candidates, key=lambda point: min(math.dist(point, site) for site in sites))
        sites.append(far)
    print(f"spare_sites: {len(sites)} groups, {share(len(sites)):.2f}% of the standard-cell area")

    with open(args.out, "w") as stream:
        for x, y in sites:
            stream.write(f"{x:.3f} {y:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
