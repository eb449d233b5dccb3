#!/usr/bin/env python3
"""List of the hand-off views"""

import argparse
import hashlib
import pathlib
import re
import sys

# What the chip integrator receives, by pattern
EXPECTED = [
    ("mau_top.gds", "block layout with the stages and standard cells merged"),
    ("mau_top.lef", "block abstract"),
    ("mau_top_SS.lib", "block timing view, SS"),
    ("mau_top_TT.lib", "block timing view, TT"),
    ("mau_top_FF.lib", "block timing view, FF"),
    ("mau_top.v", "final netlist of the top"),
    ("mau_stage.v", "final netlist of the stage"),
    ("scan_chains.txt", "scan chains of the block, from scan_in to scan_out"),
    ("spare_map_mau_top.tsv", "spare cells of the top, with their places"),
    ("spare_map_mau_stage.tsv", "spare cells of the stage, with their places"),
    ("spef/mau_top_SS.spef", "top parasitics, SS"),
    ("spef/mau_top_TT.spef", "top parasitics, TT"),
    ("spef/mau_top_FF.spef", "top parasitics, FF"),
    ("spef/mau_stage_SS.spef", "stage parasitics, SS"),
    ("spef/mau_stage_TT.spef", "stage parasitics, TT"),
    ("spef/mau_stage_FF.spef", "stage parasitics, FF"),
    ("sdc/mau_top_func.sdc", "constraints of the func mode"),
    ("sdc/mau_top_shift.sdc", "constraints of the shift mode"),
    ("reports/clock_insertion.txt", "insertion delay from the clk pin"),
    ("reports/monitor_interface.txt", "monitor interface timing"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--gds-log", required=True, help="log of the GDS merge, which names the black boxes")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    missing = []
    rows = []
    for name, what in EXPECTED:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append(f"{name:34} {path.stat().st_size:>12} {digest(path)}  {what}")

    # Black boxes of the layout
    boxes = re.search(r"^def_to_gds: black boxes (.*)$", pathlib.Path(args.gds_log).read_text(), re.M)
    if not boxes:
        sys.exit(f"handoff: {args.gds_log} names no black boxes line")
    text = "Hand-off views of mau_top\n\n" + "\n".join(rows) + "\n\n"
    text += f"Cells without layout in mau_top.gds (black boxes): {boxes.group(1)}\n"
    # Verdict of each report's own check, as the report gives it
    for name, _ in EXPECTED:
        path = folder / name
        if name.startswith("reports/") and name not in missing:
            verdict = re.search(r"^Verdict: (\S+)", path.read_text(errors="replace"), re.M)
            if not verdict:
                sys.exit(f"handoff: {name} gives no verdict")
            text += f"Check of {name}: {verdict.group(1)}\n"
    (folder / "list.txt").write_text(text)
    print(text, end="")
    if missing:
        print(f"handoff: FAIL, missing {' '.join(missing)}")
        sys.exit(1)
    print(f"handoff: {len(rows)} views in {folder}")


if __name__ == "__main__":
    main()
