#!/usr/bin/env python3
# ============================================================================
# short_edges_cases.py : M2 gaps at short edges for signoff/decks/short_edges.drc
# ============================================================================
# Writes a small GDS (top cell CASES, M2 on layer 20/0, 0.25 nm units as in
# the flow's ASAP7 GDS) with one gap of each class of the ASAP7 design rule
# manual's section 3.12 (table 3.12.1), each once just under its rule and
# once at it, and an expected count of markers for each rule.
# 'make short-edges-bad' runs the deck on it and compares the counts; the
# deck must find every gap under its rule and nothing else.
#
#   python3 tests/cases/short_edges_cases.py --out DIR    (klayout module)
# writes DIR/cases.gds and DIR/expected.txt ("RULE COUNT" lines).
import argparse
import pathlib

import klayout.db as db

NM = 4  # database units a nanometre


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = pathlib.Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 1.0 / (1000 * NM)
    top = layout.create_cell("CASES")
    m2 = layout.layer(20, 0)
    expected = {"M2.S.2": 0, "M2.S.3": 0, "M2.S.4": 0, "M2.S.5": 0}

    # Each case stands in its own 1 um square, far from the others.
    def at(index):
        return 1000 * (index % 4), 1000 * (index // 4)

    cases = [
        # (rule, gap nm, marker expected)
        ("tip_side", 24, "M2.S.2"),
        ("tip_side", 25, None),
        ("tip_tip_mid", 26, "M2.S.3"),
        ("tip_tip_mid", 27, None),
        ("tip_tip_tiny", 30, "M2.S.4"),
        ("tip_tip_tiny", 31, None),
        ("tip_tip_mixed", 30, "M2.S.5"),
        ("tip_tip_mixed", 31, None),
        ("stub", 0, None),
        ("side_side", 18, None),
    ]
    for index, (kind, gap, rule) in enumerate(cases):
        x, y = at(index)
        if kind == "tip_side":
            # An 18 nm wide vertical wire whose tip faces a long wire's side.
            box(top, m2, x, y, x + 400, y + 18)
            box(top, m2, x + 100, y + 18 + gap, x + 118, y + 18 + gap + 200)
        elif kind == "tip_tip_mid":
            # Two 30 nm wide wires end to end on one track.
            box(top, m2, x, y, x + 200, y + 30)
            box(top, m2, x + 200 + gap, y, x + 400 + gap, y + 30)
        elif kind == "tip_tip_tiny":
            # Two 18 nm wide wires end to end on one track.
            box(top, m2, x, y, x + 200, y + 18)
            box(top, m2, x + 200 + gap, y, x + 400 + gap, y + 18)
        elif kind == "tip_tip_mixed":
            # A 30 nm wide wire facing an 18 nm wide one, centred on it.
            box(top, m2, x, y, x + 200, y + 30)
            box(top, m2, x + 200 + gap, y + 6, x + 400 + gap, y + 24)
        elif kind == "stub":
            # A lone 18 x 28 nm stub: its two tips face inward, 28 nm apart,
            # which is its length, not a gap.
            box(top, m2, x, y, x + 28, y + 18)
        elif kind == "side_side":
            # Two long wires on adjacent tracks: S.1, which this deck leaves
            # to the flow's.
            box(top, m2, x, y, x + 400, y + 18)
            box(top, m2, x, y + 18 + gap, x + 400, y + 36 + gap)
        if rule:
            expected[rule] += 1

    layout.write(str(out / "cases.gds"))
    (out / "expected.txt").write_text("".join(f"{rule} {count}\n" for rule, count in sorted(expected.items())))


if __name__ == "__main__":
    main()
