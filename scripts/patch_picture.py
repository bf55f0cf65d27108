#!/usr/bin/env python3
"""Close-up of an ECO patch: wires and vias added or removed against the frozen layout, drawn with KLayout."""

import argparse
import os
import re
import struct
import sys
import time

import klayout.db as db
import klayout.lay as lay

LEF_NAMES = (
    "sg13g2_stdcell.lef",
    "sg13g2_io.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "bondpad_70x70.lef",
)
COMPARED_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
DIMMED_LAYERS = ("Metal2", "Metal3", "Metal4")
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
DRAWN_PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")

# Net sections that carry no geometry
SKIPPED_SECTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                    "FIXEDBUMP", "FREQUENCY", "XTALK", "NONDEFAULTRULE"}
WIRING_SECTIONS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")


# Kit layer map

def read_layer_map(path):
    need_file(path)
    drawn, fill = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise InputError(f"{path}:{number}: unparsed layer map line: {line.strip()}")
            name, purposes = words[0], set(words[1].split(","))
            number_pair = (int(words[2]), int(words[3]))
            if purposes & DRAWN_PURPOSES:
                drawn.setdefault(name, set()).add(number_pair)
            if "FILL" in purposes:
                fill.setdefault(name, set()).add(number_pair)
    layers = {}
    for name in COMPARED_LAYERS:
        if name not in drawn:
            raise InputError(f"{path}: no drawn datatype for {name}")
        layers[name] = sorted(drawn[name] - fill.get(name, set()))
    return layers


# LEF sizes and pin directions

def read_lef(path, macros):
    need_file(path)
    macro = None
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "outputs": set()}
                continue
            if words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise InputError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                    macros[macro["name"]] = macro
                    macro = None
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
    if macro is not None:
        raise InputError(f"{path}: macro {macro['name']} has no END")


# DEF components and nets

def def_statements(path):
    """Statements of the COMPONENTS and NETS sections, tagged with their section and first line"""
    section = None
    text = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("UNITS", "COMPONENTS", "NETS"):
                    yield "header", number, stripped
                    if words[0] != "UNITS":
                        section = words[0]
                continue
            if not text and stripped == f"END {section}":
                section = None
                continue
            if not text:
                start = number
            text.append(stripped)
            if stripped.endswith(";"):
                yield section, start, " ".join(text)
                text = []
    if section is not None:
        raise InputError(f"{path}: {section} section has no END")


def route_points(name, statement, where):
    """DEF coordinates of every point and RECT corner of a net's wiring"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    points = []

    def fail(message):
        raise InputError(f"{where}: net {name}: {message}, unparsed")

    def number(token):
        try:
            return int(token)
        except ValueError:
            fail(f"'{token}' is not a DEF coordinate")

    def group(position, sizes):
        """Values between the '(' at position and its ')', and the index after it"""
        if position >= len(tokens) or tokens[position] != "(":
            fail("expected '('")
        if ")" not in tokens[position:]:
            fail("'(' without ')'")
        end = tokens.index(")", position)
        if not sizes[0] <= end - position - 1 <= sizes[1]:
            fail("wrong number of values in parentheses")
        return tokens[position + 1:end], end + 1

    index = tokens.index("(") if "(" in tokens else len(tokens)
    while index < len(tokens) and tokens[index] == "(":
        _, index = group(index, (2, 4))

    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in SKIPPED_SECTIONS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        if keyword not in WIRING_SECTIONS:
            fail(f"section '+ {keyword}'")
        expect_layer = True
        last = None
        while index < len(tokens) and tokens[index] != "+":
            token = tokens[index]
            if expect_layer:
                if token not in ROUTING_LAYERS:
                    fail(f"'{token}' is not a routing layer")
                expect_layer = False
                last = None
                index += 1
            elif token == "NEW":
                expect_layer = True
                index += 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                values, index = group(index, (2, 3))
                x = last[0] if values[0] == "*" and last else number(values[0])
                y = last[1] if values[1] == "*" and last else number(values[1])
                last = (x, y)
                points.append(last)
            elif token == "RECT":
                values, index = group(index + 1, (4, 4))
                if last is None:
                    fail("RECT without a point")
                left, bottom, right, top = (number(value) for value in values)
                points += [(last[0] + left, last[1] + bottom), (last[0] + right, last[1] + top)]
            elif token == "VIRTUAL":
                values, index = group(index + 1, (2, 2))
                last = (number(values[0]), number(values[1]))
                points.append(last)
            else:
                if last is None:
                    fail(f"via '{token}' without a point")
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
        if expect_layer:
            fail("wiring ends without a layer")
    return points


def read_def(path, touched, spares):
    need_file(path)
    units = None
    declared = None
    components = {}
    connections = {}
    routing = {}
    for section, number, statement in def_statements(path):
        where = f"{path}:{number}"
        if section == "header":
            words = statement.split()
            if words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise InputError(f"{where}: unparsed UNITS line: {statement}")
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{where}: unparsed COMPONENTS line: {statement}")
                declared = int(words[1])
        elif section == "COMPONENTS":
            match = COMPONENT.match(statement)
            if not match:
                raise InputError(f"{where}: unparsed COMPONENTS line: {statement[:120]}")
            if match.group(5) not in ORIENTATIONS:
                raise InputError(f"{where}: unknown orientation {match.group(5)}")
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                          match.group(5))
        elif section == "NETS":
            name = statement.split(None, 2)[1] if statement.startswith("- ") else None
            if name is None:
                raise InputError(f"{where}: unparsed NETS line: {statement[:120]}")
            head = statement.split(" + ", 1)[0]
            pins = CONNECTION.findall(head)
            if name in touched or any(instance in spares for instance, _ in pins):
                connections[name] = pins
            if name in touched:
                routing[name] = route_points(name, statement, where)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None or declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    missing = [name for name in touched if name not in routing]
    if missing:
        raise InputError(f"{path}: touched nets not in NETS: {' '.join(missing)}")
    unrouted = [name for name in touched if not routing[name]]
    if unrouted:
        raise InputError(f"{path}: touched nets without wiring: {' '.join(unrouted)}")
    missing = [name for name in spares if name not in components]
    if missing:
        raise InputError(f"{path}: used spares not in COMPONENTS: {' '.join(missing)}")
    return units, components, connections, routing


def read_names(path):
    need_file(path)
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise InputError(f"{path}: more than one name on a line: {line.strip()}")
            names += words
    if not names:
        raise InputError(f"{path}: no names")
    return names


# Cells to mark

def marked_cells(spares, connections, components, macros):
    """The used spares, the drivers of their inputs and the loads of their outputs"""
    marks = {name: "used spare" for name in spares}
    for net, pins in connections.items():
        spare_pins = [(instance, pin) for instance, pin in pins if instance in spares]
        if not spare_pins:
            continue
        for instance, pin in pins:
            if instance in spares or instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            if master not in macros:
                raise InputError(f"{instance}: master {master} not in the LEF files")
            spare_drives = any(pin_name in macros[components[spare][0]]["outputs"]
                               for spare, pin_name in spare_pins)
            if pin in macros[master]["outputs"] and not spare_drives:
                marks.setdefault(instance, f"drives {net}")
            elif spare_drives:
                marks.setdefault(instance, f"load of {net}")
    return marks


def cell_box(component, macros, units):
    master, x, y, orientation = component
    if master not in macros:
        raise InputError(f"master {master} not in the LEF files")
    width, height = (round(value * units) for value in macros[master]["size"])
    if orientation in ROTATED:
        width, height = height, width
    return db.DBox(x / units, y / units, (x + width) / units, (y + height) / units)


# GDS comparison

def read_gds(path, layers):
    need_file(path)
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    pairs = [pair for name in COMPARED_LAYERS for pair in layers[name]]
    for index, (layer_number, datatype) in enumerate(pairs):
        layer_map.map(db.LayerInfo(layer_number, datatype), index)
    options.layer_map = layer_map
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def clipped(layout, top, pairs, box):
    window = box.to_itype(layout.dbu)
    region = db.Region()
    for layer_number, datatype in pairs:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            region.insert(db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)))
    return (region & db.Region(window)).merged()


# Picture layers, drawn bottom first: name, fill, frame, dither (0 solid, 1 hollow, 5 hatched), frame width

STRONG = {
    "Metal1": 0x1f4fe0, "Via1": 0x0a1f70,
    "Metal2": 0xd42020, "Via2": 0x6a0000,
    "Metal3": 0x109a30, "Via3": 0x004010,
    "Metal4": 0xe07800,
}
DIM = {"Metal2": 0xf4dede, "Metal3": 0xdcefe0, "Metal4": 0xf8e8d4}
REMOVED = 0xb000c0

STYLES = [(f"dim {name}", DIM[name], DIM[name], 0, 0) for name in DIMMED_LAYERS]
STYLES += [("cells", 0xffffff, 0xa0a0a0, 1, 1), ("frame", 0x000000, 0x808080, 1, 1),
           ("label backgrounds", 0xffffff, 0xffffff, 0, 0)]
STYLES += [(f"new {name}", STRONG[name], STRONG[name], 0, 3 if name.startswith("Via") else 1)
           for name in COMPARED_LAYERS]
STYLES += [("removed", REMOVED, REMOVED, 5, 1), ("marked", 0x000000, 0x000000, 1, 2),
           ("leaders", 0x404040, 0x404040, 1, 1), ("text", 0x000000, 0x000000, 0, 0)]

# The view's own bitmap font, which has lower case, is drawn at a fixed size whatever the zoom
CHARACTER_PIXELS = (8, 13)
LEGEND_PIXELS = 64


class Picture:
    def __init__(self, dbu, pixel):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("patch")
        self.layer = {name: self.layout.layer(db.LayerInfo(number, 0, name))
                      for number, (name, *_) in enumerate(STYLES, 1)}
        self.pixel = pixel

    def insert(self, name, shapes):
        if isinstance(shapes, db.DBox):
            shapes = db.Region(shapes.to_itype(self.layout.dbu))
        self.top.shapes(self.layer[name]).insert(shapes)

    def text_size(self, string):
        return (len(string) * CHARACTER_PIXELS[0] * self.pixel, CHARACTER_PIXELS[1] * self.pixel)

    def text(self, string, left, bottom):
        """Writes string with its lower left corner at (left, bottom) and returns its box"""
        width, height = self.text_size(string)
        origin = db.DVector(left, bottom + 0.1 * height)
        self.top.shapes(self.layer["text"]).insert(db.DText(string, db.DTrans(origin)))
        return db.DBox(left, bottom, left + width, bottom + height)


def label_cells(picture, marks, boxes, window, changes):
    cells = list(boxes.values())
    labels, leaders = [], []
    gap = 6 * picture.pixel
    for name, role in marks.items():
        cell = boxes[name]
        caption = f"{name} ({role})"
        width, height = picture.text_size(caption)
        x = cell.center().x

        # Nearest free place above or below the cell, centred or to one side of it
        for step in range(10):
            lift = step * (height + gap)
            for bottom in (cell.top + gap + lift, cell.bottom - gap - height - lift):
                for left in (x - width / 2, x - width + 2 * gap, x - 2 * gap):
                    left = min(max(left, window.left + gap), window.right - gap - width)
                    place = db.DBox(left, bottom, left + width, bottom + height)
                    above = bottom > cell.top
                    start = db.DPoint(min(max(x, place.left), place.right), place.bottom if above else place.top)
                    end = db.DPoint(x, cell.top if above else cell.bottom)
                    leader = db.DBox(start, end).enlarged(picture.pixel, 0)
                    inside = window.contains(place.p1) and window.contains(place.p2)
                    crossed = changes & db.Region([place.to_itype(picture.layout.dbu),
                                                   leader.to_itype(picture.layout.dbu)])
                    blocked = any(place.overlaps(other.enlarged(gap / 2, gap / 2)) for other in cells + labels) \
                        or any(place.overlaps(other) for other in leaders) \
                        or any(leader.overlaps(other) for other in labels)
                    if inside and crossed.is_empty() and not blocked:
                        break
                else:
                    continue
                break
            else:
                continue
            break
        else:
            raise InputError(f"no room for the label of {name}")

        labels.append(place)
        leaders.append(leader)
        picture.insert("label backgrounds", place.enlarged(2 * picture.pixel, picture.pixel))
        picture.text(caption, place.left, place.bottom)
        path = db.DPath([start, end], picture.pixel).to_itype(picture.layout.dbu)
        picture.insert("leaders", db.Region(path.polygon()))


def draw_legend(picture, box, window):
    pixel = picture.pixel
    swatch = 14 * pixel
    rows = [
        [(f"new {name}", f"new {name}") for name in COMPARED_LAYERS] + [("removed", "removed")],
        [(f"dim {name}", f"{name} after the ECO") for name in DIMMED_LAYERS]
        + [("cells", "cell"), ("marked", "cell on a touched net")],
    ]
    bottom = box.bottom - 8 * pixel
    for entries in rows:
        bottom -= 24 * pixel
        left = window.left + 8 * pixel
        for layer, caption in entries:
            square = db.DBox(left, bottom, left + swatch, bottom + swatch)
            picture.insert(layer, square)
            if layer.startswith("new Via"):
                picture.insert(layer, square.enlarged(-4 * pixel, -4 * pixel))
            written = picture.text(caption, left + swatch + 5 * pixel, bottom)
            left = written.right + 14 * pixel
        if left > window.right:
            raise InputError("legend wider than the picture")

    # Scale bar
    length = 10.0
    right = window.right - 12 * pixel
    bar = db.DBox(right - length, bottom, right, bottom + 4 * pixel)
    picture.insert("text", bar)
    for x in (bar.left, bar.right):
        picture.insert("text", db.DBox(x - pixel, bar.bottom, x + pixel, bar.top + 6 * pixel))
    caption = f"{length:g} um"
    picture.text(caption, bar.center().x - picture.text_size(caption)[0] / 2, bar.top + 8 * pixel)


def render(picture, window, path, width, height):
    view = lay.LayoutView()
    view.show_layout(picture.layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame, dither, frame_width) in enumerate(STYLES, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.zoom_box(window)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    view.save_image_with_options(path, width, height, 0, 2, 0, window, False)

    with open(path, "rb") as image:
        header = image.read(24)
    if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
        raise InputError(f"{path}: not a PNG file")
    if struct.unpack(">II", header[16:24]) != (width, height):
        raise InputError(f"{path}: not {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_gds", metavar="BEFORE_GDS", help="frozen layout")
    parser.add_argument("after_gds", metavar="AFTER_GDS", help="layout with the ECO")
    parser.add_argument("after_def", metavar="AFTER_DEF")
    parser.add_argument("touched_nets", metavar="TOUCHED_NETS")
    parser.add_argument("spares_used", metavar="SPARES_USED")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--margin", type=float, default=10.0, help="um round the touched nets")
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    args = parser.parse_args()
    started = time.time()

    try:
        layers = read_layer_map(args.layer_map)
        macros = {}
        for name in LEF_NAMES:
            read_lef(os.path.join(args.lef_dir, name), macros)
        touched = read_names(args.touched_nets)
        spares = read_names(args.spares_used)
        for path in (args.before_gds, args.after_gds):
            need_file(path)
        units, components, connections, routing = read_def(args.after_def, set(touched), set(spares))

        # Patch box
        points = [point for name in touched for point in routing[name]]
        box = db.DBox(min(x for x, _ in points) / units, min(y for _, y in points) / units,
                      max(x for x, _ in points) / units, max(y for _, y in points) / units)
        box = box.enlarged(args.margin, args.margin)

        # Shapes added and removed inside the box
        before, before_top = read_gds(args.before_gds, layers)
        after, after_top = read_gds(args.after_gds, layers)
        if abs(before.dbu - after.dbu) > 1e-9:
            raise InputError(f"database units differ: {before.dbu} and {after.dbu}")
        added, removed, dimmed = {}, {}, {}
        for name in COMPARED_LAYERS:
            old = clipped(before, before_top, layers[name], box)
            new = clipped(after, after_top, layers[name], box)
            for path, region in ((args.before_gds, old), (args.after_gds, new)):
                if region.is_empty():
                    raise InputError(f"{path}: no {name} shape inside {box}")
            added[name] = (new - old).merged()
            removed[name] = (old - new).merged()
            if name in DIMMED_LAYERS:
                dimmed[name] = new
        changed = sum(added[name].count() + removed[name].count() for name in COMPARED_LAYERS)
        if changed == 0:
            raise InputError(f"no shape on {', '.join(COMPARED_LAYERS)} differs between "
                             f"{args.before_gds} and {args.after_gds} inside {box}")

        # Picture
        pixel = box.width() / args.width
        window = db.DBox(box.left, box.bottom - LEGEND_PIXELS * pixel, box.right, box.top)
        height = round(window.height() / pixel)
        picture = Picture(after.dbu, pixel)
        outlines = db.Region()
        for component in components.values():
            cell = cell_box(component, macros, units)
            if cell.overlaps(box):
                outlines.insert(cell.to_itype(after.dbu))
        picture.insert("cells", outlines & db.Region(box.to_itype(after.dbu)))
        for name in DIMMED_LAYERS:
            picture.insert(f"dim {name}", dimmed[name])
        picture.insert("frame", box)
        for name in COMPARED_LAYERS:
            picture.insert(f"new {name}", added[name])
            picture.insert("removed", removed[name])

        marks = marked_cells(spares, connections, components, macros)
        boxes = {name: cell_box(components[name], macros, units) for name in marks}
        for name, cell in boxes.items():
            if not box.contains(cell.p1) or not box.contains(cell.p2):
                raise InputError(f"marked cell {name} lies outside the patch box {box}")
            picture.insert("marked", cell)
        changes = db.Region()
        for name in COMPARED_LAYERS:
            changes += added[name] + removed[name]
        label_cells(picture, marks, boxes, box, changes)
        draw_legend(picture, box, window)
        render(picture, window, args.image, args.width, height)
    except InputError as error:
        print(f"patch picture: {error}", file=sys.stderr)
        return 1

    print(f"{args.image}: {args.width} x {height} pixels, patch box ({box.left:.2f}, {box.bottom:.2f}) to "
          f"({box.right:.2f}, {box.top:.2f}) um, {box.width():.1f} x {box.height():.1f} um")
    print(f"{'layer':8} {'datatypes':10} {'new':>5} {'new um2':>9} {'removed':>8} {'removed um2':>12}")
    for name in COMPARED_LAYERS:
        datatypes = ",".join(f"{number}/{datatype}" for number, datatype in layers[name])
        print(f"{name:8} {datatypes:10} {added[name].count():5d} {added[name].area() * after.dbu ** 2:9.3f} "
              f"{removed[name].count():8d} {removed[name].area() * after.dbu ** 2:12.3f}")
    for name, role in marks.items():
        print(f"marked {name} ({components[name][0]}): {role}")
    print(f"patch picture: {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
