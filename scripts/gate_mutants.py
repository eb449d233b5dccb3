#!/usr/bin/env python3
"""Mutants of the SRAM clock gates' enables"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

import sim_common

TAG = "gate_mutants"
GATE_MODULE = "mau_sram_clock_gate"
BANK_WRAPPER = "rtl/mau_bank_ram.sv"
QUEUE_WRAPPER = "rtl/mau_queue_ram.sv"

# Name, wrapper, gate instance, change, whether the bench must kill it
MUTANTS = [
    ("bank_shut", BANK_WRAPPER, "u_clock_gate", "low", True),
    ("bank_late", BANK_WRAPPER, "u_clock_gate", "late", True),
    ("queue_write_shut", QUEUE_WRAPPER, "u_write_gate", "low", True),
    ("queue_write_late", QUEUE_WRAPPER, "u_write_gate", "late", True),
    ("queue_read_shut", QUEUE_WRAPPER, "u_read_gate", "low", True),
    ("queue_read_late", QUEUE_WRAPPER, "u_read_gate", "late", True),
    ("bank_open", BANK_WRAPPER, "u_clock_gate", "high", False),
    ("queue_write_open", QUEUE_WRAPPER, "u_write_gate", "high", False),
    ("queue_read_open", QUEUE_WRAPPER, "u_read_gate", "high", False),
]
CHANGES = {
    "low": "enable tied low, the gate held shut",
    "late": "enable registered once on the gate's clock, the gate opens a cycle late",
    "high": "enable tied high, the gate held open",
}

START_LINE = re.compile(r"^test \S+, seed \d+, period ")
FAULT_LINE = re.compile(r"\b(error|fail|fatal)\b|\bassert", re.I)
CANNOT_START = (126, 127)


class CheckError(Exception):
    pass


def say(text):
    sim_common.say(TAG, text)


def mutate(text, instance, change):
    """Return the wrapper's text with the gate instance's enable changed."""
    found = list(re.finditer(rf"^[ \t]*{GATE_MODULE}\s+{instance}\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        raise CheckError(f"{len(found)} instances {instance} of {GATE_MODULE} found, not one")
    block = found[0]
    body = block.group(1)
    enables = list(re.finditer(r"\.enable\s*\(\s*([^()]*?)\s*\)", body))
    clocks = list(re.finditer(r"\.clk\s*\(\s*([^()]*?)\s*\)", body))
    if len(enables) != 1 or len(clocks) != 1 or not enables[0].group(1) or not clocks[0].group(1):
        raise CheckError(f"{instance}: its enable and clock connections were not found")
    enable = enables[0].group(1)
    clock = clocks[0].group(1)
    start = block.start(1) + enables[0].start(1)
    end = block.start(1) + enables[0].end(1)
    if change == "low":
        return text[:start] + "1'b0" + text[end:]
    if change == "high":
        return text[:start] + "1'b1" + text[end:]
    late = f"{instance}_enable_late"
    if re.search(rf"\b{late}\b", text):
        raise CheckError(f"{late} is already a name in the wrapper")
    register = (f"  // Mutant: the gate's enable registered once\n"
                f"  logic {late};\n"
                f"  always_ff @(posedge {clock}) {late} <= {enable};\n\n")
    return text[:block.start()] + register + text[block.start():start] + late + text[end:]


def run_name(plusargs):
    words = sim_common.plusarg_words(plusargs)
    if not words:
        raise CheckError(f"bench run '{plusargs}' has no plusargs")
    return ",".join(word[1:] for word in words)


def simulate(template, values, log, timeout):
    """Run one simulation; returns its exit code, or None when it did not end in time."""
    words = {key: " ".join(map(shlex.quote, map(str, value))) if isinstance(value, (list, tuple)) else shlex.quote(str(value))
             for key, value in values.items()}
    try:
        command = template.format(**words)
    except (KeyError, IndexError, ValueError) as error:
        raise CheckError(f"the simulator command cannot be filled in ({error})")
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator command cannot start ({error})")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # End the run's whole process group, which this script started
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def play(args, mutant, files, plusargs, timeout):
    """Play one bench run on one design; returns the run's result."""
    name = run_name(plusargs)
    folder = args.scratch / mutant
    log = folder / (re.sub(r"[^\w.=-]+", "_", name) + ".log")
    seed = re.search(r"\+seed=(\d+)", plusargs)
    began = time.monotonic()
    status = simulate(args.simulate, {"files": files, "top": args.bench_top, "seed": seed.group(1) if seed else "1",
                                      "cells": sim_common.CELL_MODELS, "plusargs": sim_common.plusarg_words(plusargs)},
                      log, timeout)
    seconds = time.monotonic() - began
    result = {"mutant": mutant, "run": name, "log": log, "status": status, "seconds": seconds}
    try:
        lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f"{mutant}, {name}: the log {log} cannot be read ({error})")
    started = any(START_LINE.match(line) for line in lines)
    if status in CANNOT_START or (status is not None and not started):
        last = lines[-1] if lines else "no output"
        raise CheckError(f"{mutant}, {name}: the run did not start (exit {status}): {last} ({log})")
    if status is None:
        result["verdict"] = "hang"
        result["line"] = f"no end after {timeout:.0f} s" + (f", last line: {lines[-1]}" if lines else "")
    elif status == 0 and lines and lines[-1] == "BENCH PASS":
        result["verdict"] = "pass"
        result["line"] = "BENCH PASS"
    else:
        result["verdict"] = "fail"
        first = next((line for line in lines if FAULT_LINE.search(line)), None)
        if first is None:
            first = f"exit {status}, last line: {lines[-1] if lines else 'none'}"
        elif status == 0 and "BENCH PASS" in lines:
            first = f"exit {status} with {first}"
        result["line"] = first
    return result


def sources(data, scratch, swap=None):
    """Write a file list of the design and the bench, with one wrapper swapped for its copy."""
    files = list(data["files"])
    if swap:
        original, copy = swap
        if files.count(original) != 1:
            raise CheckError(f"{original} is not named once in the design's files")
        files[files.index(original)] = str(copy)
    listed = [*files, sim_common.bank_model(scratch), *sim_common.MACRO_MODELS, *data["bench"]["files"]]
    path = sim_common.file_list(scratch, listed)
    if swap and (original in path.read_text().split() or str(copy) not in path.read_text().split()):
        raise CheckError(f"{path} does not name the copy of {original} in its place")
    return path


def play_all(args, jobs, timeouts):
    """Play (mutant, files, plusargs) jobs several at a time; returns the results as they come."""
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(play, args, mutant, files, plusargs, timeouts[plusargs]) for mutant, files, plusargs in jobs]
        try:
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                results.append(result)
                say(f"{result['mutant']}, {result['run']}: {result['verdict']} in {result['seconds']:.0f} s"
                    + ("" if result["verdict"] == "pass" else f": {shorten(result['line'])}"))
        except BaseException:
            for future in futures:
                future.cancel()
            raise
    return results


def main(args):
    began = time.monotonic()
    try:
        return check(args, began)
    except (CheckError, sim_common.SimulationError, OSError, ValueError) as error:
        print(f"{TAG}: FAIL {error}")
        try:
            finish(pathlib.Path(args.report), [f"gate_mutants: FAIL {error}"], began, 1)
        except OSError as failure:
            print(f"{TAG}: FAIL the report cannot be written ({failure})")
        return 1


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json", help="design description with the bench's runs")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} {top} {seed} {cells} {plusargs}")
    parser.add_argument("--scratch", default="build/checks/gate_mutants", help="scratch folder")
    parser.add_argument("--report", default="build/reports/gate_mutants.txt", help="report file")
    parser.add_argument("--jobs", type=int, default=3, help="runs at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run of the unmutated design")
    parser.add_argument("--timeout-factor", type=float, default=10.0,
                        help="a mutant's run hangs after this many times the unmutated run's time")
    parser.add_argument("--timeout-floor", type=int, default=120, help="but never before this many seconds")
    parser.add_argument("--must-kill", action="append", default=[], metavar="MUTANT",
                        help="count this mutant as one the bench must kill (may be repeated)")
    return parser.parse_args()


def check(args, began):
    if args.jobs < 1:
        raise CheckError("--jobs must be 1 or more")
    names = [mutant[0] for mutant in MUTANTS]
    for name in args.must_kill:
        if name not in names:
            raise CheckError(f"no mutant {name}; the mutants are {', '.join(names)}")
    must_kill = {name for name, _, _, _, must in MUTANTS if must} | set(args.must_kill)

    args.scratch = pathlib.Path(args.scratch)
    args.scratch.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    data = sim_common.design(args.design)
    args.bench_top = data["bench"]["top"]
    runs = list(data["bench"]["plusargs"])
    if not runs:
        raise CheckError(f"{args.design} names no bench runs")
    for name in sim_common.MACRO_MODELS:
        sim_common.need_file(name, "macro model")
    sim_common.need_file(sim_common.CELL_MODELS, "cell models")
    if len({run_name(plusargs) for plusargs in runs}) != len(runs):
        raise CheckError("two bench runs have the same plusargs")

    # Write every mutant before any run, so that a wrapper that has changed stops the check early
    designs = {}
    folder = args.scratch / "unmutated"
    folder.mkdir(parents=True, exist_ok=True)
    designs["unmutated"] = sources(data, folder)
    for name, wrapper, instance, change, _ in MUTANTS:
        folder = args.scratch / name
        folder.mkdir(parents=True, exist_ok=True)
        original = sim_common.need_file(wrapper, "SRAM wrapper").read_text()
        try:
            text = mutate(original, instance, change)
        except CheckError as error:
            raise CheckError(f"{wrapper}: {error}")
        if text == original:
            raise CheckError(f"{name}: the copy of {wrapper} is unchanged")
        copy = folder / pathlib.Path(wrapper).name
        copy.write_text(text)
        designs[name] = sources(data, folder, (wrapper, copy))
    say(f"{len(runs)} bench runs of {args.bench_top} on the unmutated design, then on {len(MUTANTS)} mutants, "
        f"{args.jobs} at a time")

    # The unmutated design must pass every run
    baseline = play_all(args, [("unmutated", designs["unmutated"], plusargs) for plusargs in runs],
                        {plusargs: args.timeout for plusargs in runs})
    failed = sorted((result for result in baseline if result["verdict"] != "pass"), key=lambda item: item["run"])
    lines = [f"SRAM clock gate mutants, {len(runs)} bench runs each ({args.design}), {args.jobs} runs at a time", ""]
    seconds = {result["run"]: result["seconds"] for result in baseline}
    if failed:
        lines.append(f"unmutated design: {len(failed)} of {len(runs)} runs fail, so no mutant was played")
        lines += [f"  {result['run']}: {result['verdict']}: {shorten(result['line'])} ({result['log']})" for result in failed]
        lines += ["", f"gate_mutants: FAIL (the unmutated design fails {len(failed)} runs)"]
        return finish(report, lines, began, 1)
    longest = max(baseline, key=lambda item: item["seconds"])
    lines.append(f"unmutated design: {len(runs)} of {len(runs)} runs pass (longest {longest['run']}, "
                 f"{longest['seconds']:.0f} s)")
    timeouts = {plusargs: max(args.timeout_floor, args.timeout_factor * seconds[run_name(plusargs)]) for plusargs in runs}

    # Every mutant against every run
    results = play_all(args, [(name, designs[name], plusargs) for name, *_ in MUTANTS for plusargs in runs], timeouts)
    order = {run_name(plusargs): index for index, plusargs in enumerate(runs)}
    faults = []
    notes = []
    for name, wrapper, instance, change, _ in MUTANTS:
        mine = sorted((result for result in results if result["mutant"] == name), key=lambda item: order[item["run"]])
        kills = [result for result in mine if result["verdict"] != "pass"]
        expected = "must be killed" if name in must_kill else "expected to survive (power only)"
        if kills:
            verdict = f"KILLED by {len(kills)} of {len(runs)} runs"
        else:
            verdict = f"SURVIVED all {len(runs)} runs"
        lines += ["", f"{name}: {verdict}, {expected}",
                  f"  {wrapper} {instance}: {CHANGES[change]}"]
        lines += [f"  {result['run']}: {result['verdict']}: {shorten(result['line'])}" for result in kills]
        if kills and len(kills) < len(mine):
            lines.append("  passes " + ", ".join(result["run"] for result in mine if result["verdict"] == "pass"))
        if not kills and name in must_kill:
            faults.append(f"{name} survived every run")
        elif kills and name not in must_kill:
            notes.append(f"{name} was killed, though a gate held open should change only power")
    lines.append("")
    lines += [f"NOTE {note}" for note in notes]
    lines += [f"FAIL {fault}" for fault in faults]
    total = sum(1 for name, *_ in MUTANTS if name in must_kill)
    killed = sum(1 for name, *_ in MUTANTS if name in must_kill and any(
        result["mutant"] == name and result["verdict"] != "pass" for result in results))
    lines.append(f"gate_mutants: {'FAIL' if faults else 'PASS'} ({killed} of {total} must-kill mutants killed, "
                 f"{len(MUTANTS) - total} expected to survive)")
    return finish(report, lines, began, 1 if faults else 0)


def shorten(line, width=160):
    return line if len(line) <= width else line[:width] + " ..."


def finish(report, lines, began, status):
    report.parent.mkdir(parents=True, exist_ok=True)
    lines.append(f"run time {time.monotonic() - began:.0f} s")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{TAG}: report in {report}")
    return status


if __name__ == "__main__":
    sys.exit(main(arguments()))
