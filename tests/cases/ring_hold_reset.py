#!/usr/bin/env python3
# ============================================================================
# ring_hold_reset.py : ring node RTL copy that clears hold on core reset
# ============================================================================

# The core side then clears hold at the first reset edge, outside the
# handshake, so a ring copy taken while the cleared bits are still on their
# way mixes old and cleared bits, and crossing_sim.py must fail on a torn
# snapshot.

import argparse
import sys

ANSWER_LINE = "if (answer) begin"
BAD_LINE    = "if (answer || rst) begin"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/ring_node.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == ANSWER_LINE]
    if len(found) != 1 or "hold <=" not in lines[found[0] + 1]:
        sys.exit(f"ring_hold_reset: '{ANSWER_LINE}' before the hold update found {len(found)} times in {arguments.rtl}")
    lines[found[0]] = lines[found[0]].replace(ANSWER_LINE, BAD_LINE)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"ring_hold_reset: {arguments.out} clears hold on core reset outside the handshake")


if __name__ == "__main__":
    main()
