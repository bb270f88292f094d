#!/usr/bin/env python3
# ============================================================================
# bench_run.py : one run of the top-level testbench in Verilator
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
RUN_SECONDS = 120

# Exit codes: the bench passed, the bench failed, or no verdict
PASSED = 0
FAILED = 1
NO_VERDICT = 2


def stop(message):
    print(f"bench_run: ERROR {message}")
    sys.exit(NO_VERDICT)


def sources(design, replacements):
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for replacement in replacements:
        original, copy = replacement.split("=", 1)
        original = os.path.join(ROOT, original)
        if original not in files or not os.path.isfile(copy):
            stop(f"cannot replace {original} by {copy}")
        files[files.index(original)] = os.path.abspath(copy)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    # The RTL's clock gate instantiates the kit's RVT cell.
    try:
        kit = cell_models.model_folder()
    except SystemExit as error:
        stop(str(error))
    return files + bench + [os.path.join(kit, CLOCK_GATE_MODEL)]


def build(design, files, folder, jobs):
    include = [os.path.join(ROOT, name) for name in design["inc"] + design["bench"]["inc"]]
    include += [os.path.join(ROOT, "rtl"), os.path.join(ROOT, "tb")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-SPECIFYIGN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", design["bench"]["top"], "--prefix", "Vbench", "-o", "bench",
               "--Mdir", os.path.join(folder, "obj"), "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"-I{path}" for path in include] + files
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log_path) as log:
            errors = [line.rstrip() for line in log if "%Error" in line or "error:" in line]
        print("\n".join(errors[:20]))
        stop(f"verilator exited with {result.returncode}, see {log_path}")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the bench's plus arguments, as in design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="build COPY in place of the RTL file RTL (a test case)")
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    parser.add_argument("--jobs", type=int, default=2, help="compile threads")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if arguments.run not in design["bench"]["plusargs"]:
        stop(f"'{arguments.run}' is not one of the bench's runs in design.json")

    start = time.time()
    binary = build(design, sources(design, arguments.replace), arguments.out, arguments.jobs)
    built = time.time() - start

    # Zero power-up state, and the core clock's period from design.json
    period = design["clocks"][0]["period_ns"]
    command = [binary, "+verilator+seed+1", "+verilator+rand+reset+0"]
    command += arguments.run.split() + [f"+period_ns={period}"]
    log_path = os.path.join(arguments.out, "run.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            stop(f"run '{arguments.run}' gave no verdict in {RUN_SECONDS} s, see {log_path}")
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    print(f"bench_run: build {built:.0f} s, total {time.time() - start:.0f} s, log {log_path}")

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passes = [line for line in lines if line == "BENCH PASS"]
    finished = any("$finish" in line for line in lines)
    if result.returncode != 0 or not finished:
        print("\n".join(lines[-10:]))
        stop(f"the bench exited with {result.returncode} without finishing, see {log_path}")
    if failures and not passes:
        print(failures[0])
        print(f"bench_run: FAIL {arguments.run}")
        sys.exit(FAILED)
    if passes and not failures:
        print(f"bench_run: PASS {arguments.run}")
        sys.exit(PASSED)
    stop(f"the bench gave {len(passes)} passes and {len(failures)} failures, see {log_path}")


if __name__ == "__main__":
    main()
