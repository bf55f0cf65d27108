#!/usr/bin/env python3
"""Layout picture of a routed DEF with the spare-cell clusters marked, drawn with KLayout."""

import argparse
import math
import os
import re
import struct
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from clock_tree_picture import source_label, stage_of

LEF_NAMES = (
    "sg13g2_stdcell.lef",
    "sg13g2_io.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "bondpad_70x70.lef",
)
SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TRANSMITTER_NAME = re.compile(r"u_core[./]u_tdm[./]u_tx[./]")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?[^;]*;$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}

SPARE_REACH_UM = 200.0


class InputError(Exception):
    pass


# LEF sites and macros

def read_lef(path, macros, sites):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    kind = None
    name = None
    in_body = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if kind is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name, in_body = words[0], words[1], True
                record = {"class": None, "size": None}
                continue
            if kind is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                if record["size"] is None:
                    raise InputError(f"{path}:{number}: {kind.lower()} {name} has no SIZE")
                (macros if kind == "MACRO" else sites)[name] = record
                kind = None
                continue
            # CLASS and SIZE of the macro itself, ahead of its pins and obstructions
            if words[0] in ("PIN", "OBS"):
                in_body = False
            if not in_body:
                continue
            if words[0] == "CLASS" and record["class"] is None:
                record["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                record["size"] = (float(match.group(1)), float(match.group(2)))
    if kind is not None:
        raise InputError(f"{path}: {kind.lower()} {name} has no END")


# DEF header, rows and components

def statements(path):
    """Statements of the DEF up to the end of COMPONENTS, with the line each starts on"""
    text = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not text and (not stripped or stripped.startswith("#")):
                continue
            if not text:
                start = number
            text.append(stripped)
            if stripped.endswith(";") or stripped.startswith("END "):
                statement = " ".join(text)
                text = []
                yield start, statement
                if statement == "END COMPONENTS":
                    return
    if text:
        raise InputError(f"{path}:{start}: statement without ';' at the end of the file")


def read_def(path, sites):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    design = {"units": None, "die": None, "rows": [], "components": [], "declared": None}
    in_components = False
    ended = False
    for number, statement in statements(path):
        where = f"{path}:{number}"
        if in_components:
            if statement == "END COMPONENTS":
                in_components = False
                ended = True
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise InputError(f"{where}: unparsed COMPONENTS line: {statement[:120]}")
            placement = PLACEMENT.search(match.group(3))
            if not placement:
                raise InputError(f"{where}: component without a placement: {statement[:120]}")
            orientation = placement.group(4)
            if orientation not in ORIENTATIONS:
                raise InputError(f"{where}: unknown orientation {orientation}")
            design["components"].append({
                "name": match.group(1).replace("\\", ""),
                "master": match.group(2),
                "x": int(placement.group(2)),
                "y": int(placement.group(3)),
                "orientation": orientation,
            })
            continue
        words = statement.split()
        if words[0] == "UNITS":
            if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                raise InputError(f"{where}: unparsed UNITS line: {statement}")
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
            if len(points) < 2:
                raise InputError(f"{where}: unparsed DIEAREA line: {statement}")
            design["die"] = points
        elif words[0] == "ROW":
            match = ROW.match(statement)
            if not match:
                raise InputError(f"{where}: unparsed ROW line: {statement}")
            site = match.group(2)
            if site not in sites:
                raise InputError(f"{where}: row on unknown site {site}")
            design["rows"].append(match)
        elif words[0] == "COMPONENTS":
            if len(words) < 2 or not words[1].isdigit():
                raise InputError(f"{where}: unparsed COMPONENTS line: {statement}")
            design["declared"] = int(words[1])
            in_components = True

    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW")
    if not ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if design["declared"] != len(design["components"]):
        raise InputError(f"{path}: COMPONENTS declares {design['declared']}, "
                         f"{len(design['components'])} read")
    return design


def row_box(match, sites, units):
    site_width, site_height = (round(value * units) for value in sites[match.group(2)]["size"])
    if match.group(5) in ROTATED:
        site_width, site_height = site_height, site_width
    x, y = int(match.group(3)), int(match.group(4))
    columns = int(match.group(6) or 1)
    lines = int(match.group(7) or 1)
    step_x = int(match.group(8) or site_width)
    step_y = int(match.group(9) or site_height)
    return db.Box(x, y, x + (columns - 1) * step_x + site_width, y + (lines - 1) * step_y + site_height)


def cell_box(component, macros, units):
    width, height = (round(value * units) for value in macros[component["master"]]["size"])
    if component["orientation"] in ROTATED:
        width, height = height, width
    return db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


def circle(x, y, radius, points=180):
    return [db.Point(round(x + radius * math.cos(2 * math.pi * k / points)),
                     round(y + radius * math.sin(2 * math.pi * k / points))) for k in range(points)]


# Layers, drawn bottom first

LAYERS = [
    # name, layer, fill, frame, dither (0 solid, 1 hollow), frame width in pixels
    ("pads", 3, 0xb8b8b8, 0x606060, 0, 1),
    ("srams", 4, 0xa9bfd8, 0x3d5a80, 0, 1),
    ("cells", 5, 0xc8c8c8, 0xc8c8c8, 0, 0),
    ("transmitter", 10, 0xc8c8c8, 0xc8c8c8, 0, 0),
    ("core", 2, 0x404040, 0x404040, 1, 2),
    ("die", 1, 0x000000, 0x000000, 1, 2),
    ("circles", 7, 0xe89020, 0xe89020, 1, 1),
    ("spares", 6, 0xff0000, 0xb00000, 0, 1),
    ("markers", 8, 0x000000, 0x000000, 1, 2),
    ("caption", 11, 0xffffff, 0xffffff, 0, 0),
    ("labels", 9, 0x000000, 0x000000, 0, 0),
]
TRANSMITTER_COLOUR = (0x1f5fd0, 0x0a2a70)
MARKER_RADIUS_UM = 24.0
LABEL_PIXELS = 12
CAPTION_PIXELS = 28


def build_layout(design, macros, units):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("algieba")
    layer = {name: layout.layer(db.LayerInfo(number, 0, name)) for name, number, *_ in LAYERS}

    die = [db.Point(x, y) for x, y in design["die"]]
    if len(die) == 2:
        die_shape = db.Polygon(db.Box(die[0], die[1]))
    else:
        die_shape = db.Polygon(die)
    top.shapes(layer["die"]).insert(die_shape)

    core = db.Box()
    for match in design["rows"]:
        core += row_box(match, design["sites"], units)
    top.shapes(layer["core"]).insert(core)

    # Components by kind
    cells = db.Region()
    transmitter = db.Region()
    spares = defaultdict(list)
    counts = defaultdict(int)
    unknown = sorted({component["master"] for component in design["components"]
                      if component["master"] not in macros})
    if unknown:
        raise InputError(f"masters without a LEF macro: {' '.join(unknown[:10])}"
                         + (f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""))
    for component in design["components"]:
        name = component["name"]
        macro_class = macros[component["master"]]["class"] or ""
        box = cell_box(component, macros, units)
        spare = SPARE_NAME.match(name)
        if name.startswith("spare_") and not spare:
            raise InputError(f"spare instance {name} is not named spare_NN_<kind>_<n>")
        if spare:
            spares[int(spare.group(1))].append(box)
            top.shapes(layer["spares"]).insert(box)
            counts["spares"] += 1
        elif macro_class == "BLOCK":
            top.shapes(layer["srams"]).insert(box)
            counts["srams"] += 1
        elif macro_class.startswith("PAD") or macro_class == "COVER":
            top.shapes(layer["pads"]).insert(box)
            counts["pads"] += 1
        elif macro_class == "CORE SPACER":
            counts["fill and decap"] += 1
        elif macro_class.startswith("CORE"):
            if TRANSMITTER_NAME.match(name):
                transmitter.insert(box)
                counts["transmitter"] += 1
            else:
                cells.insert(box)
            counts["cells"] += 1
        else:
            raise InputError(f"{name}: master {component['master']} has LEF class '{macro_class}', "
                             "which the picture has no layer for")
    if not spares:
        raise InputError("no spare instance (spare_NN_<kind>_<n>) in the DEF")

    cells.merge()
    top.shapes(layer["cells"]).insert(cells)
    top.shapes(layer["transmitter"]).insert(transmitter)

    # Cluster centre, the mean of its cells' centres, with a ring round the cluster and the reach circle
    centres = {}
    for number, boxes in sorted(spares.items()):
        x = sum(box.center().x for box in boxes) / len(boxes)
        y = sum(box.center().y for box in boxes) / len(boxes)
        centres[number] = (x, y)
        top.shapes(layer["markers"]).insert(db.Polygon(circle(x, y, MARKER_RADIUS_UM * units, 72)))
        top.shapes(layer["circles"]).insert(db.Polygon(circle(x, y, SPARE_REACH_UM * units)))

    return layout, top, layer, centres, transmitter, counts


def place_labels(top, layer, centres, units, height_um):
    """Cluster numbers beside their markers, each on the first side where it meets no other label"""
    shapes = top.shapes(layer["labels"])
    shapes.clear()
    # The numbers are glyph polygons, because a text object renders as a thin outline with a dot
    # at its origin, which is hard to read at this scale.
    font = db.TextGenerator.default_generator()
    magnification = height_um / (font.text("0", 1.0 / units, 1.0).bbox().height() / units)
    ring = round(MARKER_RADIUS_UM * units)
    gap = round(0.3 * height_um * units)
    taken = [db.Box(round(x) - ring, round(y) - ring, round(x) + ring, round(y) + ring) for x, y in centres.values()]
    for number, (x, y) in centres.items():
        glyphs = font.text(f"{number:02d}", 1.0 / units, magnification)
        box = glyphs.bbox()
        width, height = box.width(), box.height()
        x, y = round(x), round(y)
        sides = [
            (x + ring + gap, y - height // 2),
            (x - ring - gap - width, y - height // 2),
            (x - width // 2, y + ring + gap),
            (x - width // 2, y - ring - gap - height),
            (x + ring, y + ring),
            (x - ring - width, y + ring),
            (x + ring, y - ring - height),
            (x - ring - width, y - ring - height),
        ]
        for left, bottom in sides:
            place = db.Box(left, bottom, left + width, bottom + height)
            if not any(place.overlaps(other) for other in taken):
                break
        else:
            left, bottom = sides[0]
            place = db.Box(left, bottom, left + width, bottom + height)
        taken.append(place)
        shapes.insert(glyphs.moved(db.Vector(left - box.left, bottom - box.bottom)))


def make_view(layout):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, number, fill, frame, dither, width in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    return view


def set_transmitter_colour(view, fill, frame):
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if node.name == "transmitter":
            node.fill_color = fill
            node.frame_color = frame
            node.width = 1
        iterator.next()


def save_picture(view, top, layer, centres, units, window, path, size, caption):
    """The square window with a strip below it for the caption"""
    pixel = window.height() / size
    framed = db.DBox(window.left, window.bottom - CAPTION_PIXELS * pixel, window.right, window.top)
    view.zoom_box(framed)
    place_labels(top, layer, centres, units, LABEL_PIXELS * pixel)
    strip = top.shapes(layer["caption"])
    strip.clear()
    strip.insert(db.DBox(framed.left, framed.bottom, framed.right, window.bottom).to_itype(1.0 / units))
    font = db.TextGenerator.default_generator()
    magnification = LABEL_PIXELS * pixel / (font.text("0", 1.0 / units, 1.0).bbox().height() / units)
    glyphs = font.text(caption, 1.0 / units, magnification)
    corner = db.Point(round((window.left + 8 * pixel) * units), round((framed.bottom + 9 * pixel) * units))
    top.shapes(layer["labels"]).insert(glyphs.moved(corner - glyphs.bbox().p1))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    view.save_image_with_options(path, size, size + CAPTION_PIXELS, 0, 2, 0, framed, False)

    with open(path, "rb") as image:
        header = image.read(24)
    if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
        raise InputError(f"{path}: not a PNG file")
    width, height = struct.unpack(">II", header[16:24])
    if (width, height) != (size, size + CAPTION_PIXELS):
        raise InputError(f"{path}: {width} x {height} pixels, not {size} x {size + CAPTION_PIXELS}")


def square(box, margin_um):
    middle = box.center()
    half = max(box.width(), box.height()) / 2 + margin_um
    return db.DBox(middle.x - half, middle.y - half, middle.x + half, middle.y + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--tdm", metavar="PNG", help="second picture around the TDM transmitter's cells")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--size", type=int, default=1000, help="width and height in pixels")
    parser.add_argument("--run", help="name of the run that built the layout")
    parser.add_argument("--commit", help="commit of the sources that built it")
    parser.add_argument("--stage", help="the layout's stage, by default the name of the DEF's folder")
    args = parser.parse_args()
    source = source_label(args.run, args.commit, args.stage or stage_of(args.def_file))
    started = time.time()

    try:
        macros, sites = {}, {}
        for name in LEF_NAMES:
            read_lef(os.path.join(args.lef_dir, name), macros, sites)
        design = read_def(args.def_file, sites)
        design["sites"] = sites
        units = design["units"]
        layout, top, layer, centres, transmitter, counts = build_layout(design, macros, units)

        view = make_view(layout)
        window = square(top.dbbox(layer["die"]), 20)
        save_picture(view, top, layer, centres, units, window, args.image, args.size, f"Spare cells, {source}")
        print(f"{args.image}: {len(centres)} spare clusters, {counts['spares']} spare cells, "
              f"{counts['cells']} standard cells, {counts['srams']} SRAMs, {counts['pads']} pad ring cells, "
              f"{counts['fill and decap']} fill and decap cells left out")

        if args.tdm:
            if transmitter.is_empty():
                raise InputError("no cell of u_core.u_tdm.u_tx in the DEF")
            set_transmitter_colour(view, *TRANSMITTER_COLOUR)
            window = square(transmitter.bbox().to_dtype(layout.dbu), 80)
            save_picture(view, top, layer, centres, units, window, args.tdm, args.size,
                         f"Spare cells round the TDM transmitter, {source}")
            print(f"{args.tdm}: {counts['transmitter']} transmitter cells, window {window.width():.0f} um "
                  f"square at ({window.center().x:.0f}, {window.center().y:.0f})")
    except InputError as error:
        print(f"spare picture: {error}", file=sys.stderr)
        return 1
    print(f"spare picture: {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
