#!/usr/bin/env python3
# ============================================================================
# ring_answer_reset.py : ring node RTL copy that leaves hold in reset
# ============================================================================

# The core side then keeps acknowledging in reset but leaves hold at the
# counters, so the ring's copies stay at the counters for the whole core
# reset and crossing_sim.py must fail on a stale snapshot.

import argparse
import sys

ANSWER_LINE = "assign answer = request_sync != acknowledge_toggle;"
BAD_LINE    = "assign answer = (request_sync != acknowledge_toggle) & ~rst;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/ring_node.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == ANSWER_LINE]
    if len(found) != 1:
        sys.exit(f"ring_answer_reset: '{ANSWER_LINE}' found {len(found)} times in {arguments.rtl}")
    lines[found[0]] = lines[found[0]].replace(ANSWER_LINE, BAD_LINE)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"ring_answer_reset: {arguments.out} leaves hold unchanged in core reset")


if __name__ == "__main__":
    main()
