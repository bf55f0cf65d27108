# Cut the pad row out of the chip's GDS, one cell for each side, for the kit's DRC decks
#
# klayout -zz -rd gds=CHIP.gds -rd out=FOLDER -rd margin=UM [-rd sides=west,north] -r scripts/pad_row_cut.py
#
# Sign-off's DRC takes the kit's pads, corners, pad fillers and bond pads as black boxes, so a
# shape of ours that lands on their own shapes is not seen there. For each side this writes
# FOLDER/SIDE.gds, one cell pad_row_SIDE that holds
#   - every cell of the kit's pad row (pads, corners, pad fillers, bond pads) and the seal ring
#     that meets the cut, whole, so that the cut breaks none of them;
#   - everything else (wires, vias, fill, cells) clipped to the cut: the die edge to the row's
#     inner edge plus margin um towards the core;
# FOLDER/SIDE_kit.gds, the same cut with the kit's cells alone (the reference for markers that
# those cells make by themselves, as placed), and FOLDER/SIDE.box with the pad row's box (where
# markers count), the cut's box (um) and the cells that the clipping made (clipped NAME).

import os

import pya

kit_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "sealring")
pad_row_prefixes = kit_prefixes[:4]

layout = pya.Layout()
layout.read(globals()["gds"])
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {len(tops)}")
top = tops[0]
die = top.dbbox()
margin = float(globals()["margin"])
sides = globals().get("sides", "west,east,south,north").split(",")
if not sides or any(side not in ("west", "east", "south", "north") for side in sides):
    raise RuntimeError(f"sides not understood: {sides}")
out = globals()["out"]
os.makedirs(out, exist_ok=True)

# The kit's cells and every cell below them
kit_cells = set()
whole = []
for inst in top.each_inst():
    if inst.cell.name.startswith(kit_prefixes):
        whole.append(inst)
        kit_cells.add(inst.cell_index)
        kit_cells.update(inst.cell.called_cells())
if not any(inst.cell.name.startswith("sealring") for inst in whole):
    raise RuntimeError("no seal ring in the top cell")

# Pad row cells belong to the side whose die edge they are nearest; a corner to both of its sides.
rows = {"west": None, "east": None, "south": None, "north": None}
placed = 0
for inst in whole:
    if not inst.cell.name.startswith(pad_row_prefixes):
        continue
    placed += 1
    box = inst.dbbox()
    distances = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
    nearest = min(distances.values())
    for side, distance in distances.items():
        if distance <= nearest + 1e-3:
            rows[side] = box if rows[side] is None else rows[side] + box
if placed == 0 or any(box is None for box in rows.values()):
    raise RuntimeError(f"pad row incomplete: {placed} pad row cells, sides {rows}")

# Everything but the kit's cells, in one cell, to be clipped for each side
rest = layout.create_cell("rest_of_chip")
for inst in top.each_inst():
    if inst.cell_index not in kit_cells:
        rest.insert(inst.cell_inst)
for index in layout.layer_indexes():
    rest.shapes(index).insert(top.shapes(index))

for side, row in rows.items():
    if side not in sides:
        continue
    # The row's box runs from the die edge to its inner edge, along the whole side.
    if side == "west":
        counted = pya.DBox(die.left, die.bottom, row.right, die.top)
        cut = pya.DBox(die.left, die.bottom, row.right + margin, die.top)
    elif side == "east":
        counted = pya.DBox(row.left, die.bottom, die.right, die.top)
        cut = pya.DBox(row.left - margin, die.bottom, die.right, die.top)
    elif side == "south":
        counted = pya.DBox(die.left, die.bottom, die.right, row.top)
        cut = pya.DBox(die.left, die.bottom, die.right, row.top + margin)
    else:
        counted = pya.DBox(die.left, row.bottom, die.right, die.top)
        cut = pya.DBox(die.left, row.bottom - margin, die.right, die.top)

    before = {cell.cell_index() for cell in layout.each_cell()}
    clipped = layout.clip(rest.cell_index(), cut)
    made = {cell.cell_index() for cell in layout.each_cell()} - before - {clipped}
    # The same cut twice: with the clipped rest of the chip, and with the kit's cells alone
    for name, with_rest in ((side, True), (f"{side}_kit", False)):
        cell = layout.create_cell(f"pad_row_{side}")
        if with_rest:
            cell.insert(pya.CellInstArray(clipped, pya.Trans()))
        for inst in whole:
            if inst.dbbox().overlaps(cut):
                cell.insert(inst.cell_inst)
        save = pya.SaveLayoutOptions()
        save.write_context_info = False
        save.select_cell(cell.cell_index())
        layout.write(os.path.join(out, f"{name}.gds"), save)
        layout.delete_cell(cell.cell_index())
    with open(os.path.join(out, f"{side}.box"), "w") as handle:
        handle.write(f"counted {counted.left:.3f} {counted.bottom:.3f} {counted.right:.3f} {counted.top:.3f}\n")
        handle.write(f"cut {cut.left:.3f} {cut.bottom:.3f} {cut.right:.3f} {cut.top:.3f}\n")
        for index in sorted(made | {clipped}):
            handle.write(f"clipped {layout.cell_name(index)}\n")
    print(f"{side}: counted {counted}, cut {cut}, {len(made) + 1} cells clipped")
