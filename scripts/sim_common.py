"""Simulation runs of the block's RTL"""

import json
import os
import pathlib
import re
import shlex
import subprocess

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_MODELS = ["models/fakeregfile_64x64.sv", "models/tv_monitor.sv"]

# Clock gate model, among the kit's sequential cells
CELL_MODELS = KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Write the whole word in a run-time copy of the kit's bank model, because the
# kit's model ORs the new word into the old one and a row that starts unknown
# would stay unknown in a four-state run.
BANK_MODEL = KIT / "verilog" / "fakeram_256x64.v"
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


class SimulationError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SimulationError(f"{what} {path} is missing")
    return path


def bank_model(scratch):
    text = need_file(BANK_MODEL, "bank SRAM model").read_text()
    if text.count(OR_WRITE) != 1:
        raise SimulationError(f"{BANK_MODEL}: the write statement was not found")
    path = pathlib.Path(scratch) / "fakeram_256x64.v"
    path.write_text(text.replace(OR_WRITE, PLAIN_WRITE))
    return path


def design(path):
    data = json.loads(need_file(path, "design description").read_text())
    for key in ("files", "bench"):
        if key not in data:
            raise SimulationError(f"{path} has no {key}")
    for name in data["files"] + data["bench"]["files"]:
        need_file(name, "source")
    return data


def file_list(scratch, sources):
    """Write the sources into one list for the simulator, packages first."""
    path = pathlib.Path(scratch) / "files.f"
    packages = [name for name in sources if re.search(r"^\s*package\s+\w+", pathlib.Path(name).read_text(), re.M)]
    ordered = packages + [name for name in sources if name not in packages]
    path.write_text("\n".join(str(name) for name in ordered) + "\n")
    return path


def simulate(template, values, log, timeout):
    """Run the simulator command of the tool layer with the values filled in; returns the exit code."""
    if not template:
        raise SimulationError("no simulator command was given")
    try:
        words = {key: " ".join(map(shlex.quote, map(str, value))) if isinstance(value, (list, tuple)) else shlex.quote(str(value))
                 for key, value in values.items()}
        command = template.format(**words)
    except KeyError as error:
        raise SimulationError(f"the simulator command names {error}, which the script does not give")
    log = pathlib.Path(log)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{log}: timed out after {timeout} s")
    if result.returncode == 127:
        raise SimulationError(f"{log}: the simulator is not installed")
    return result.returncode


def tail(path, lines=12):
    return "\n".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-lines:])


def plusarg_words(text):
    return [word for word in text.split() if re.fullmatch(r"\+\S+", word)]
