#!/usr/bin/env python3
# ============================================================================
# ring_node_variants.py : ring node copies with a broken counter handshake
# ============================================================================

# Each variant changes one line of ring_node.sv. The reset simulation must
# fail copy_first on unknown reads after power-up, and crossing_sim.py,
# with hold's bits on their own wire delays, must fail answer_reset on a
# stale snapshot and the others on torn ones. load_idle, load_ack_low and
# copy_always are survivors of the bench's mutant check that zero-delay
# simulation cannot tell from the design.

import argparse
import sys

# Variant: (line to find, its replacement, what it does)
VARIANTS = {
    "copy_first": ("if (copy_armed) begin", "begin",
                   "copies hold on the ring's first transfer after its reset"),
    "hold_reset": ("if (answer) begin", "if (answer || rst) begin",
                   "clears hold on core reset outside the handshake"),
    "answer_reset": ("assign answer = request_sync != acknowledge_toggle;",
                     "assign answer = (request_sync != acknowledge_toggle) & ~rst;",
                     "acknowledges in core reset but leaves hold at the counters"),
    "load_idle": ("if (answer) begin", "if (!answer) begin",
                  "loads hold in every cycle without an answer and in none with one"),
    "load_ack_low": ("assign answer = request_sync != acknowledge_toggle;",
                     "assign answer = 1'b1 != acknowledge_toggle;",
                     "loads hold in every cycle in which the acknowledge is low"),
    "copy_always": ("{snapshot_cancel, snapshot_flush, snapshot_miss, snapshot_issue, snapshot_level} <= hold;",
                    "{snapshot_cancel, snapshot_flush, snapshot_miss, snapshot_issue, snapshot_level} <= hold;\n"
                    "      end\n"
                    "    end\n"
                    "    if (!ring_rst && copy_armed) begin\n"
                    "      begin\n"
                    "        snapshot_level <= hold_arrived[3:0];",
                    "copies the miss level's snapshot at every ring edge"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--rtl", default="rtl/ring_node.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    find, replace, effect = VARIANTS[arguments.variant]
    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == find]
    if len(found) != 1:
        sys.exit(f"ring_node_variants: '{find}' found {len(found)} times in {arguments.rtl}")
    lines[found[0]] = lines[found[0]].replace(find, replace)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"ring_node_variants: {arguments.out} {effect}")


if __name__ == "__main__":
    main()
