#!/usr/bin/env python3
# ============================================================================
# tile_abstract.py : tile abstract with its edge ring left to the top
# ============================================================================

# The tile's router keeps out of the ring between core and die but for a
# lane along each pin's track, and for M3 and M5 on the north and south
# sides, the layers of those sides' pins (flow/iq_tile/grt.tcl). The
# abstract obstructs the core on every layer and, in the ring, only the
# tile's own shapes, which must lie where the router was let in: a shape
# elsewhere in the ring stops the script. With --projected the lanes, and
# the north and south sides on M3 and M5, are obstructed whole, as the
# routed tile may use them, for a top that is placed before the tile is
# routed.

import argparse
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6"]
TILE    = {"west": set(), "east": set(), "south": {"M3", "M5"}, "north": {"M3", "M5"}}
MARGIN  = {"M1": 0.027, "M2": 0.027, "M3": 0.027, "M4": 0.036, "M5": 0.036, "M6": 0.048}
EDGE    = 1e-4
OVERHANG = 0.02
# End-of-line keep-out (LEF58_EOLKEEPOUT of the kit's technology LEF):
# on M4 to M6 the keep-out beside a line's end reaches 24.25 to 32.25 nm
# sideways, over the 24 nm gap to the next track, and 48 nm along the line
# both ways from the end. M1 to M3 keep less than their gap sideways.
KEEPOUT = {"M4": 0.048, "M5": 0.048, "M6": 0.048}
KEEPOUT_SIDE = {"M4": 0.02425, "M5": 0.02425, "M6": 0.03225}
CLEARANCE = 0.012
RECT    = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER   = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    start = text.find("\n  OBS\n")
    if not macro or not size or start < 0:
        sys.exit(f"tile_abstract: {path} has no MACRO, SIZE or OBS section")
    end = text.find("\n  END\n", start + 1)
    if end < 0:
        sys.exit(f"tile_abstract: {path} has no end to its OBS section")
    return text, macro.group(1), float(size.group(1)), float(size.group(2)), start, end


def shapes(lines):
    layer = None
    found = []
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            found.append((layer, *map(float, match.groups())))
        elif line.strip() and not line.strip().startswith(("PIN", "END", "DIRECTION", "USE", "PORT", "SHAPE", "OBS")):
            sys.exit(f"tile_abstract: unread line '{line.strip()}'")
    return found


def pins(text, start):
    found = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text[:start], re.S | re.M):
        for layer, *box in shapes(body.split("\n")):
            found.append((name, layer, *box))
    if not found:
        sys.exit("tile_abstract: no pin shapes")
    return found


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# A pin's lane runs from the die edge to the core on the pin's layer and
# ends on the neighbouring tracks' centres (pitch less half a width beyond
# the pin), as flow/iq_tile/grt.tcl leaves it. Pins that touch no die edge,
# the supply straps, have none.
def lanes(pin_shapes, width, height, ring):
    found = {}
    for name, layer, x1, y1, x2, y2 in pin_shapes:
        if layer not in MARGIN:
            continue
        margin = MARGIN[layer]
        if x2 >= width - EDGE:
            lane = (width - ring, y1 - margin, width, y2 + margin)
            blocked = (width - ring, y1, x1, y2)
        elif x1 <= EDGE:
            lane = (0.0, y1 - margin, ring, y2 + margin)
            blocked = (x2, y1, ring, y2)
        elif y1 <= EDGE:
            lane = (x1 - margin, 0.0, x2 + margin, ring)
            blocked = (x1, y2, x2, ring)
        elif y2 >= height - EDGE:
            lane = (x1 - margin, height - ring, x2 + margin, height)
            blocked = (x1, height - ring, x2, y1)
        else:
            continue
        found.setdefault(layer, []).append((name, lane, blocked))
    return found


def inside(box, outer, slack=1e-6):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and \
        box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


# The ring's four sides, the corners counted with the west and east sides.
# The supply grid's rails and vias on the core's edge reach up to 12 nm
# into the ring, so the sides start 20 nm outside the core, and the core's
# obstruction is that much larger.
def sides(width, height, ring):
    inner = ring - OVERHANG
    return {"west": (0.0, 0.0, inner, height), "east": (width - inner, 0.0, width, height),
            "south": (inner, 0.0, width - inner, inner), "north": (inner, height - inner, width - inner, height)}


# The parts of a shape in each side of the ring
def ring_parts(box, width, height, ring):
    parts = []
    for name, side in sides(width, height, ring).items():
        part = (max(box[0], side[0]), max(box[1], side[1]), min(box[2], side[2]), min(box[3], side[3]))
        if part[2] - part[0] > EDGE and part[3] - part[1] > EDGE:
            parts.append((name, part))
    return parts


# ----------------------------------------------------------------------------
# Ends of the tile's own wires beside the pins' inner ends
# ----------------------------------------------------------------------------
# The tile's wire into each pin overlaps the pin's inner end. In the layout
# the two are one shape, but in the abstract the wire is an obstruction, and
# where it ends within the end-of-line keep-out of the pin on the next track
# the top's router and sign-off read a marker against the net that lands on
# that pin. The ninth top read 198 such markers on M5 at the north pins of
# tiles 2 to 7, where the wires end 32 nm past the pins' inner ends; on the
# south side they end 56 nm past them, outside the keep-out, and read none.
# A ring shape that ends within the keep-out of a pin on a neighbouring
# track is therefore cut back to CLEARANCE beyond it. The gap left between
# the shape and its pin is too short for any wire or via of the top.
def clear_pin_ends(kept, pin_shapes, width, height):
    inner_ends = []
    for _, layer, x1, y1, x2, y2 in pin_shapes:
        if layer not in KEEPOUT:
            continue
        if y2 >= height - EDGE:
            inner_ends.append((layer, "y", y1, x1, x2, -1))
        elif y1 <= EDGE:
            inner_ends.append((layer, "y", y2, x1, x2, 1))
        elif x2 >= width - EDGE:
            inner_ends.append((layer, "x", x1, y1, y2, -1))
        elif x1 <= EDGE:
            inner_ends.append((layer, "x", x2, y1, y2, 1))
    cut = 0
    result = []
    for layer, x1, y1, x2, y2 in kept:
        box = [x1, y1, x2, y2]
        original = list(box)
        if layer in KEEPOUT:
            reach = KEEPOUT[layer]
            side = KEEPOUT_SIDE[layer]
            for pin_layer, axis, end, low, high, outward in inner_ends:
                if pin_layer != layer:
                    continue
                # along: the shape's extent along the pin; across: beside it, on
                # another track
                a1, a2, c1, c2 = (box[1], box[3], box[0], box[2]) if axis == "y" else (box[0], box[2], box[1], box[3])
                if c2 < low - side - EDGE or c1 > high + side + EDGE:
                    continue
                if c1 < high - EDGE and c2 > low + EDGE:
                    continue
                # The end of the shape that faces the die edge: its upper
                # or east end on the north and east sides, its lower or
                # west end on the south and west sides.
                tip = a2 if outward < 0 else a1
                if abs(tip - end) >= reach:
                    continue
                tip = end + outward * (reach + CLEARANCE)
                if outward < 0:
                    a2 = min(a2, tip)
                else:
                    a1 = max(a1, tip)
                box = [c1, a1, c2, a2] if axis == "y" else [a1, c1, a2, c2]
        if box != original:
            cut += 1
        if box[2] - box[0] > EDGE and box[3] - box[1] > EDGE:
            result.append((layer, *box))
    return result, cut


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with exact shapes (write_abstract_lef -bloat_factor 0)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ring", type=float, default=0.54, help="width of the ring between core and die, um")
    parser.add_argument("--projected", action="store_true", help="obstruct the lanes instead of reading the shapes")
    arguments = parser.parse_args()

    text, _, width, height, start, end = read_macro(arguments.lef)
    ring = arguments.ring
    core = (ring - OVERHANG, ring - OVERHANG, width - ring + OVERHANG, height - ring + OVERHANG)
    pin_shapes = pins(text, start)
    pin_lanes = lanes(pin_shapes, width, height, ring)

    kept = []
    strays = []
    if arguments.projected:
        for side_name, side in sides(width, height, ring).items():
            for layer in sorted(TILE[side_name]):
                kept.append((layer, *side))
        for layer, entries in pin_lanes.items():
            for _, _, blocked in entries:
                parts = ring_parts(blocked, width, height, ring)
                if parts and layer not in TILE[parts[0][0]]:
                    kept.append((layer, *blocked))
    else:
        for layer, *box in shapes(text[start:end].split("\n")):
            if layer not in ROUTING:
                continue
            for side_name, part in ring_parts(box, width, height, ring):
                if layer in TILE[side_name] or any(inside(part, lane) for _, lane, _ in pin_lanes.get(layer, [])):
                    kept.append((layer, *part))
                else:
                    strays.append((layer, *part))
    if strays:
        for layer, x1, y1, x2, y2 in strays[:10]:
            print(f"tile_abstract: {layer} shape ({x1}, {y1}) - ({x2}, {y2}) in the ring outside every pin's lane")
        sys.exit(f"tile_abstract: shapes in the ring outside the pins' lanes: {len(strays)}")
    kept, cut = clear_pin_ends(kept, pin_shapes, width, height)

    lines = ["  OBS"]
    for layer in ROUTING:
        lines += [f"    LAYER {layer} ;", f"     RECT  {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} ;"]
        for _, x1, y1, x2, y2 in sorted(shape for shape in kept if shape[0] == layer):
            lines.append(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + "\n" + "\n".join(lines) + text[end:])
    print(f"tile_abstract: {arguments.out}: core obstructed on {len(ROUTING)} layers, "
          f"{len(kept)} obstructions in the ring, {cut} cut back from a pin's end, "
          f"{sum(len(entries) for entries in pin_lanes.values())} pins")


if __name__ == "__main__":
    main()
