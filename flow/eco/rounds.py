#!/usr/bin/env python3
"""ECO rounds with held clock routing"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent


def run_session(args, script, log, env):
    command = args.tool.format(log=log, script=script)
    started = time.time()
    print(f"eco: {script} ({log})", flush=True)
    environment = dict(os.environ)
    environment.update(env)
    result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-25:] if pathlib.Path(log).exists() else []
        print("\n".join(tail))
        sys.exit(f"eco: {script} failed")
    print(f"eco: {script} done in {time.time() - started:.0f} s", flush=True)


def unrouted_nets(path):
    result = subprocess.run([sys.executable, str(HERE / "hold.py"), "unrouted", "--def", path],
                            check=True, capture_output=True, text=True)
    return set(result.stdout.split())


def held_route(args, prefix, out, previous=None):
    """Route the nets of PREFIX.def that have no wires, holding the clock nets.

    Every routed net is held where --held-first or --held says routed, and
    only the clock nets where they say clock, the first before the second.
    An export with no new unrouted net is taken as it is, since a call of
    the router would still move wires.
    """
    if previous and unrouted_nets(f"{prefix}.def") <= unrouted_nets(previous):
        shutil.copyfile(f"{prefix}.def", out)
        print(f"eco: {pathlib.Path(prefix).name} has no new net to route, taken as it is")
        return out
    # With every routed net held, the router unties a knot that it leaves
    # once the held nets near it are let go, in up to three tries
    release = pathlib.Path(f"{prefix}.release")
    release.unlink(missing_ok=True)
    # With the clock wires' keep-out, the keep-out is lifted near the knots
    # too, with the clock nets held alone as well.
    tries = [args.held_first] * 3 if args.held_first == "routed" else [args.held_first] if args.held_first else []
    tries += [args.held] * (3 if args.held == "routed" or args.clock_keep else 1)
    # Every try but the last leaves its last knots to the next one, which
    # lets go the nets near them, rather than run the router's further
    # passes for minutes (with the keep-out, 200 s a try on the stage).
    for number, mode in enumerate(tries):
        quick = bool(args.clock_keep) and number < len(tries) - 1
        left = route_held(args, prefix, mode, release if mode == "routed" or args.clock_keep else None, quick)
        if left == 0:
            break
        print(f"eco: held routing with {mode} nets held leaves {left} violations")
        if mode == "routed" or args.clock_keep:
            boxes = routed_violations(f"{prefix}.drc.rpt", f"{prefix}.free.txt")
            with open(release, "a") as handle:
                handle.write("".join(" ".join(box) + "\n" for box in boxes))
    if left:
        return None
    subprocess.run([sys.executable, str(HERE / "hold.py"), "splice", "--def", f"{prefix}.def",
                    "--routed", f"{prefix}.routed.def", "--out", out], check=True)
    for suffix in (".scratch.def", ".routed.def"):
        pathlib.Path(f"{prefix}{suffix}").unlink(missing_ok=True)
    return out


def route_held(args, prefix, mode, release=None, quick=False):
    scratch = f"{prefix}.scratch.def"
    free = f"{prefix}.free.txt"
    routed = f"{prefix}.routed.def"
    drc = f"{prefix}.drc.rpt"
    for path in (scratch, routed, drc):
        pathlib.Path(path).unlink(missing_ok=True)
    subprocess.run([sys.executable, str(HERE / "hold.py"), "special", "--def", f"{prefix}.def", "--out", scratch,
                    "--list", free, "--held", mode, "--clock-keep", str(args.clock_keep)]
                   + [item for lef in args.lef for item in ("--lef", lef)]
                   + (["--release", str(release)] if release and release.exists() else []), check=True)
    name = pathlib.Path(prefix).name
    run_session(args, str(HERE / "held_route.tcl"), f"{args.dir}/logs/{name}_held_route.log",
                {"HELD_SCRATCH_DEF": scratch, "HELD_GUIDES": f"{prefix}.guide", "HELD_DRC": drc, "HELD_FREE": free,
                 "HELD_ROUTED_DEF": routed, "HELD_GLOBAL_ROUTE": "1" if args.clock_keep else "0",
                 "HELD_QUICK": "1" if quick else "0"})
    return len(routed_violations(drc, free))


def routed_violations(drc, free):
    """Violations of a held route that touch a routed net, with their boxes."""
    if not pathlib.Path(drc).exists():
        return []
    routed = set(pathlib.Path(free).read_text().split())
    found = []
    text = pathlib.Path(drc).read_text()
    for match in re.finditer(r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        if routed & set(re.findall(r"net:(\S+)", match.group(1))):
            found.append(match.groups()[1:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command of a layout session, with {log} and {script}")
    parser.add_argument("--dir", required=True, help="layout folder of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the layers' widths")
    parser.add_argument("--held", default="clock", choices=("clock", "routed"))
    parser.add_argument("--held-first", choices=("clock", "routed"), help="nets held in a first try")
    parser.add_argument("--clock-keep", type=int, default=0, help="tracks kept free beside the held clock wires")
    parser.add_argument("--start", help="routed DEF that the rounds start from")
    parser.add_argument("--start-guides", default="")
    parser.add_argument("--route-first", help="exported layout (without .def) to route before the rounds")
    parser.add_argument("--routed-name", help="name of the first routed DEF")
    parser.add_argument("--round-script")
    parser.add_argument("--rounds", type=int, default=0)
    parser.add_argument("--name", default="round", help="name of each round's layout")
    parser.add_argument("--go-on", action="store_true", help="run every round, past one taken back or empty")
    parser.add_argument("--finish-script", required=True)
    parser.add_argument("--finish-name", required=True)
    args = parser.parse_args()

    held_dir = pathlib.Path(args.dir) / "held"
    held_dir.mkdir(parents=True, exist_ok=True)
    (pathlib.Path(args.dir) / "logs").mkdir(parents=True, exist_ok=True)
    current, guides = args.start, args.start_guides

    # Route the exported layout first
    if args.route_first:
        current = held_route(args, args.route_first, f"{args.dir}/{args.routed_name}.def")
        if not current:
            sys.exit(f"eco: held routing of {args.route_first} leaves violations")
        guides = f"{args.route_first}.guide"

    # Repair in rounds, each routed with the clock nets held
    # A round that finds the routed round before it breaking a guard leaves a
    # .reject file, and the layout before that round stands. Without
    # --go-on the rounds end there, or at a round that changes nothing.
    # A round whose routing leaves violations runs again with the nets of the
    # violations named in a .avoid file, whose cells it then leaves alone.
    history = [(current, guides)]
    for number in range(1, args.rounds + 1):
        export = held_dir / f"{args.name}_{number}"
        for suffix in (".def", ".reject", ".avoid"):
            pathlib.Path(f"{export}{suffix}").unlink(missing_ok=True)
        for attempt in range(1, 5):
            run_session(args, args.round_script, f"{args.dir}/logs/{args.name}_{number}.log",
                        {"ECO_IN_DEF": current, "ECO_IN_GUIDES": guides, "ECO_ROUND": str(number),
                         "ECO_EXPORT": str(export), "ECO_AVOID": f"{export}.avoid"})
            if pathlib.Path(f"{export}.reject").exists():
                # Take back the round before and run this one again on the layout before it
                pathlib.Path(f"{export}.reject").unlink()
                history.pop()
                current, guides = history[-1]
                print(f"eco: round {number - 1} taken back")
                if not args.go_on:
                    break
                continue
            if not pathlib.Path(f"{export}.def").exists():
                break
            routed = held_route(args, str(export), f"{args.dir}/{args.name}_{number}.def", previous=current)
            if routed:
                break
            nets = re.findall(r"net:(\S+)", pathlib.Path(f"{export}.drc.rpt").read_text())
            with open(f"{export}.avoid", "a") as handle:
                handle.write("\n".join(sorted(set(nets))) + "\n")
            print(f"eco: round {number} runs again without the cells of {len(set(nets))} nets")
            pathlib.Path(f"{export}.def").unlink()
        else:
            sys.exit(f"eco: round {number} leaves routing violations or takes back rounds after four tries")
        if not pathlib.Path(f"{export}.def").exists():
            print(f"eco: round {number} changed nothing")
            if args.go_on:
                continue
            break
        current = routed
        guides = f"{export}.guide"
        history.append((current, guides))

    # Fill, check and time the last layout
    run_session(args, args.finish_script, f"{args.dir}/logs/{args.finish_name}.log",
                {"ECO_IN_DEF": current, "ECO_IN_GUIDES": guides})


if __name__ == "__main__":
    main()
