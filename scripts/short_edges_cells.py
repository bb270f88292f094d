#!/usr/bin/env python3
# ============================================================================
# short_edges_cells.py : the kit's cells alone, for the short-edge deck
# ============================================================================
# Writes one GDS (top cell KIT_CELLS) that holds an instance of every cell
# of the given cell libraries, each 2 um from the next, so that no two
# cells interact. signoff/decks/short_edges.drc then reports each marker
# inside the cell that holds it: those markers are the kit's own layout's,
# and a block that uses the cell has them whatever its placement and
# routing. Run by 'make short-edges-cells' (klayout module):
#
#   python3 scripts/short_edges_cells.py --out FILE.gds LIBRARY.gds ...
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    layout = db.Layout()
    top = None
    for path in args.libraries:
        library = db.Layout()
        library.read(path)
        if top is None:
            layout.dbu = library.dbu
            top = layout.create_cell("KIT_CELLS")
        elif abs(library.dbu - layout.dbu) > 1e-12:
            raise SystemExit(f"short_edges_cells: {path} has another database unit")
        for cell in library.top_cells():
            target = layout.create_cell(cell.name)
            target.copy_tree(cell)
    if top is None:
        raise SystemExit("short_edges_cells: no library given")
    # Columns 8 um apart hold the widest cell with room to spare; rows
    # stand 2 um apart, over seven times a cell's height.
    column, row = int(round(8.0 / layout.dbu)), int(round(2.0 / layout.dbu))
    cells = sorted((cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_top()),
                   key=lambda cell: cell.name)
    if not cells:
        raise SystemExit("short_edges_cells: the libraries hold no cell")
    columns = 40
    for at, cell in enumerate(cells):
        if cell.bbox().width() >= column - row:
            raise SystemExit(f"short_edges_cells: {cell.name} is too wide for its column")
        x = (at % columns) * column
        y = (at // columns) * row
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x, y))))
    layout.write(args.out)
    print(f"short_edges_cells: {len(cells)} cells in {args.out}")


if __name__ == "__main__":
    main()
