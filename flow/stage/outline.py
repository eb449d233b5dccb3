#!/usr/bin/env python3
"""Stage outline from the cell area of synthesis"""

import argparse
import math
import pathlib
import re

# Figures of the floorplan
UTILIZATION = 0.53          # cells and taps over the rows, which leave out the banks and their halos
GROWTH = 0.185              # hold buffers, repair and clock tree through layout, measured on the routed stage
TAPS = 0.010                # tap cells, a share of the rows
SCAN_DELTA = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.37908 - 0.30618, "DFFHQNx3": 0.39366 - 0.32076}
BANK = (16.72, 42.0)        # fakeram_256x64, width and height in um
BANK_STEP = 43.2            # bank pitch in a column: 42 um and a gap, in steps of 2.16 um
HALO = 1.08                 # row-free ring around the columns
ROWS_BESIDE = 2.16          # least rows above and below the columns
MARGIN = 1.08               # die edge to core
ROW = 0.27
SITE = 0.054

# Hold buffers beside the bank pins
BANK_INPUTS = 74            # data, address, write and enable pins
HOLD_BUFFERS = 5            # for each input, about 50 ps at every corner
BUFFER_WIDTH = 0.27         # BUFx2
PIN_STRIP = 3.24            # soft blockage beside each column's pins

# The block around four stages: channels, monitor gap and end regions
ASPECT = 2.2
CHANNELS_WIDE = 2 * 12.0    # plain channels between stages 1-2 and 3-4
GAP_WIDE = 40.0             # monitor gap between stages 2 and 3
REGIONS_WIDE = 50.0         # west and east regions together
CHANNELS_HIGH = 2 * 12.0    # north and south channels
EDGE_HIGH = 6.0             # block margins above and below


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell usage report of synthesis")
    parser.add_argument("output")
    args = parser.parse_args()

    logic_area, flops, scan_delta, cells = 0.0, 0, 0.0, 0
    for line in pathlib.Path(args.cells).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if "_ASAP7_" not in cell:
            continue
        cells += count
        logic_area += area
        kind = cell.split("_")[0]
        if kind in SCAN_DELTA:
            flops += count
            scan_delta += count * SCAN_DELTA[kind]
        elif kind.startswith("DFF"):
            raise SystemExit(f"outline: {cell} has no scan twin")

    placed_area = (logic_area + scan_delta) * (1 + GROWTH)
    rows_area = placed_area / (UTILIZATION - TAPS)
    column_width = 2 * BANK[0] + 2 * HALO
    column_height = 3 * BANK_STEP + BANK[1] + 2 * HALO
    core_area = rows_area + column_width * column_height

    # Block aspect: (4 W + wide extras) / (H + high extras) = ASPECT with W H = core area
    wide = CHANNELS_WIDE + GAP_WIDE + REGIONS_WIDE
    high = CHANNELS_HIGH + EDGE_HIGH
    # ASPECT H^2 + (ASPECT high - wide) H - 4 A = 0
    a, b, c = ASPECT, ASPECT * high - wide, -4 * core_area
    core_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = max(core_height, column_height + 2 * ROWS_BESIDE)
    core_width = core_area / core_height

    die_height = snap(core_height + 2 * MARGIN, 2 * ROW)
    die_width = snap(core_width + 2 * MARGIN, 8 * SITE)
    block_width = 4 * die_width + wide
    block_height = die_height + high

    rows_per_bank = BANK[1] / ROW
    hold_width = BANK_INPUTS * HOLD_BUFFERS * BUFFER_WIDTH / rows_per_bank

    text = f"""Stage outline from synthesis

Synthesis: {cells} standard cells, {flops} flip-flops, {logic_area:.1f} um2
Scan swap: +{scan_delta:.1f} um2 (DFFHQN to SDFH)
Placed and routed cells: ({logic_area:.1f} + {scan_delta:.1f}) x {1 + GROWTH:.2f} = {placed_area:.1f} um2
Rows at {UTILIZATION:.0%} utilization with taps of {TAPS:.1%}: {rows_area:.1f} um2
Bank columns with halos: {column_width:.2f} x {column_height:.2f} = {column_width * column_height:.1f} um2
Core: {core_area:.1f} um2
Aspect: (4 W + {wide:.0f}) / (H + {high:.0f}) = {ASPECT}, with H at least {column_height + 2 * ROWS_BESIDE:.2f} um for rows above and below, so core {core_width:.2f} x {core_height:.2f} um
Die, snapped to sites and row pairs with {MARGIN} um margins: {die_width:.3f} x {die_height:.2f} um
Block: {block_width:.1f} x {block_height:.1f} um, {block_width / block_height:.2f} to 1
Hold buffers: {BANK_INPUTS} inputs x {HOLD_BUFFERS} x {BUFFER_WIDTH} um over {rows_per_bank:.0f} rows = {hold_width:.2f} um of each row beside a bank, in a pin strip of {PIN_STRIP} um
"""
    pathlib.Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
