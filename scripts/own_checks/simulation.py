"""Runs an own check's testbench in the simulator, with the cells of the kit."""

import glob
import os
import re
import shlex
import signal
import subprocess

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv"]


class CheckError(Exception):
    pass


def kit_models():
    paths = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    paths.append(os.path.join(KIT_MODELS, "empty.v"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if len(paths) < 6 or missing:
        raise CheckError(f"the kit's cell models are missing in {KIT_MODELS}")
    return paths


def flavour_models(flavours, folder):
    """The kit models only the regular threshold (_R) cells; the other flavours
    are the same functions, so copies under their names stand in for them."""
    paths = kit_models()
    copies = []
    os.makedirs(folder, exist_ok=True)
    for flavour in sorted(set(flavours) - {"R"}):
        for path in paths:
            with open(path) as model:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read())
            copy = os.path.join(folder, os.path.basename(path).replace(".v", f"_{flavour}.v"))
            with open(copy, "w") as out:
                out.write(text)
            copies.append(copy)
    return paths + copies


def simulate(files, top, folder, name, seconds):
    """Runs top from files; returns the exit code and the log's text."""
    template = os.environ.get("SIMULATE_FOUR_STATE", "")
    if "{files}" not in template or "{top}" not in template:
        raise CheckError("SIMULATE_FOUR_STATE is not set (the make include takes it from tools/tools.mk)")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, f"{name}.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = [word.replace("{files}", file_list).replace("{top}", top) for word in shlex.split(template)]
    log = os.path.join(folder, f"{name}.log")
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        raise CheckError(f"the simulator {command[0]} is not installed")

    # A run past its time is stopped with everything it started.
    try:
        code = process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"the simulation ran past {seconds} s (log {log})")
    with open(log) as text:
        return code, text.read()
