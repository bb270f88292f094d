#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of crookston_iq in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "scripts", "reset_tb.v")


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


def case_arguments(path):
    """Plusargs of a test case, one a line, with # comments."""
    if not path:
        return []
    if not os.path.isfile(path):
        fail(f"case file {path} not found")
    arguments = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if not re.fullmatch(r"\+\w+=\d+", line):
                fail(f"{path}: cannot read '{line}'")
            arguments.append(line)
    return arguments


def sources(arguments):
    if arguments.rtl:
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
        for replacement in arguments.replace:
            original, copy = replacement.split("=", 1)
            original = os.path.join(ROOT, original)
            if original not in files or not os.path.isfile(copy):
                fail(f"cannot replace {original} by {copy}")
            files[files.index(original)] = copy
        # The RTL's clock gate instantiates the kit's RVT cell.
        folder = cell_models.model_folder()
        return files + [os.path.join(folder, name) for name in cell_models.KIT_FILES]
    for path in (arguments.top_netlist, arguments.tile_netlist):
        if not path or not os.path.isfile(path):
            fail(f"netlist {path} not found")
    models = os.path.join(arguments.out, "cells_lvt_slvt.v")
    cell_models.write_models(models)
    return [arguments.top_netlist, arguments.tile_netlist, models] + cell_models.kit_files()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--top-netlist", help="crookston_iq netlist")
    parser.add_argument("--tile-netlist", help="iq_tile netlist")
    parser.add_argument("--case", help="file of plusargs that changes the stimulus")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL (a test case)")
    parser.add_argument("--out", required=True, help="folder for the build and the log")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    plusargs = case_arguments(arguments.case)
    files = sources(arguments)
    binary = os.path.join(arguments.out, "reset_tb.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    run_log = os.path.join(arguments.out, "run.log")

    start = time.time()
    # RTL names for the power-up check
    defines = ["-DRTL"] if arguments.rtl else []
    command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", binary] + defines + [BENCH] + files
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"iverilog stopped, see {compile_log}")
    compiled = time.time() - start

    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=log, stderr=subprocess.STDOUT)
    with open(run_log) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith(("SETTINGS", "POWERUP", "ORDER", "UNKNOWN", "READ", "OUTPUTS", "CREDITS", "SAMPLES",
                            "RESET SIM")):
            print(line)
    print(f"reset_sim: compile {compiled:.0f} s, total {time.time() - start:.0f} s, log {run_log}")

    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    verdicts = [line for line in lines if line.startswith("RESET SIM")]
    if verdicts != ["RESET SIM PASS"]:
        fail("an output or ring read was unknown or wrong, the power-up state or order was off, or no verdict")
    print("reset_sim: PASS")


if __name__ == "__main__":
    main()
