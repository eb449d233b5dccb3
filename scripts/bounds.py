#!/usr/bin/env python3
"""Stage and return latency bounds, loop count and queue occupancy in the bench's runs"""

import argparse
import concurrent.futures
import pathlib
import re
import sys

import sim_common

STAGE_LINE = re.compile(r"^LATENCY stage (\S+) vectors (\d+) moves (\d+) cycles (\d+)\s*$")
RETURN_LINE = re.compile(r"^LATENCY return (\S+) vectors (\d+) cycles (\d+) bounded (\d+)\s*$")
LOOP_LINE = re.compile(r"^LOOP count (\S+) largest (\d+) vectors (\d+) limit (\d+) full (\d+) taken (\d+)\s*$")
QUEUE_LINE = re.compile(r"^LOOP queue (\S+) entries (\d+) held (\d+)\s*$")
TAKEN_LINE = re.compile(r"^LOOP (\S+): a vector was taken with (\d+) inside the loop, limit (\d+)\s*$")
INSIDE_LINE = re.compile(r"at most (\d+) inside")
STAGES = ("u_stage1", "u_stage2", "u_stage3", "u_stage4")


def run_one(args, index, plusargs, files, scratch):
    name = "-".join(word.split("=", 1)[-1] for word in sim_common.plusarg_words(plusargs)).replace("/", "_")
    log = scratch / f"{index:02d}_{name}.log"
    seed = re.search(r"\+seed=(\d+)", plusargs)
    words = sim_common.plusarg_words(plusargs) + [f"+loop_limit={args.loop_limit}"]
    status = sim_common.simulate(args.simulate, {
        "files": files, "top": args.bench_top, "seed": seed.group(1) if seed else "1",
        "cells": sim_common.CELL_MODELS, "plusargs": words}, log, args.timeout)
    text = log.read_text(errors="replace")
    result = {"name": name, "log": log, "status": status, "faults": [], "stages": {}, "return": None,
              "loop": None, "queue": None, "inside": None, "taken": []}
    if status != 0:
        result["faults"].append(f"the run failed (exit {status})")
    if "BENCH PASS" not in text:
        result["faults"].append("the bench did not pass")
    for line in text.splitlines():
        if line.startswith("LATENCY"):
            stage = STAGE_LINE.match(line)
            back = RETURN_LINE.match(line)
            if stage:
                instance = next((part for part in STAGES if part in stage.group(1)), None)
                if instance is None:
                    result["faults"].append(f"cannot place '{line}'")
                    continue
                result["stages"][instance] = tuple(int(stage.group(number)) for number in (2, 3, 4))
            elif back:
                result["return"] = tuple(int(back.group(number)) for number in (2, 3, 4))
            else:
                result["faults"].append(f"cannot read '{line}'")
        elif line.startswith("LOOP"):
            loop = LOOP_LINE.match(line)
            queue = QUEUE_LINE.match(line)
            if loop:
                result["loop"] = tuple(int(loop.group(number)) for number in (2, 3, 4, 5, 6))
            elif queue:
                result["queue"] = (int(queue.group(2)), int(queue.group(3)))
            elif TAKEN_LINE.match(line):
                result["taken"].append(line.strip())
            else:
                result["faults"].append(f"cannot read '{line}'")
    inside = INSIDE_LINE.findall(text)
    if inside:
        result["inside"] = int(inside[-1])
    missing = [stage for stage in STAGES if stage not in result["stages"]]
    missing += [what for what, key in (("the return", "return"), ("the loop count", "loop"), ("the queue", "queue"))
                if result[key] is None]
    if missing:
        result["faults"].append("the probes reported nothing for " + ", ".join(missing))

    # Check admission at the loop limit
    if result["loop"]:
        largest, vectors, limit, full, taken = result["loop"]
        if limit != args.loop_limit:
            result["faults"].append(f"the loop probe took limit {limit}, not {args.loop_limit}")
        if taken or result["taken"]:
            first = result["taken"][0] if result["taken"] else "no line"
            result["faults"].append(f"{taken} new vectors taken with {limit} or more inside the loop, first: {first}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the bench's runs")
    parser.add_argument("--probe", default="scripts/latency_probe.sv", help="checker modules bound into the design")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} {top} {seed} {cells} {plusargs}")
    parser.add_argument("--stage-bound", type=int, default=9, help="largest stage latency in advancing cycles")
    parser.add_argument("--return-bound", type=int, default=8, help="largest return latency, less stage 1's holds")
    parser.add_argument("--loop-limit", type=int, default=64, help="loop count at which no new vector may be taken")
    parser.add_argument("--scratch", default="build/checks/bounds", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=3, help="runs at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--only", help="run only the bench runs whose plusargs contain this text")
    args = parser.parse_args()

    tag = "bounds"
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    data = sim_common.design(args.design)
    args.bench_top = data["bench"]["top"]
    sources = [*data["files"], sim_common.bank_model(scratch), *map(str, sim_common.MACRO_MODELS),
               *data["bench"]["files"], sim_common.need_file(args.probe, "probe")]
    for name in sim_common.MACRO_MODELS:
        sim_common.need_file(name, "macro model")
    sim_common.need_file(sim_common.CELL_MODELS, "cell models")
    files = sim_common.file_list(scratch, sources)
    runs = [plusargs for plusargs in data["bench"]["plusargs"] if not args.only or args.only in plusargs]
    if not runs:
        raise sim_common.SimulationError("no bench run was selected")
    sim_common.say(tag, f"{len(runs)} runs of {args.bench_top}, bounds {args.stage_bound} and {args.return_bound} cycles, "
                        f"loop limit {args.loop_limit}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, index, plusargs, files, scratch) for index, plusargs in enumerate(runs)]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            stage = max((value[1] for value in result["stages"].values()), default=0)
            back = result["return"] or (0, 0, 0)
            state = "FAIL" if result["faults"] else "ok"
            loop = result["loop"] or (0,) * 5
            queue = result["queue"] or (0, 0)
            sim_common.say(tag, f"{result['name']}: {state}, stage {stage}, return {back[2]} ({back[1]} with holds), "
                                f"loop {loop[0]}, queue {queue[0]}")

    # Worst figures over every run
    faults = []
    rows = []
    worst = {"stage": (0, ""), "stage_cycles": (0, ""), "return": (0, ""), "return_cycles": (0, ""),
             "loop": (0, ""), "queue": (0, ""), "held": (0, ""), "inside": (0, "")}
    at_limit = []
    for result in sorted(results, key=lambda item: item["name"]):
        for fault in result["faults"]:
            faults.append(f"{result['name']}: {fault} ({result['log']})")
        for instance, (vectors, moves, cycles) in sorted(result["stages"].items()):
            worst["stage"] = max(worst["stage"], (moves, f"{result['name']} {instance}"))
            worst["stage_cycles"] = max(worst["stage_cycles"], (cycles, f"{result['name']} {instance}"))
        if result["return"]:
            vectors, cycles, bounded = result["return"]
            worst["return"] = max(worst["return"], (bounded, result["name"]))
            worst["return_cycles"] = max(worst["return_cycles"], (cycles, result["name"]))
        if result["loop"]:
            largest, vectors, limit, full, taken = result["loop"]
            worst["loop"] = max(worst["loop"], (largest, result["name"]))
            if full:
                at_limit.append(f"{result['name']} ({full} cycles)")
        if result["queue"]:
            worst["queue"] = max(worst["queue"], (result["queue"][0], result["name"]))
            worst["held"] = max(worst["held"], (result["queue"][1], result["name"]))
        if result["inside"] is not None:
            worst["inside"] = max(worst["inside"], (result["inside"], result["name"]))
        stage = max((value[1] for value in result["stages"].values()), default=0)
        back = result["return"] or (0, 0, 0)
        loop = result["loop"] or (0,) * 5
        queue = result["queue"] or (0, 0)
        inside = "-" if result["inside"] is None else result["inside"]
        rows.append(f"  {result['name']:<28} stage {stage:>3}   return {back[2]:>3} ({back[1]:>4} with holds, {back[0]} returns)"
                    f"   loop {loop[0]:>2}   queue {queue[0]:>2} ({queue[1]:>2} held)   inside {inside:>2}")
    print("\n".join(rows))
    print(f"  largest stage latency {worst['stage'][0]} advancing cycles ({worst['stage'][1]}), "
          f"{worst['stage_cycles'][0]} cycles with holds")
    print(f"  largest return latency {worst['return'][0]} cycles less stage 1's holds ({worst['return'][1]}), "
          f"{worst['return_cycles'][0]} cycles with holds")
    print(f"  largest loop count {worst['loop'][0]} ({worst['loop'][1]}), "
          f"largest queue occupancy {worst['queue'][0]} entries ({worst['queue'][1]}), "
          f"{worst['held'][0]} with the read registers ({worst['held'][1]}), "
          f"largest count inside at the ports {worst['inside'][0]} ({worst['inside'][1]})")
    if at_limit:
        print(f"  loop limit {args.loop_limit} reached in {', '.join(at_limit)}, admission checked there")
    else:
        print(f"  loop limit {args.loop_limit} not reached in any run, so admission at the limit was not exercised")
    if worst["stage"][0] > args.stage_bound:
        faults.append(f"stage latency {worst['stage'][0]} exceeds {args.stage_bound} ({worst['stage'][1]})")
    if worst["return"][0] > args.return_bound:
        faults.append(f"return latency {worst['return'][0]} exceeds {args.return_bound} ({worst['return'][1]})")
    if worst["stage"][0] == 0 or worst["return"][0] == 0:
        faults.append("no vector passed a stage or the return path in any run")
    for fault in faults:
        print(f"  FAIL {fault}")
        for result in results:
            if fault.startswith(result["name"] + ":"):
                print(sim_common.tail(result["log"]))
                break
    print(f"bounds: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (sim_common.SimulationError, OSError, ValueError) as error:
        print(f"bounds: FAIL {error}")
        sys.exit(1)
