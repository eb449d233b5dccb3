#!/usr/bin/env python3
"""Flat timing across the stage and the top"""

import argparse
import pathlib

import flat_common
from flat_common import CheckError, number, read_table, say

TAG = "flat timing"
SUMMARY = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
BOUNDARY = ("stage", "side", "delay", "slack", "from", "to")
CHIP = ("side", "delay", "slack", "from", "to")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_common.add_arguments(parser, "build/checks/flat_timing")
    parser.add_argument("--modes", default="func,shift,chip",
                        help="modes of the constraints; chip is func with the vector links timed against the chip's clock")
    parser.add_argument("--chip-latency", default="SS=595,TT=444,FF=358",
                        help="the chip's clock latency at the block's pins for each corner, in ps")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners, each with its own parasitics")
    parser.add_argument("--report", default="build/reports/flat_timing.txt", help="report file")
    args = parser.parse_args()

    cases = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    script = pathlib.Path(__file__).with_name("flat_timing.tcl")
    folders, session_faults = flat_common.run_sessions(TAG, args, script, cases)

    # Collect the figures of every session
    lines = ["Flat timing of mau_top with four mau_stage copies", "",
             f"stage: {args.stage}", f"top: {args.top}", f"constraints: {args.sdc}", ""]
    faults = list(session_faults)
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    crossings = []
    links = []
    for mode, corner in cases:
        folder = folders[(mode, corner)]
        rows = read_table(folder / "summary.tsv", ("name", "value"))
        figures = {row["name"]: number(row["value"], folder / "summary.tsv") for row in rows}
        if set(figures) != set(SUMMARY):
            raise CheckError(f"{folder}/summary.tsv lacks {sorted(set(SUMMARY) - set(figures))}")
        lines.append(f"{mode:<6} {corner:<6} {figures['setup_wns']:>10.1f} {figures['setup_tns']:>12.1f} "
                     f"{figures['hold_wns']:>10.1f} {figures['hold_tns']:>12.1f}")
        say(TAG, f"{mode} {corner}: setup {figures['setup_wns']:.1f} ps (TNS {figures['setup_tns']:.1f}), "
                 f"hold {figures['hold_wns']:.1f} ps (TNS {figures['hold_tns']:.1f})")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                faults.append(f"{check} misses by {-figures[f'{check}_wns']:.1f} ps in {mode} at {corner}")
        if mode == "chip":
            for row in read_table(folder / "chip.tsv", CHIP):
                check = "setup" if row["delay"] == "max" else "hold"
                if row["slack"] == "none":
                    faults.append(f"no timed path of the chip's clock at the {row['side']} ({check}, {corner})")
                    continue
                slack = number(row["slack"], folder / "chip.tsv")
                links.append((corner, row, check, slack))
                if slack < 0:
                    faults.append(f"{check} at the {row['side']} misses the chip's clock by {-slack:.1f} ps at {corner}")
        for row in read_table(folder / "boundaries.tsv", BOUNDARY):
            if row["slack"] == "none":
                faults.append(f"no timed path through the {row['side']} of {row['stage']} ({row['delay']}, {mode} {corner})")
                continue
            crossings.append((mode, corner, row, number(row["slack"], folder / "boundaries.tsv")))

    # Vector links against the chip's clock
    if links:
        lines += ["", f"Vector links against the chip's clock at {args.chip_latency} ps", ""]
        lines.append(f"{'corner':<6} {'ports':<8} {'check':<6} {'slack':>9}  startpoint -> endpoint")
        for corner, row, check, slack in links:
            lines.append(f"{corner:<6} {row['side']:<8} {check:<6} {slack:>9.1f}  {row['from']} -> {row['to']}")
            say(TAG, f"chip clock {corner} {row['side']} {check}: {slack:.1f} ps")

    # Paths across the stage boundaries
    lines += ["", "Worst paths through the stage boundaries (ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'pins':<18} {'check':<6} {'slack':>9}  startpoint -> endpoint")
    for mode, corner, row, slack in crossings:
        check = "setup" if row["delay"] == "max" else "hold"
        pins = f"{row['stage']} {row['side']}"
        lines.append(f"{mode:<6} {corner:<6} {pins:<18} {check:<6} {slack:>9.1f}  {row['from']} -> {row['to']}")
    if crossings:
        worst = {check: min((item for item in crossings if item[2]["delay"] == delay), key=lambda item: item[3])
                 for check, delay in (("setup", "max"), ("hold", "min"))}
        for check, (mode, corner, row, slack) in worst.items():
            say(TAG, f"worst {check} across a boundary: {slack:.1f} ps, {row['from']} -> {row['to']} ({mode} {corner})")

    # Worst paths of each session
    for mode, corner in cases:
        folder = folders[(mode, corner)]
        names = ("setup_paths.txt", "hold_paths.txt", "boundary_paths.txt") + (("chip_paths.txt",) if mode == "chip" else ())
        for name in names:
            text = flat_common.need_file(folder / name, "path report").read_text()
            lines += ["", f"{name[:-4].replace('_', ' ')}, {mode} at {corner}", text.rstrip()]

    lines += ["", "Verdict: " + ("FAIL" if faults else "PASS")] + [f"  {fault}" for fault in faults]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(TAG, f"report {report}")
    for fault in faults:
        say(TAG, f"FAIL {fault}")
    say(TAG, "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    flat_common.main_guard(TAG, main)
