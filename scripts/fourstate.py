#!/usr/bin/env python3
"""Reset of the top from an unknown start"""

import argparse
import pathlib
import sys

import sim_common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--bench", default="tests/fourstate/mau_fourstate_tb.sv", help="the testbench")
    parser.add_argument("--bench-top", default="mau_fourstate_tb", help="its top module")
    parser.add_argument("--monitor-env", default="tb/tv_monitor_env.sv", help="settings package of the monitor model")
    parser.add_argument("--simulate", required=True, help="four-state simulator command with {files} {top} {seed} {cells} {plusargs}")
    parser.add_argument("--simulate-random", required=True, help="the same, from a random two-state start")
    parser.add_argument("--seeds", default="1,2", help="seeds of the four-state runs")
    parser.add_argument("--random-seeds", default="1,2,3", help="seeds of the random-start runs")
    parser.add_argument("--scratch", default="build/checks/fourstate", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    tag = "fourstate"
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    data = sim_common.design(args.design)
    for name in sim_common.MACRO_MODELS + [args.bench, args.monitor_env]:
        sim_common.need_file(name, "source")
    sim_common.need_file(sim_common.CELL_MODELS, "cell models")
    sources = [*data["files"], sim_common.bank_model(scratch), args.monitor_env, *sim_common.MACRO_MODELS, args.bench]
    files = sim_common.file_list(scratch, sources)

    runs = [("four-state", args.simulate, seed) for seed in args.seeds.split(",") if seed]
    runs += [("random start", args.simulate_random, seed) for seed in args.random_seeds.split(",") if seed]
    faults = []
    for kind, template, seed in runs:
        log = scratch / f"{kind.replace(' ', '_')}_{seed}.log"
        status = sim_common.simulate(template, {"files": files, "top": args.bench_top, "seed": seed,
                                                "cells": sim_common.CELL_MODELS, "plusargs": []}, log, args.timeout)
        text = log.read_text(errors="replace")
        summary = next((line for line in text.splitlines() if line.startswith("fourstate:") and "resets" in line), "no summary")
        passed = status == 0 and "FOURSTATE PASS" in text
        sim_common.say(tag, f"{kind}, seed {seed}: {'pass' if passed else 'FAIL'} ({summary.removeprefix('fourstate: ')})")
        if not passed:
            faults.append(f"{kind}, seed {seed}: exit {status}, see {log}")
            print(sim_common.tail(log))
    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"fourstate: {'FAIL' if faults else 'PASS'} ({len(runs)} runs, {len(faults)} failed)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (sim_common.SimulationError, OSError, ValueError) as error:
        print(f"fourstate: FAIL {error}")
        sys.exit(1)
