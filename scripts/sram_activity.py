#!/usr/bin/env python3
"""SRAM clock gate activity in the bench's workload run"""

import argparse
import pathlib
import re
import sys

import sim_common

GATE_LINE = re.compile(r"^SRAM gate (\S+) cycles (\d+) enabled (\d+) unknown (\d+) edges (\d+)\s*$")
BANK_PATH = re.compile(r"\.u_stage(\d)\.u_bank(\d)\.u_clock_gate\.")
QUEUE_PATH = re.compile(r"\.g_ram\[(\d)\]\.u_ram\.u_(write|read)_gate\.")
STAGES = 4
BANKS = 8
QUEUE_RAMS = 5
NORTH_RAMS = 3
KIT_LIBS = sim_common.KIT / "lib" / "NLDM"


def clock_energy(name, pin):
    """Energy of one rising and one falling edge at the SRAM's clock pin, in pJ."""
    path = sim_common.need_file(KIT_LIBS / f"{name}.lib", "SRAM Liberty")
    text = path.read_text()
    start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*{{", text)
    if not start:
        raise sim_common.SimulationError(f"{path}: no pin {pin}")
    energies = []
    for kind in ("rise_power", "fall_power"):
        found = re.compile(rf"{kind}\s*\([^)]*\)\s*{{[^}}]*?values\s*\(\s*\"([^\"]+)\"").search(text, start.end())
        if not found:
            raise sim_common.SimulationError(f"{path}: no {kind} on pin {pin}")
        energies.append(max(float(value) for value in found.group(1).split(",")))
    return sum(energies)


def read_gates(log):
    """Gate counts from a log, keyed by the SRAM they clock."""
    gates = {}
    faults = []
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("SRAM gate"):
            continue
        match = GATE_LINE.match(line)
        if not match:
            faults.append(f"cannot read '{line}'")
            continue
        path = match.group(1)
        counts = tuple(int(match.group(number)) for number in (2, 3, 4, 5))
        bank = BANK_PATH.search(path)
        queue = QUEUE_PATH.search(path)
        if bank:
            key = ("bank", int(bank.group(1)), int(bank.group(2)))
        elif queue:
            key = (queue.group(2), int(queue.group(1)))
        else:
            faults.append(f"cannot place '{path}'")
            continue
        if key in gates:
            faults.append(f"two probes report {key}")
        gates[key] = counts
    return gates, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the bench's runs")
    parser.add_argument("--probe", default="scripts/sram_probe.sv", help="gate probe bound into the design")
    parser.add_argument("--simulate", help="simulator command with {files} {top} {seed} {cells} {plusargs}")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run to count")
    parser.add_argument("--log", help="read the counts from this log instead of running the bench")
    parser.add_argument("--scratch", default="build/checks/sram_activity", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    args = parser.parse_args()

    tag = "sram-activity"
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    data = sim_common.design(args.design)
    period_ns = float(data["clocks"][0]["period_ns"])
    bank_pj = clock_energy("fakeram_256x64", "clk")
    queue_pj = clock_energy("fakeregfile_64x64", "wclk")
    if clock_energy("fakeregfile_64x64", "rclk") != queue_pj:
        raise sim_common.SimulationError("the queue SRAM's read and write clocks differ in energy")

    # Run the workload with the probe bound in
    if args.log:
        log = sim_common.need_file(args.log, "log")
        sim_common.say(tag, f"reading {log}")
    else:
        if args.run not in data["bench"]["plusargs"]:
            raise sim_common.SimulationError(f"{args.design} has no bench run '{args.run}'")
        sources = [*data["files"], sim_common.bank_model(scratch), *map(str, sim_common.MACRO_MODELS),
                   *data["bench"]["files"], sim_common.need_file(args.probe, "probe")]
        for name in sim_common.MACRO_MODELS:
            sim_common.need_file(name, "macro model")
        sim_common.need_file(sim_common.CELL_MODELS, "cell models")
        files = sim_common.file_list(scratch, sources)
        words = sim_common.plusarg_words(args.run) + [f"+period_ns={period_ns}"]
        seed = re.search(r"\+seed=(\d+)", args.run)
        log = scratch / "workload.log"
        sim_common.say(tag, f"running {' '.join(words)} on {data['bench']['top']}")
        status = sim_common.simulate(args.simulate, {
            "files": files, "top": data["bench"]["top"], "seed": seed.group(1) if seed else "1",
            "cells": sim_common.CELL_MODELS, "plusargs": words}, log, args.timeout)
        if status != 0:
            print(sim_common.tail(log))
            raise sim_common.SimulationError(f"the run failed (exit {status}), see {log}")

    # Check the counts
    gates, faults = read_gates(log)
    text = pathlib.Path(log).read_text(errors="replace")
    if "BENCH PASS" not in text:
        faults.append("the bench did not pass")
    wanted = [("bank", stage, bank) for stage in range(1, STAGES + 1) for bank in range(BANKS)]
    wanted += [(port, ram) for port in ("write", "read") for ram in range(QUEUE_RAMS)]
    missing = [key for key in wanted if key not in gates]
    if missing:
        faults.append(f"{len(missing)} of {len(wanted)} gates reported nothing, first {missing[0]}")
    cycles = {counts[0] for counts in gates.values()}
    if len(cycles) > 1:
        faults.append(f"the gates counted different runs: {sorted(cycles)} cycles")
    # Cross-check the edges at the SRAM pin
    # A cycle with an unknown enable before reset can also show an edge there.
    for key, (total, enabled, unknown, edges) in sorted(gates.items()):
        if not enabled <= edges <= enabled + unknown + 1:
            faults.append(f"{key}: {enabled} enabled cycles and {unknown} unknown, but {edges} edges at the SRAM pin")
    if faults:
        for fault in faults:
            print(f"  FAIL {fault}")
        print(f"{tag}: FAIL ({len(faults)} faults, log {log})")
        return 1
    total = cycles.pop()
    rate_ghz = 1.0 / period_ns

    # Print each bank
    print(f"  {total} cycles at {period_ns} ns, clock pin energy {bank_pj:.3f} pJ a cycle (bank), "
          f"{queue_pj:.3f} pJ (queue, each port)")
    print("  bank enabled cycles by stage")
    for stage in range(1, STAGES + 1):
        counts = [gates[("bank", stage, bank)][1] for bank in range(BANKS)]
        print(f"    u_stage{stage} " + " ".join(f"{count:>6}" for count in counts))
    unknown = sum(counts[2] for counts in gates.values())
    if unknown:
        print(f"  {unknown} gate cycles with an unknown enable, counted as closed")

    # Sum the groups
    groups = [(f"banks of u_stage{stage}", [("bank", stage, bank) for bank in range(BANKS)], bank_pj)
              for stage in range(1, STAGES + 1)]
    groups.append(("banks, all stages", [("bank", stage, bank) for stage in range(1, STAGES + 1)
                                         for bank in range(BANKS)], bank_pj))
    groups.append(("queue writes, north", [("write", ram) for ram in range(NORTH_RAMS)], queue_pj))
    groups.append(("queue writes, south", [("write", ram) for ram in range(NORTH_RAMS, QUEUE_RAMS)], queue_pj))
    groups.append(("queue reads", [("read", ram) for ram in range(QUEUE_RAMS)], queue_pj))
    print(f"  {'group':<22} {'pins':>4} {'enabled':>9} {'fraction':>8} {'clock mW':>9} {'free-running mW':>16}")
    for name, keys, energy in groups:
        enabled = sum(gates[key][1] for key in keys)
        fraction = enabled / (total * len(keys))
        free = len(keys) * energy * rate_ghz
        print(f"  {name:<22} {len(keys):>4} {enabled:>9} {fraction:>8.4f} {free * fraction:>9.3f} {free:>16.3f}")
    print(f"{tag}: PASS ({len(gates)} gates, {total} cycles)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (sim_common.SimulationError, OSError, ValueError, KeyError) as error:
        print(f"sram-activity: FAIL {error}")
        sys.exit(1)
