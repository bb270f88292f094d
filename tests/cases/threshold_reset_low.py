#!/usr/bin/env python3
# ============================================================================
# threshold_reset_low.py : ring node RTL copy with a low threshold reset
# ============================================================================

# The core's threshold then resets to 3 instead of 8, so a load granted with
# the miss counter at 3 to 7 before the ring's first transfer is not
# speculative, and the bench's run '+test=random +seed=1' must fail.

import argparse
import sys

RESET_LINE = "spec_threshold <= SPEC_DEFAULT;"
BAD_LINE   = "spec_threshold <= 4'd3;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/ring_node.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == RESET_LINE]
    if len(found) != 1:
        sys.exit(f"threshold_reset_low: '{RESET_LINE}' found {len(found)} times in {arguments.rtl}")
    lines[found[0]] = lines[found[0]].replace(RESET_LINE, BAD_LINE)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"threshold_reset_low: {arguments.out} resets the core's threshold to 3")


if __name__ == "__main__":
    main()
