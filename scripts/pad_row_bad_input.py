# A bad input for make pad-row-drc: the chip's GDS with one via array of ours over a pad's cuts
#
# klayout -zz -rd gds=CHIP.gds -rd out=BAD.gds -r scripts/pad_row_bad_input.py
#
# Draws, in the top cell, a TopVia1 array of the kind the power grid stage draws (0.42 um cuts at
# a 0.84 um pitch, 80 x 18 um) over the core supply rail of the lowest pad of the west side, where
# the pad has TopVia1 cuts of its own at another pitch. The cuts of the two arrays overlap and
# crowd each other, which breaks TV1.a and TV1.b.

import pya

layout = pya.Layout()
layout.read(globals()["gds"])
top = layout.top_cells()[0]
die = top.dbbox()

pads = [inst for inst in top.each_inst()
        if inst.cell.name.startswith("sg13g2_IOPad") and inst.dbbox().left - die.left < 200]
if not pads:
    raise RuntimeError("no pad on the west side")
pad = min(pads, key=lambda inst: inst.dbbox().bottom)
box = pad.dbbox()

topvia1 = layout.layer(125, 0)
own = pya.Region(pad.cell.begin_shapes_rec(topvia1)).transformed(pad.trans)
if own.is_empty():
    raise RuntimeError(f"{pad.cell.name} has no TopVia1 cuts")

# The rail band 18 um wide, 140 um in from the pad's outer (west) edge, across the pad, drawn in
# database units so that the array alone keeps its 0.42 um cuts and spaces
dbu = layout.dbu
x0, y0 = box.left + 140.0, box.bottom
origin_x, origin_y = round(x0 / dbu), round(y0 / dbu)
cut, pitch, offset = round(0.42 / dbu), round(0.84 / dbu), round(0.21 / dbu)
cuts = 0
for column in range(int(18.0 / 0.84)):
    for row in range(int(box.height() / 0.84)):
        x = origin_x + offset + column * pitch
        y = origin_y + offset + row * pitch
        top.shapes(topvia1).insert(pya.Box(x, y, x + cut, y + cut))
        cuts += 1

overlap = own & pya.Region(pya.DBox(x0, y0, x0 + 18.0, box.top).to_itype(dbu))
if overlap.is_empty():
    raise RuntimeError("the added array does not meet the pad's own cuts")
layout.write(globals()["out"])
print(f"bad input: {cuts} TopVia1 cuts over {pad.cell.name} at ({box.left:.2f}, {box.bottom:.2f}), "
      f"where the pad has {overlap.count()} cuts of its own")
