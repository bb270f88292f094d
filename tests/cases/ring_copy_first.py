#!/usr/bin/env python3
# ============================================================================
# ring_copy_first.py : ring node RTL copy that copies its first transfer
# ============================================================================

# The ring then copies the core's hold register on the first transfer after
# its reset, while hold still holds its power-up state, so a ring read of
# 0x02 to 0x06 just after power-up is unknown and reset_sim.py must fail.

import argparse
import sys

ARMED_LINE = "if (copy_armed) begin"
BAD_LINE   = "begin"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/ring_node.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == ARMED_LINE]
    if len(found) != 1:
        sys.exit(f"ring_copy_first: '{ARMED_LINE}' found {len(found)} times in {arguments.rtl}")
    lines[found[0]] = lines[found[0]].replace(ARMED_LINE, BAD_LINE)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"ring_copy_first: {arguments.out} copies hold on the first transfer after a ring reset")


if __name__ == "__main__":
    main()
