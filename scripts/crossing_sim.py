#!/usr/bin/env python3
# ============================================================================
# crossing_sim.py : ring_node counter crossing with per-bit wire delays
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "scripts", "crossing_tb.v")
SUPPORT = [os.path.join(ROOT, "rtl", name) for name in ("iq_pkg.sv", "sync_2ff.sv")]
RUN_TIMEOUT_S = 100

COPY_LINE = re.compile(r"^(\s*\{snapshot_cancel, snapshot_flush, snapshot_miss, snapshot_issue, snapshot_level\} <= )hold;\s*$")
HOLD_DECLARATION = re.compile(r"^\s*logic\s+\[SNAPSHOT_W-1:0\]\s+hold;\s*$")

# The ring side reads hold_arrived, in which each bit of hold arrives after
# its own transport delay, set by the testbench.
HOLD_WIRES = """
  integer                hold_delay_ps [SNAPSHOT_W];
  logic [SNAPSHOT_W-1:0] hold_arrived;

  for (genvar b = 0; b < SNAPSHOT_W; b++) begin : g_hold_wire
    always @(hold[b]) hold_arrived[b] <= #(hold_delay_ps[b]) hold[b];
  end
"""


def fail(message):
    print(f"crossing_sim: FAIL {message}")
    sys.exit(1)


def delayed_copy(source, target):
    """ring_node with the wire delays of hold on the ring side."""
    with open(source) as handle:
        lines = handle.readlines()
    copies = [index for index, line in enumerate(lines) if COPY_LINE.match(line)]
    declarations = [index for index, line in enumerate(lines) if HOLD_DECLARATION.match(line)]
    if len(copies) != 1 or len(declarations) != 1:
        fail(f"{source}: expected one snapshot copy and one hold declaration, "
             f"found {len(copies)} and {len(declarations)}")
    lines[copies[0]] = COPY_LINE.sub(r"\1hold_arrived;", lines[copies[0]].rstrip("\n")) + "\n"
    lines.insert(declarations[0] + 1, HOLD_WIRES)
    with open(target, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        handle.writelines(lines)


def run_seed(binary, out, seed):
    log_path = os.path.join(out, f"seed_{seed}.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", binary, f"+seed={seed}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = "timeout"
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    return seed, returncode, lines, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "ring_node.sv"), help="ring_node source")
    parser.add_argument("--seeds", default="1,2,3,4,5,6,7,8,9,10,11,12", help="delay seeds, one run each")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not os.path.isfile(arguments.rtl):
        fail(f"{arguments.rtl} not found")
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    copy = os.path.join(arguments.out, "ring_node_delayed.sv")
    delayed_copy(arguments.rtl, copy)

    start = time.time()
    binary = os.path.join(arguments.out, "crossing_tb.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    command = ["iverilog", "-g2012", "-s", "crossing_tb", "-o", binary, BENCH] + SUPPORT + [copy]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            print("".join(log.readlines()[:20]), end="")
        fail(f"iverilog stopped, see {compile_log}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(binary, arguments.out, seed), seeds))

    failed = []
    for seed, returncode, lines, seconds, log_path in results:
        faults = [line for line in lines if line.startswith(("TORN", "STALE", "UNKNOWN", "READ 0x", "READ header"))]
        totals = [line for line in lines if line.startswith(("SNAPSHOTS", "READS", "ALIGN"))]
        print("\n".join([line for line in lines if line.startswith("SETTINGS")] + faults[:20] + totals))
        verdicts = [line for line in lines if line.startswith("CROSSING SIM")]
        print(f"seed {seed}: {verdicts[-1] if verdicts else 'no verdict'}, {seconds:.0f} s, log {log_path}")
        if returncode != 0 or verdicts != ["CROSSING SIM PASS"]:
            failed.append(f"seed {seed} (exit {returncode})")
    print(f"crossing_sim: {len(seeds)} runs, total {time.time() - start:.0f} s")
    if failed:
        fail("torn, stale or unknown copies, or no verdict: " + ", ".join(failed))
    print("crossing_sim: PASS")


if __name__ == "__main__":
    main()
