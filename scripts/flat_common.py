"""Flat timing sessions of both levels"""

import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LIBS = KIT / "lib" / "NLDM"
FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_FILES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
              "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
              "SEQ_{vt}_{corner}_nldm_220123.lib")
MONITOR_VIEWS = {"SS": "views/tv_monitor_ss.lib", "TT": "views/tv_monitor_tt.lib", "FF": "views/tv_monitor_ff.lib"}
STAGES = ("u_stage1", "u_stage2", "u_stage3", "u_stage4")

# The ICG's falling arc carries a condition that leaves a gate held open by
# SE or ENA with no rising edge in the timer, so the shift mode would lose the
# registers behind every gate. The copy drops that condition.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not installed")


def libraries(corner, scratch):
    """Liberty files of the corner, the sequential ones as mended copies."""
    found = []
    folder = pathlib.Path(scratch) / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for flavour in FLAVOURS:
        for pattern in CELL_FILES:
            path = need_file(KIT_LIBS / f"asap7sc7p5t_{pattern.format(vt=flavour, corner=corner)}", "Liberty")
            if pattern.startswith("SEQ"):
                text, count = ICG_CONDITION.subn(r"\1", path.read_text())
                if not count:
                    raise CheckError(f"{path.name}: the clock gate's condition was not found")
                path = folder / path.name
                if not path.is_file() or path.read_text() != text:
                    path.write_text(text)
            found.append(path)
    found.append(need_file(KIT_LIBS / "fakeram_256x64.lib", "Liberty"))
    found.append(need_file(KIT_LIBS / "fakeregfile_64x64.lib", "Liberty"))
    found.append(need_file(MONITOR_VIEWS[corner], "Liberty"))
    return found


def level_views(folder, corner):
    """Netlist and parasitics of one level's sign-off run."""
    folder = pathlib.Path(folder)
    return need_file(folder / "layout" / "final.v", "netlist"), need_file(folder / "parasitics" / f"{corner}.spef", "parasitics")


def session(script, settings, log, timeout):
    """Run one timing session; returns its faults."""
    need_tool("sta")
    environment = dict(os.environ)
    environment.update({key: " ".join(map(str, value)) if isinstance(value, (list, tuple)) else str(value)
                        for key, value in settings.items()})
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: timed out after {timeout} s")
    text = log.read_text()
    if result.returncode != 0 or "session: done" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{log}: the session failed (exit {result.returncode})\n{tail}")
    errors = [line for line in text.splitlines() if re.match(r"(Error|ERROR)\b", line)]
    if errors:
        raise CheckError(f"{log}: {errors[0]}")

    # Warnings other than the known ones
    # The timer calls the monitor's done no valid start point, since its view
    # has no arc into it, and still starts the bound there; the monitor check
    # shows that bound. Liberty's 1212 concerns the kit's own tables.
    strange = [line for line in text.splitlines() if re.match(r"(Warning|WARNING)\b", line)
               and not re.match(r"Warning 1212: \S+\.lib", line)
               and not re.match(r"Warning 1554: \S+\.sdc line \d+, 'u_monitor/done' is not a valid start point", line)
               and not re.match(r"Warning \d+: \S+\.spef line \d+", line)]

    # Parasitics that do not fit the netlist
    faults = []
    if strange:
        faults.append(f"{len(strange)} unexpected warnings, first: {strange[0]} ({log})")
    unknown = [line for line in text.splitlines() if re.match(r"Warning \d+: \S+\.spef line \d+", line)]
    if unknown:
        faults.append(f"{len(unknown)} warnings on the parasitics, first: {unknown[0]} ({log})")
    bare = re.search(r"^session: parasitics read, (\d+) loaded nets without them(.*)$", text, re.M)
    if not bare:
        raise CheckError(f"{log}: no count of nets without parasitics")
    if int(bare.group(1)):
        faults.append(f"{bare.group(1)} loaded nets have no parasitics, first{bare.group(2)} ({log})")
    return faults


def session_settings(args, mode, corner, reports):
    """Settings of the loader for one mode and corner."""
    stage_netlist, stage_spef = level_views(args.stage, corner)
    top_netlist, top_spef = level_views(args.top, corner)
    return {
        "FLAT_LIBS": libraries(corner, args.scratch),
        "FLAT_STAGE_NETLIST": stage_netlist,
        "FLAT_TOP_NETLIST": top_netlist,
        "FLAT_STAGE_SPEF": stage_spef,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_STAGES": STAGES,
        "FLAT_SDC": need_file(args.sdc, "constraints"),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORTS": reports,
        "FLAT_CLOCKS": "ideal" if args.ideal_clocks else "propagated",
        "FLAT_CHIP_LATENCY": chip_latency(args, corner) if mode == "chip" else "",
    }


def chip_latency(args, corner):
    """The chip's clock latency at the block's pins for one corner, in ps."""
    latencies = {}
    for item in getattr(args, "chip_latency", "").split(","):
        name, _, value = item.partition("=")
        latencies[name.strip()] = number(value, "--chip-latency")
    if corner not in latencies:
        raise CheckError(f"--chip-latency gives no latency for {corner}")
    return latencies[corner]


def run_all(tag, jobs, cores):
    """Run (name, function) pairs on up to cores workers; returns their results by name."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=cores) as pool:
        futures = {pool.submit(function): name for name, function in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            say(tag, f"{name} done")
    return results


def read_table(path, columns):
    """Rows of a tab-separated file that a session wrote, each with exactly the columns named."""
    path = need_file(path, "session output")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def main_guard(tag, function):
    try:
        status = function()
    except CheckError as error:
        say(tag, f"FAIL {error}")
        sys.exit(1)
    sys.exit(status)


def add_arguments(parser, scratch):
    parser.add_argument("--stage", default="build/signoff/mau_stage", help="the stage's sign-off folder (layout/final.v, parasitics/)")
    parser.add_argument("--top", default="build/signoff/mau_top", help="the top's sign-off folder")
    parser.add_argument("--sdc", default="constraints/mau_top.sdc", help="the top's constraints")
    parser.add_argument("--scratch", default=scratch, help="folder for sessions and their logs")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one core each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--ideal-clocks", action="store_true", help="time with ideal clocks, for views without a clock tree")


def run_sessions(tag, args, script, cases):
    """One session for each (mode, corner); returns their report folders and the faults of their parasitics."""
    scratch = pathlib.Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    jobs = []
    folders = {}
    for mode, corner in cases:
        folder = scratch / f"{mode}_{corner}"
        if folder.exists():
            shutil.rmtree(folder)
        settings = session_settings(args, mode, corner, folder)
        folders[(mode, corner)] = folder
        jobs.append((f"{mode} {corner}", lambda settings=settings, folder=folder:
                     session(script, settings, folder.with_suffix(".log"), args.timeout)))
    say(tag, f"{len(jobs)} sessions, {min(args.jobs, len(jobs))} at once")
    faults = [fault for found in run_all(tag, jobs, args.jobs).values() for fault in found]
    return folders, faults
