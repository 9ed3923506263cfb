import argparse
import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"WELLS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count the n-well pieces of a GDS that no tap cell overlaps.")
    parser.add_argument("gds", nargs="?", default=os.environ.get("WELLS_GDS"))
    parser.add_argument("--nwell", default=os.environ.get("WELLS_NWELL", "1/0"), help="layer/datatype")
    parser.add_argument("--tap", default=os.environ.get("WELLS_TAP", "TAPCELL*"), help="cell name pattern")
    parser.add_argument("--top", default=os.environ.get("WELLS_TOP"), help="top cell, if not the only one")
    args = parser.parse_args()

    if not args.gds:
        fail("no GDS given (argument or WELLS_GDS)")
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} not found")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, give --top: {' '.join(c.name for c in tops[:5])}")
        top = tops[0]

    layer, datatype = (int(n) for n in args.nwell.split("/"))
    nwell_index = layout.find_layer(layer, datatype)
    if nwell_index is None:
        fail(f"no layer {args.nwell} in {args.gds}")
    nwell = db.Region(top.begin_shapes_rec(nwell_index)).merged()
    if nwell.is_empty():
        fail(f"no n-well shape on {args.nwell} under {top.name}")

    tap_cells = [c.cell_index() for c in layout.each_cell() if fnmatch.fnmatchcase(c.name, args.tap)]
    taps = db.Region()
    instances = 0
    if tap_cells:
        found = top.begin_instances_rec()
        found.targets = tap_cells
        while not found.at_end():
            instances += 1
            box = found.inst_cell().bbox().transformed(found.trans() * found.inst_trans())
            if not box.empty():
                taps.insert(box)
            found.next()
    if taps.is_empty():
        fail(f"no instance of a cell named {args.tap} with a shape under {top.name} ({instances} instances)")

    # A tap must cover part of a piece. A tap in the next row only touches it.
    untapped = nwell.not_overlapping(taps)
    pieces, count = nwell.count(), untapped.count()
    for piece in list(untapped.each())[:20]:
        centre = piece.bbox().center().to_dtype(layout.dbu)
        print(f"UNTAPPED n-well at {centre.x:.3f},{centre.y:.3f} um")
    verdict = "FAIL" if count else "PASS"
    print(f"WELLS {verdict} {top.name}: {count} of {pieces} n-well pieces untapped, "
          f"{instances} tap instances ({args.tap}), layer {args.nwell}, {args.gds}")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
