"""Streams that the mask check must judge, each one edit away from a good GDS:

python3 tests/cases/altered_gds.py move-cell IN.gds OUT.gds [--step UM]
python3 tests/cases/altered_gds.py add-box IN.gds OUT.gds --layer L/D
"""

import argparse
import re
import sys

import klayout.db as db

# Placed standard cells that carry logic, not fill, decap, antenna or pad ring cells
LOGIC_CELL = re.compile(r"sg13g2_(?!decap|fill|antennanp|IOPad|Filler|Corner)\w+")


def open_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def move_cell(layout, top, step):
    # The logic cell nearest the die centre, so that it has neighbours on every side
    centre = top.bbox().center()
    candidates = [instance for instance in top.each_inst()
                  if LOGIC_CELL.fullmatch(instance.cell.name) and not instance.is_regular_array()]
    if not candidates:
        sys.exit("no placed logic cell found")
    chosen = min(candidates, key=lambda instance: (instance.bbox().center().distance(centre), instance.cell.name))
    before = chosen.dcplx_trans
    chosen.transform(db.DTrans(db.DVector(step, 0)))
    print(f"moved {chosen.cell.name} at {before.disp} by {step} um in x, to {chosen.dcplx_trans.disp}")


def add_box(layout, top, spec):
    number, datatype = (int(field) for field in spec.split("/"))
    layer = layout.layer(number, datatype)

    # A 2 um square on a spot of the core where the layer is empty, so that all of it is new
    frame = top.bbox()
    offset = int(round(300 / layout.dbu))
    start = db.Point(frame.center().x - offset, frame.center().y - offset)
    side = int(round(2 / layout.dbu))
    window = db.Box(start, start + db.Vector(50 * side, 50 * side))
    drawn = db.Region(db.RecursiveShapeIterator(layout, top, layer, window, True)).merged()
    for column in range(25):
        for row in range(25):
            box = db.Box(start + db.Vector(2 * column * side, 2 * row * side),
                         start + db.Vector((2 * column + 1) * side, (2 * row + 1) * side))
            if drawn.interacting(db.Region(box)).is_empty():
                top.shapes(layer).insert(box)
                print(f"added {box.to_dtype(layout.dbu)} on {number}/{datatype}")
                return
    sys.exit(f"no free spot for a box on {number}/{datatype} in {window.to_dtype(layout.dbu)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["move-cell", "add-box"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--step", type=float, default=0.48)
    parser.add_argument("--layer", default="10/0")
    args = parser.parse_args()

    layout, top = open_top(args.source)
    if args.edit == "move-cell":
        move_cell(layout, top, args.step)
    else:
        add_box(layout, top, args.layer)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.target, options)


if __name__ == "__main__":
    main()
