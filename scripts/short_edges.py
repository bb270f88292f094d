#!/usr/bin/env python3
# ============================================================================
# short_edges.py : run signoff/decks/short_edges.drc on a GDS and count
# ============================================================================
# Runs the deck in KLayout on one GDS and writes a summary of its markers:
# a count for each rule, each rule's markers by the cell that holds them,
# and the first places in top-cell coordinates where the top cell holds
# them. With --expect FILE ("RULE COUNT" lines) the counts must equal the
# file's, and any rule that is not named must have none. With --sources
# each marker of the top cell is also classed by what drew its two edges:
# a kit cell, a routing via (VIA_VIAnm), a supply via array (any other
# VIA_ cell), or a wire or strap of the top cell itself; and by whether
# the two edges belong to one merged shape (a notch) or to two.
#
#   python3 scripts/short_edges.py --gds G --top T --out DIR [--expect F] [--sources]
#
# Exit 0 when the deck ran to its end and (with --expect) the counts match,
# or (without) when it found nothing; exit 1 on markers, a mismatch, a
# deck that did not finish or a report that cannot be read.
import argparse
import collections
import pathlib
import re
import subprocess
import sys
from xml.etree import ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
DECK = ROOT / "signoff" / "decks" / "short_edges.drc"
RULES = [f"M{level}.S.{rule}" for level in (1, 2, 3) for rule in (2, 3, 4, 5)]
POINT = re.compile(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


def run_deck(gds, top, out):
    report = out / "short_edges.lyrdb"
    log = out / "short_edges.log"
    report.unlink(missing_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
                                 "-rd", f"report={report}"], stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or "short_edges: done" not in text:
        sys.exit(f"short_edges: the deck did not finish (exit {status}); see {log}")
    return report


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"short_edges: no readable report {report}: {error}")
    if root.findtext("top-cell") != top:
        sys.exit(f"short_edges: {report} is no report on {top}")
    declared = [category.findtext("name").strip("'\"") for category in root.iterfind("categories/category")]
    if sorted(declared) != sorted(RULES):
        sys.exit(f"short_edges: the report declares {sorted(declared)}, not {RULES}")
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        cell = (item.findtext("cell") or top).split(":")[0]
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(values)]
        if rule not in RULES or not points:
            sys.exit(f"short_edges: unread marker in {report}: {rule} {values}")
        if len(points) != 4:
            sys.exit(f"short_edges: a marker that is no edge pair in {report}: {rule} {values}")
        xs, ys = zip(*points)
        # The two edges face each other along x (upright edges) or along y.
        gap = abs(points[0][0] - points[2][0]) if points[0][0] == points[1][0] else abs(points[0][1] - points[2][1])
        edges = [(points[0], points[1]), (points[2], points[3])]
        markers.append((rule, cell, min(xs), min(ys), max(xs), max(ys), gap, edges))
    return markers


LAYERS = {"M1": 19, "M2": 20, "M3": 30}
ROUTING_VIA = re.compile(r"^VIA_VIA\d\d$")


def source_of(name, top):
    if name == top:
        return "wire"
    if "_ASAP7_" in name:
        return "cell"
    if ROUTING_VIA.match(name):
        return "via"
    if name.startswith("VIA_"):
        return "supply via"
    return name


def sources(gds, top, markers):
    """{rule: Counter of 'source / source'} for the top cell's markers, from the shapes at each edge's middle."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"short_edges: {gds} has no cell {top}")
    found = collections.defaultdict(collections.Counter)
    for rule, holder, *_, edges in markers:
        if holder != top:
            continue
        layer = layout.layer(LAYERS[rule.split(".")[0]], 0)
        kinds = []
        # One polygon holds both edges where the gap is a notch of one
        # shape; it is judged within 1 um of the marker.
        xs, ys = [x for edge in edges for x, _ in edge], [y for edge in edges for _, y in edge]
        near = db.Region(cell.begin_shapes_rec_touching(layer, db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(1.0, 1.0)))
        near.merge()
        holders = []
        for (x1, y1), (x2, y2) in edges:
            middle = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2).to_itype(layout.dbu)
            holders.append({index for index, polygon in enumerate(near.each())
                            if polygon.touches(db.Box(middle, middle).enlarged(1, 1))})
        notch = bool(holders[0] & holders[1])
        for (x1, y1), (x2, y2) in edges:
            middle = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
            probe = db.DBox(middle, middle).enlarged(layout.dbu, layout.dbu)
            names = set()
            shapes = cell.begin_shapes_rec_touching(layer, probe)
            while not shapes.at_end():
                names.add(source_of(layout.cell(shapes.cell_index()).name, top))
                shapes.next()
            if not names:
                sys.exit(f"short_edges: no {rule[:2]} shape at the marker edge {middle} of {rule}")
            kinds.append("+".join(sorted(names)))
        found[rule][" / ".join(sorted(kinds)) + (", one shape (notch)" if notch else ", two shapes")] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect")
    parser.add_argument("--sources", action="store_true")
    args = parser.parse_args()
    # KLayout writes a relative report path beside the input layout.
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = pathlib.Path(args.gds).resolve()
    if not gds.is_file():
        sys.exit(f"short_edges: no GDS {gds}")
    markers = read_report(run_deck(gds, args.top, out), args.top)

    counts = collections.Counter(rule for rule, *_ in markers)
    cells = collections.defaultdict(collections.Counter)
    for rule, cell, *_ in markers:
        cells[rule][cell] += 1
    # A marker inside a cell other than the top is counted once for that
    # cell, however many instances of it the layout holds.
    lines = [f"short_edges on {gds.name} (top cell {args.top}): {len(markers)} markers, "
             "each counted once in the cell that holds it"]
    for rule in RULES:
        gaps = [marker[6] for marker in markers if marker[0] == rule]
        held = ", ".join(f"{cell} {count}" for cell, count in cells[rule].most_common())
        lines.append(f"{rule:8} {counts[rule]:6}" + (f"   smallest gap {1000 * min(gaps):.1f} nm   in {held}" if gaps else ""))
    shown = [marker for marker in markers if marker[1] == args.top][:20]
    for rule, _, x1, y1, x2, y2, gap, _ in shown:
        lines.append(f"  {rule} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) um, gap {1000 * gap:.1f} nm")
    if args.sources:
        lines.append("what drew the two edges of the top cell's markers:")
        for rule, kinds in sorted(sources(gds, args.top, markers).items()):
            for kind, count in kinds.most_common():
                lines.append(f"  {rule:8} {count:6}   {kind}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.expect:
        wanted = {}
        for line in pathlib.Path(args.expect).read_text().splitlines():
            rule, count = line.split()
            wanted[rule] = int(count)
        wrong = [f"{rule} {counts[rule]} (expected {wanted.get(rule, 0)})" for rule in RULES if counts[rule] != wanted.get(rule, 0)]
        if wrong:
            sys.exit("short_edges: counts differ from the cases': " + ", ".join(wrong))
        print("short_edges: every case gave its expected count")
        return
    if markers:
        sys.exit(f"short_edges: {len(markers)} markers")


if __name__ == "__main__":
    main()
