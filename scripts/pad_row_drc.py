"""Judge the kit's DRC markers in the pad row cut-outs.

    python3 scripts/pad_row_drc.py REPORT SIDE:BOXFILE:DESIGN_RUN:KIT_RUN...

For each SIDE, BOXFILE comes from scripts/pad_row_cut.py; DESIGN_RUN and KIT_RUN are the run
folders of the kit's DRC (its main rules and its extra rules) on SIDE.gds, the chip's cut, and on
SIDE_kit.gds, the same cut with the kit's cells alone. Each folder must hold one *_full.lyrdb, and
its rules must include one of each deck (TV1.a of the main rules, Pad.kR of the extra rules).

A marker of the chip's cut that the kit's cells make alone, the same rule in the same cell at the
same place, is listed apart: the bond pads against their own I/O cells and the kit's cells' own
recommended rules. Every other marker is placed in die coordinates, through the reference that
the report gives for its cell, and counts where it meets the pad row's box. Markers wholly in the
margin between the row and the cut's inner edge are listed apart as well: the cut makes them
there (clipped fill, vias and straps), and that margin holds no cell of the kit's, so sign-off's
own DRC sees it whole. A marker in a cell that the cut did not clip stands for every placement of
that cell and counts wherever its one reference lies.

Writes REPORT and exits 1 where any marker counts or where an input can't be read.
"""

import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
DECK_PROBES = {"TV1.a": "main rules", "Pad.kR": "extra rules"}


def fail(message):
    print(f"FAIL pad-row-drc: {message}")
    sys.exit(1)


def read_box(path):
    boxes, clipped = {}, set()
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] in ("counted", "cut"):
                boxes[fields[0]] = tuple(float(value) for value in fields[1:])
            elif len(fields) == 2 and fields[0] == "clipped":
                clipped.add(fields[1])
            else:
                fail(f"{path}: line not understood: {line.strip()!r}")
    if set(boxes) != {"counted", "cut"} or not clipped:
        fail(f"{path}: needs a counted line, a cut line and the clipped cells")
    return boxes, clipped


def transform(trans, x, y):
    """Apply a report reference such as 'r90 *1 2244,1718' or 'm45 *1 70,1718' to a point."""
    match = re.fullmatch(rf"([rm])(\d+) \*({NUMBER}) ({NUMBER}),({NUMBER})", trans.strip())
    if not match:
        fail(f"reference not understood: {trans!r}")
    kind, angle, scale, dx, dy = match.group(1), int(match.group(2)), *map(float, match.groups()[2:])
    if kind == "r":
        turns = {0: (x, y), 90: (-y, x), 180: (-x, -y), 270: (y, -x)}
    else:
        turns = {0: (x, -y), 45: (y, x), 90: (-x, y), 135: (-y, -x)}
    if angle not in turns:
        fail(f"reference not understood: {trans!r}")
    tx, ty = turns[angle]
    return tx * scale + dx, ty * scale + dy


def marker_points(text):
    kind = text.split(":", 1)[0].strip()
    if kind not in ("polygon", "box", "edge", "edge-pair", "path"):
        fail(f"marker value of an unknown kind: {text[:80]!r}")
    numbers = [float(value) for value in re.findall(NUMBER, text.split(":", 1)[1])]
    if len(numbers) < 4 or len(numbers) % 2:
        fail(f"marker value without coordinates: {text[:80]!r}")
    return list(zip(numbers[0::2], numbers[1::2]))


def read_run(folder, top):
    found = glob.glob(os.path.join(folder, "*_full.lyrdb"))
    if len(found) != 1:
        fail(f"{folder}: expected one *_full.lyrdb, found {len(found)}")
    try:
        root = ElementTree.parse(found[0]).getroot()
    except ElementTree.ParseError as error:
        fail(f"{found[0]}: {error}")
    categories, cells, items = root.find("categories"), root.find("cells"), root.find("items")
    if categories is None or cells is None or items is None:
        fail(f"{found[0]}: a categories, cells or items section is missing")
    names = {category.findtext("name", "").strip("'") for category in categories}
    for rule, deck in DECK_PROBES.items():
        if rule not in names:
            fail(f"{found[0]}: no rule {rule}, so the kit's {deck} did not run")
    references = {}
    for cell in cells:
        # a variant of a cell (one orientation of it, say) is named NAME:VARIANT in the items
        name = cell.findtext("name")
        if cell.findtext("variant"):
            name = f"{name}:{cell.findtext('variant')}"
        refs = cell.find("references")
        references[name] = [(ref.findtext("parent"), ref.findtext("trans")) for ref in refs] if refs is not None else []
    markers = Counter()
    for item in items:
        cell, rule, values = item.findtext("cell"), item.findtext("category"), item.find("values")
        if cell is None or rule is None or values is None or len(values) == 0:
            fail(f"{found[0]}: an item without cell, rule or value")
        markers[(cell, rule.strip("'"), values[0].text)] += 1
    if top not in references:
        fail(f"{found[0]}: top cell {top} not in the report")
    return len(names), references, markers


def die_box(cell, text, references, top):
    points = marker_points(text)
    name = cell
    for _ in range(32):
        if name == top:
            xs, ys = zip(*points)
            return min(xs), min(ys), max(xs), max(ys)
        if not references.get(name):
            fail(f"cell {name} has no reference to place its markers")
        parent, trans = references[name][0]
        points = [transform(trans, x, y) for x, y in points]
        name = parent
    fail(f"cell {cell} is not below {top}")


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    if len(sys.argv) < 3:
        fail("usage: pad_row_drc.py REPORT SIDE:BOXFILE:DESIGN_RUN:KIT_RUN...")
    report_path = sys.argv[1]
    counted, margin, kit_alone = Counter(), Counter(), Counter()
    first = {}
    lines = []
    for argument in sys.argv[2:]:
        parts = argument.split(":")
        if len(parts) != 4:
            fail(f"argument not SIDE:BOXFILE:DESIGN_RUN:KIT_RUN: {argument}")
        side, box_path, design_run, kit_run = parts
        top = f"pad_row_{side}"
        boxes, clipped = read_box(box_path)
        rules, references, design = read_run(design_run, top)
        kit_rules, _, kit = read_run(kit_run, top)
        if rules != kit_rules:
            fail(f"{side}: {rules} rules on the chip's cut against {kit_rules} on the kit's cells alone")
        alone = design & kit
        for (cell, rule, _), number in alone.items():
            kit_alone[(side, rule)] += number
        side_count = 0
        for (cell, rule, text), number in (design - kit).items():
            base = cell.split(":")[0]
            box = die_box(cell, text, references, top)
            key = (side, rule)
            if base != top and base not in clipped:
                # a cell placed whole: its marker stands for every placement
                counted[key] += number
            elif overlaps(box, boxes["counted"]):
                counted[key] += number
            else:
                margin[key] += number
                continue
            side_count += number
            first.setdefault(key, (box, cell))
        lines.append(f"{side}: pad row {boxes['counted']} um, cut {boxes['cut']} um, {rules} rules, "
                     f"{sum(design.values())} markers on the chip's cut, {sum(kit.values())} on the kit's "
                     f"cells alone, {side_count} counted")

    lines.append("")
    lines.append("Markers counted, by side and rule (first one's centre in die coordinates, and its cell):")
    for (side, rule), number in sorted(counted.items()):
        box, cell = first[(side, rule)]
        lines.append(f"  {side:6s} {rule:16s} {number:7d}   ({(box[0] + box[2]) / 2:.3f}, "
                     f"{(box[1] + box[3]) / 2:.3f}) in {cell}")
    if not counted:
        lines.append("  none")
    lines.append("Not counted: markers that the kit's cells make alone, as placed:")
    for (side, rule), number in sorted(kit_alone.items()):
        lines.append(f"  {side:6s} {rule:16s} {number:7d}")
    if not kit_alone:
        lines.append("  none")
    lines.append("Not counted: markers wholly in the margin at the cut's inner edge:")
    for (side, rule), number in sorted(margin.items()):
        lines.append(f"  {side:6s} {rule:16s} {number:7d}")
    if not margin:
        lines.append("  none")
    total = sum(counted.values())
    lines.append("")
    lines.append(f"{'PASS' if total == 0 else 'FAIL'} pad-row-drc: {total} markers of the kit's main and "
                 f"extra rules in the pad row, {len(sys.argv) - 2} sides")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
