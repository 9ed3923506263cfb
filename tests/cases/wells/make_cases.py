import os
import sys

import klayout.db as db

# The taps sit one level down, in a cell placed once and as an array of two, as in dqs_top.
# bad.gds adds an n-well piece at 20.5,0.25 um in the top cell, which a tap-named cell without
# n-well only touches. NWELL is 1/0 and the tap's diffusion 2/0, as in ASAP7, and no kit file is
# read.


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def draw(bad):
    layout = db.Layout()
    layout.dbu = 0.001
    nwell, diff = layout.layer(1, 0), layout.layer(2, 0)

    tap = layout.create_cell("TAPCELL_CASE")
    box(tap, nwell, 0, 0, 0.2, 0.5)
    box(tap, diff, 0.05, 0.05, 0.15, 0.45)
    inverter = layout.create_cell("INV_CASE")
    box(inverter, nwell, 0, 0, 0.4, 0.5)

    part = layout.create_cell("PART")
    for y in (0, 1.5):
        box(part, nwell, 0, y, 5, y + 0.5)
        part.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(db.DVector(1, y))))
        part.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(3, y))))

    top = layout.create_cell("TOP")
    top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(0, 0))))
    top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(0, 5)),
                                 db.DVector(6, 0), db.DVector(0, 0), 2, 1))
    if bad:
        edge_tap = layout.create_cell("TAPCELL_CASE_EDGE")
        box(edge_tap, diff, 0, 0, 0.2, 0.5)
        box(top, nwell, 20, 0, 21, 0.5)
        top.insert(db.DCellInstArray(edge_tap.cell_index(), db.DTrans(db.DVector(21, 0))))
    return layout


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)
    for name in ("good", "bad"):
        draw(name == "bad").write(os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    main()
