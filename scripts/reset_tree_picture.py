#!/usr/bin/env python3
"""Picture of a synchronized reset's buffer tree, or of an input port's tree from its pad, on the die, coloured by
crosstalk estimate, drawn with KLayout."""

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from clock_tree_picture import Picture, check_png, circle, diamond, source_label, square, stage_of, star, triangle
from noise_report import CheckError, merge_libraries, unary_polarity

ROOT = "u_core.u_clkrst.u_chip_reset_sync.u_bypass"
BYPASS_NAME = re.compile(r"[./]u_bypass$")
DELAY_NAME = re.compile(r"sg13g2_dlygate")
LEF_NAMES = (
    "sg13g2_stdcell.lef",
    "sg13g2_io.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "bondpad_70x70.lef",
)
LIBERTY_NAME = "sg13g2_stdcell_typ_1p20V_25C.lib"
TSV_COLUMNS = ("net", "kind", "tree", "corner", "peak_V", "threshold_V", "ratio")

# DEF orientations as KLayout's rotations and mirrors
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FN": db.DTrans.M90, "FE": db.DTrans.M135}
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Colour scale of peak over threshold. The bins are fixed, so that pictures of two runs compare, and
# narrow at the bottom, where the reset trees' nets lie.
RATIO_EDGES = (0.0, 0.02, 0.05, 0.1, 0.2, 0.3, 0.5, 0.7, 1.0)
RATIO_COLOURS = (0x313695, 0x4575b4, 0x74add1, 0x1a9850, 0x91cf60, 0xfdae61, 0xf46d43, 0xd73027)
OVER_COLOUR = 0x7a0177
MARK_COLOUR = 0xe7298a
FAINT = 0xb8b8b8

# Sizes in pixels. The viewer's font sets a character 9.5 pixels wide.
WIRE_PIXELS = 2
OVER_PIXELS = 4
MARK_PIXELS = 9
PIN_RADIUS = 1.3
GATE_PIN_RADIUS = 3.0
BUFFER_RADIUS = 3.0
OTHER_RADIUS = 3.0
ROOT_RADIUS = 6.0
CHARACTER_PIXELS = 9.5
LINE_PIXELS = 20
PANEL_PIXELS = 260
MARGIN_PIXELS = 12
CAPTION_CHARACTERS = 102


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# LEF macro sizes and pin centres

def read_lef(path, macros):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    name = None
    pin = None
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = {"size": None, "pins": {}}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                if macro["size"] is None:
                    raise InputError(f"{path}:{line_number}: macro {name} has no SIZE")
                macros[name] = macro
                name = None
            elif words[0] == "SIZE" and macro["size"] is None and pin is None:
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{line_number}: unparsed SIZE line: {line.strip()}")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                box = None
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                if box is not None:
                    macro["pins"][pin] = box.center()
                pin = None
            elif pin is not None and words[0] == "RECT":
                values = [number(text, f"{path}:{line_number}") for text in words[1:5]]
                rectangle = db.DBox(*values)
                box = rectangle if box is None else box + rectangle
    if name is not None:
        raise InputError(f"{path}: macro {name} has no END")


def placement(component, macros, units):
    """Transformation from the macro's own coordinates to the die, in microns"""
    size = macros[component["master"]]["size"]
    rotation = ORIENTATIONS[component["orientation"]]
    placed = rotation * db.DBox(0.0, 0.0, *size)
    return db.DTrans(component["x"] / units - placed.left, component["y"] / units - placed.bottom) * rotation


def outline(component, macros, units):
    return placement(component, macros, units) * db.DBox(0.0, 0.0, *macros[component["master"]]["size"])


# DEF components and nets. A net's wires are read only for the nets of the tree.

PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    design = {"units": None, "die": None, "components": {}, "nets": {}, "special": {}}
    section = None
    statement = []
    start = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise InputError(f"{path}:{line_number}: unparsed UNITS line")
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(text) for text in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise InputError(f"{path}:{line_number}: the die is no rectangle")
                    design["die"] = points
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{start}: statement without ';' at the end of {section}")
                section = None
                continue
            if not statement:
                start = line_number
                if words[0] != "-":
                    raise InputError(f"{path}:{line_number}: unparsed {section} line: {line.strip()[:80]}")
            # Of a special net only the connections are kept, since the supply nets' wires run to
            # many thousand lines
            if section != "SPECIALNETS" or not any("+" in part for part in statement):
                statement.append(line)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                name, master = text.split(None, 3)[1:3]
                found = PLACED.search(text)
                if not found:
                    raise InputError(f"{path}:{start}: component {name} is not placed")
                if found.group(3) not in ORIENTATIONS:
                    raise InputError(f"{path}:{start}: unknown orientation {found.group(3)}")
                design["components"][unescape(name)] = {
                    "master": master, "x": int(found.group(1)), "y": int(found.group(2)),
                    "orientation": found.group(3)}
            else:
                head, _, wiring = text.partition("+")
                words = head.split()
                name = unescape(words[1])
                pins = []
                position = 2
                while position < len(words):
                    if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                        raise InputError(f"{path}:{start}: net {name}: unparsed connection")
                    pins.append((unescape(words[position + 1]), words[position + 2]))
                    position += 4
                if section == "SPECIALNETS":
                    design["special"][name] = {"pins": pins, "line": start}
                else:
                    design["nets"][name] = {"pins": pins, "wiring": wiring, "line": start}
    if section is not None:
        raise InputError(f"{path}: {section} has no END, the file is cut short")
    for key, what in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{path}: no {what} line")
    if not design["components"] or not design["nets"]:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return design


def wire_segments(net, name, path, units):
    """Straight pieces of the net's ROUTED wires in microns, without vias and pin patches"""
    words = ("+ " + net["wiring"]).split()
    segments = []
    layer = None
    previous = None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "NEW":
            layer = words[position + 1]
            position += 2
            previous = None
            continue
        if word == "+":
            if words[position + 1] in ROUTE_STARTS:
                layer = words[position + 2]
                position += 3
            else:
                layer = None
                position += 2
            previous = None
            continue
        if layer is None:
            position += 1
            continue
        if word == "(":
            end = position + 1
            while end < len(words) and words[end] != ")":
                end += 1
            values = words[position + 1:end]
            if len(values) not in (2, 3) or end == len(words):
                raise InputError(f"{path}:{net['line']}: net {name}: unparsed point ( {' '.join(values)} )")
            where = f"{path}:{net['line']}: net {name}"
            x = previous[0] if values[0] == "*" else number(values[0], where) / units
            y = previous[1] if values[1] == "*" else number(values[1], where) / units
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            position = end + 1
        elif word == "RECT":
            position += 6
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word == "VIRTUAL":
            previous = None
            position += 1
        else:
            position += 1
    return segments


# Tree of a reset from its bypass mux, or of a port from its pad, forward through buffers and inverters

def find_port_pad(design, port):
    """The pad that the port's net enters, and its core-side pin. The net from a port to its pad can
    be a special net."""
    nets = {**design["special"], **design["nets"]}
    net = next((name for name, item in nets.items() if ("PIN", port) in item["pins"]), None)
    if net is None:
        raise InputError(f"no port {port} in the DEF")
    pads = [instance for instance, pin in nets[net]["pins"]
            if pin == "pad" and instance != "PIN" and design["components"][instance]["master"].startswith("sg13g2_IOPad")]
    if len(pads) != 1:
        raise InputError(f"port {port} enters {len(pads)} pad cells, expected one")
    return net, pads[0], "p2c"


def find_tree(design, library, root, port=None):
    components = design["components"]
    pin_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                pin_net[(instance, pin)] = name

    def output_nets(instance):
        cell = library["cells"].get(components[instance]["master"])
        if cell is None:
            raise InputError(f"{instance}: master {components[instance]['master']} is not in {LIBERTY_NAME}")
        return [(pin, pin_net[(instance, pin)]) for pin, item in cell["pins"].items()
                if item["direction"] == "output" and (instance, pin) in pin_net]

    # A reset tree ends at clear and preset pins, and scan_en's at the scan enable pins of flops and
    # clock gates, which the kit names SCE on both
    def end_pin(cell, pin):
        if cell is None:
            return None
        if port is not None:
            if pin != "SCE":
                return None
            if cell["icg"]:
                return "gate"
            return "flop" if cell["sequential"] else None
        if cell["sequential"] and pin in [re.sub(r"[!()' ]", "", cell["sequential"].get(key) or "")
                                          for key in ("clear", "preset")]:
            return "flop"
        return None

    if port is not None:
        port_net, root, pin = find_port_pad(design, port)
        if (root, pin) not in pin_net:
            raise InputError(f"{root}: its core-side pin {pin} is not connected")
        outputs = [(pin, pin_net[(root, pin)])]
    else:
        port_net = None
        bypasses = sorted(name for name in components if BYPASS_NAME.search(name))
        if root not in components:
            raise InputError(f"no instance {root} in the DEF; its bypass muxes are {', '.join(bypasses) or 'none'}")
        if root not in bypasses:
            raise InputError(f"{root} is no reset synchronizer's bypass mux (name ending in u_bypass)")
        outputs = output_nets(root)
        if len(outputs) != 1:
            raise InputError(f"{root}: {len(outputs)} connected outputs, expected one")

    tree = {"root": root, "port": port, "port_net": port_net, "nets": {}, "cells": {}, "pins": [], "others": []}
    pending = [(outputs[0][1], (root, outputs[0][0]))]
    while pending:
        name, driver = pending.pop(0)
        if name in tree["nets"]:
            raise InputError(f"net {name} is reached twice from {root}")
        tree["nets"][name] = {"driver": driver}
        for instance, pin in design["nets"][name]["pins"]:
            if (instance, pin) == driver:
                continue
            if instance == "PIN":
                tree["others"].append((name, "PIN", pin))
                continue
            master = components[instance]["master"]
            cell = library["cells"].get(master)
            polarity = unary_polarity(cell) if cell else None
            if polarity is not None and cell["pins"].get(pin, {}).get("direction") == "input":
                kind = "delay" if DELAY_NAME.match(master) else "buffer" if polarity > 0 else "inverter"
                tree["cells"][instance] = {"kind": kind, "net": name}
                for output, load_net in output_nets(instance):
                    pending.append((load_net, (instance, output)))
                continue
            kind = end_pin(cell, pin)
            if kind:
                tree["pins"].append((name, instance, pin, kind))
            else:
                tree["others"].append((name, instance, pin))
    if not tree["pins"]:
        raise InputError(f"the tree of {root} reaches no {'scan enable' if port else 'reset'} pin")

    # A branch that reaches no end pin feeds logic, and the noise report leaves it out, so it is cut
    # at the cell that starts it, which is drawn as another load
    reaching = {item[0] for item in tree["pins"]}
    for name in reversed(list(tree["nets"])):
        if name in reaching:
            driver = tree["nets"][name]["driver"][0]
            if driver in tree["cells"]:
                reaching.add(tree["cells"][driver]["net"])
    for name in [name for name in tree["nets"] if name not in reaching]:
        driver = tree["nets"].pop(name)["driver"][0]
        cell = tree["cells"].pop(driver, None)
        if cell and cell["net"] in reaching:
            tree["others"].append((cell["net"], driver, "input"))
    tree["others"] = [item for item in tree["others"] if item[0] in reaching]
    return tree


# Noise report TSV

def read_tsv(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in TSV_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}:1: no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in TSV_COLUMNS}
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{where}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["net"]]
        if name in rows:
            raise InputError(f"{where}: net {name} listed twice")
        ratio = number(fields[index["ratio"]], where)
        if ratio < 0:
            raise InputError(f"{where}: negative ratio {ratio}")
        rows[name] = {"kind": fields[index["kind"]], "tree": fields[index["tree"]],
                      "corner": fields[index["corner"]], "ratio": ratio,
                      "peak": number(fields[index["peak_V"]], where),
                      "threshold": number(fields[index["threshold_V"]], where)}
    if not rows:
        raise InputError(f"{path}: no net rows")
    return rows


def read_names(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    names = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise InputError(f"{path}:{line_number}: one net a line, found '{line.strip()}'")
            names.append(words[0])
    return names


def ratio_bin(ratio):
    for index, edge in enumerate(RATIO_EDGES[1:]):
        if ratio < edge:
            return index
    return len(RATIO_COLOURS)


# Picture

class TreePicture(Picture):
    """Texts are drawn by the viewer's own bitmap font, which has lower case, unlike the glyphs of
    KLayout's text generator, and net names are case sensitive."""

    def label(self, shapes, string, x, y, pixel):
        # The font's glyphs stand 3 to 16 pixels above the text's origin
        shapes.insert(db.DText(string, db.DTrans(db.DVector(x, y - 3 * pixel))))

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("apply-text-trans", "false")
        view.set_config("default-font-size", "1")
        view.set_config("text-color", "#000000")
        view.zoom_box(window)
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def listed(names, most=5):
    return " ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def fitted(text, characters=CAPTION_CHARACTERS):
    return text if len(text) <= characters else "..." + text[len(text) - characters + 3:]


def draw(design, macros, tree, noise, marked, captions, image, width):
    units = design["units"]
    left, bottom, right, top = (value / units for value in design["die"])

    # Window: the die, the colour scale and legend to its right, the title above and captions below
    die_pixels = width - PANEL_PIXELS - 2 * MARGIN_PIXELS
    pixel = (right - left) / die_pixels
    title_pixels = 50
    caption_pixels = LINE_PIXELS * (len(captions) - 2) + 14
    height = round((top - bottom) / pixel) + title_pixels + caption_pixels
    window = db.DBox(left - MARGIN_PIXELS * pixel, bottom - caption_pixels * pixel,
                     left + (width - MARGIN_PIXELS) * pixel, bottom + (height - caption_pixels) * pixel)
    picture = TreePicture()

    # Die and SRAMs
    srams = picture.layer(0xf4f4f4, FAINT)
    die = picture.layer(0x000000, FAINT, hollow=True, width=2)
    die.insert(db.DBox(left, bottom, right, top))
    for component in design["components"].values():
        if component["master"].startswith("RM_IHPSG13"):
            srams.insert(outline(component, macros, units))

    # Wires in the colour of their net
    colours = RATIO_COLOURS + (OVER_COLOUR,)
    counts = [0] * len(colours)
    edges = {}
    extents = {}
    for name in tree["nets"]:
        segments = wire_segments(design["nets"][name], name, design["path"], units)
        if not segments:
            raise InputError(f"{design['path']}: tree net {name} has no routed wires")
        counts[ratio_bin(noise[name]["ratio"])] += 1
        edges[name] = [db.DEdge(x1, y1, x2, y2) for _, x1, y1, x2, y2 in segments]
        extents[name] = db.DBox()
        for edge in edges[name]:
            extents[name] += edge.bbox()
    wires = [picture.layer(colour, colour, width=WIRE_PIXELS) for colour in RATIO_COLOURS]
    raised = [name for name in tree["nets"] if name in marked or ratio_bin(noise[name]["ratio"]) == len(wires)]
    for name in tree["nets"]:
        if name not in raised:
            for edge in edges[name]:
                wires[ratio_bin(noise[name]["ratio"])].insert(edge)

    # End pins, then the tree's cells and its root on top
    pins = picture.layer(0x202020, 0x202020)
    pin_counts = {"flop": 0, "gate": 0}
    for _, instance, pin, kind in tree["pins"]:
        component = design["components"][instance]
        centre = macros[component["master"]]["pins"].get(pin)
        if centre is None:
            raise InputError(f"{component['master']} has no pin {pin} in the LEF")
        point = placement(component, macros, units) * centre
        if kind == "gate":
            pins.insert(diamond(point.x, point.y, GATE_PIN_RADIUS * pixel))
        else:
            pins.insert(circle(point.x, point.y, PIN_RADIUS * pixel, 8))
        pin_counts[kind] += 1
    others = picture.layer(0xffffff, 0x202020, width=1)
    for _, instance, _ in tree["others"]:
        if instance != "PIN":
            centre = outline(design["components"][instance], macros, units).center()
            others.insert(square(centre.x, centre.y, OTHER_RADIUS * pixel))
    cells = picture.layer(0xffffff, 0x000000, width=1)
    shapes = {"buffer": (circle, BUFFER_RADIUS), "inverter": (triangle, BUFFER_RADIUS * 1.3),
              "delay": (diamond, BUFFER_RADIUS)}
    kinds = {"buffer": 0, "inverter": 0, "delay": 0}
    for instance, cell in tree["cells"].items():
        centre = outline(design["components"][instance], macros, units).center()
        shape, radius = shapes[cell["kind"]]
        cells.insert(shape(centre.x, centre.y, radius * pixel))
        kinds[cell["kind"]] += 1
    roots = picture.layer(0x000000, 0x000000)
    root_shape = star if tree["port"] else square
    centre = outline(design["components"][tree["root"]], macros, units).center()
    roots.insert(root_shape(centre.x, centre.y, ROOT_RADIUS * pixel * (1.5 if tree["port"] else 1.0)))

    # Nets over the threshold, wider, and the marked nets over a wide band, above the markers
    bands = picture.layer(MARK_COLOUR, MARK_COLOUR, width=MARK_PIXELS)
    raised_wires = [picture.layer(colour, colour, width=WIRE_PIXELS) for colour in RATIO_COLOURS] + \
        [picture.layer(OVER_COLOUR, OVER_COLOUR, width=OVER_PIXELS)]
    for name in raised:
        for edge in edges[name]:
            if name in marked:
                bands.insert(edge)
            raised_wires[ratio_bin(noise[name]["ratio"])].insert(edge)

    # Each marked net in a thick frame, labelled on a white box above it, or below it near the die's
    # top, moved along when it would cover another label
    frames = picture.layer(0x000000, MARK_COLOUR, hollow=True, width=3)
    backs = picture.layer(0xffffff, MARK_COLOUR, width=2)
    leaders = picture.layer(MARK_COLOUR, MARK_COLOUR, width=2)
    texts = picture.layer(0x000000, 0xffffff)
    taken = []
    for name in sorted(marked, key=lambda item: (-extents[item].top, item)):
        extent = extents[name].enlarged(db.DVector(6 * pixel, 6 * pixel))
        frames.insert(extent)
        text = f"{name}  {noise[name]['ratio']:.2f}"
        wide = (len(text) * CHARACTER_PIXELS + 8) * pixel
        tall = 20 * pixel
        x = min(max(extent.left, left + 4 * pixel), right - wide - 4 * pixel)
        y = extent.top + 14 * pixel
        if y + tall > top - 4 * pixel:
            y = extent.bottom - 14 * pixel - tall
        box = db.DBox(x, y, x + wide, y + tall)
        while any(box.overlaps(other) for other in taken):
            box = box.moved(db.DVector(0, -(tall + 6 * pixel)))
        taken.append(box)
        anchor = db.DPoint(min(max(box.center().x, extent.left), extent.right),
                           extent.top if box.bottom >= extent.top else extent.bottom)
        leaders.insert(db.DEdge(db.DPoint(box.center().x, box.bottom if box.bottom >= extent.top else box.top),
                                anchor))
        backs.insert(box)
        picture.label(texts, text, box.left + 4 * pixel, box.bottom + 4 * pixel, pixel)

    # Colour scale with the count of nets in each bin
    panel = right + 24 * pixel
    count_right = panel + (PANEL_PIXELS - 32) * pixel
    y = top - 16 * pixel
    picture.label(texts, "peak / threshold", panel, y, pixel)
    picture.label(texts, "nets", count_right - 4 * CHARACTER_PIXELS * pixel, y, pixel)
    names = [f"{low:.2f} - {high:.2f}" for low, high in zip(RATIO_EDGES, RATIO_EDGES[1:])] + \
        [f">= {RATIO_EDGES[-1]:.2f}, over"]
    for index in reversed(range(len(colours))):
        y -= LINE_PIXELS * pixel
        picture.layer(colours[index], colours[index]).insert(db.DBox(panel, y, panel + 26 * pixel, y + 14 * pixel))
        picture.label(texts, names[index], panel + 34 * pixel, y, pixel)
        count = str(counts[index])
        picture.label(texts, count, count_right - len(count) * CHARACTER_PIXELS * pixel, y, pixel)

    # Legend of the markers
    y -= 16 * pixel
    legend = picture.layer(0xffffff, 0x000000, width=1)
    entries = [("root", f"{tree['port']} pad" if tree["port"] else "bypass mux"),
               ("buffer", f"buffer ({kinds['buffer']})"), ("inverter", f"inverter ({kinds['inverter']})")]
    if kinds["delay"]:
        entries.append(("delay", f"delay cell ({kinds['delay']})"))
    if tree["port"]:
        entries += [("pin", f"flop's SCE ({pin_counts['flop']})"), ("gate", f"clock gate's SCE ({pin_counts['gate']})")]
    else:
        entries.append(("pin", f"reset pin ({len(tree['pins'])})"))
    if tree["others"]:
        entries.append(("other", f"other load ({len(tree['others'])})"))
    entries.append(("marked", f"marked net ({len(marked)})"))
    for kind, text in entries:
        y -= LINE_PIXELS * pixel
        x = panel + 13 * pixel
        middle = y + 7 * pixel
        if kind == "root":
            roots.insert(root_shape(x, middle, ROOT_RADIUS * pixel))
        elif kind == "pin":
            pins.insert(circle(x, middle, 2 * PIN_RADIUS * pixel, 8))
        elif kind == "gate":
            pins.insert(diamond(x, middle, 1.5 * GATE_PIN_RADIUS * pixel))
        elif kind == "other":
            others.insert(square(x, middle, OTHER_RADIUS * pixel))
        elif kind == "marked":
            edge = db.DEdge(x - 9 * pixel, middle, x + 9 * pixel, middle)
            bands.insert(edge)
            raised_wires[0].insert(edge)
            frames.insert(db.DBox(x - 14 * pixel, middle - 7 * pixel, x + 14 * pixel, middle + 7 * pixel))
        else:
            shape, radius = shapes[kind]
            legend.insert(shape(x, middle, radius * 1.5 * pixel))
        picture.label(texts, text, panel + 34 * pixel, y, pixel)

    # Title and captions
    picture.label(texts, fitted(captions[0]), left, top + 30 * pixel, pixel)
    picture.label(texts, fitted(captions[1]), left, top + 10 * pixel, pixel)
    y = bottom - 4 * pixel
    for caption in captions[2:]:
        y -= LINE_PIXELS * pixel
        picture.label(texts, fitted(caption), left, y, pixel)

    # Written aside and renamed once checked, so that a failed run leaves no picture
    partial = image + ".partial.png"
    picture.save(partial, window, width, height)
    check_png(partial, width, height)
    os.replace(partial, image)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="routed DEF")
    parser.add_argument("noise", metavar="TSV", help="noise report's table of the same layout")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--root", default=ROOT, help="bypass mux at the root of the tree")
    parser.add_argument("--port", help="draw this input port's tree from its pad instead, such as scan_en")
    parser.add_argument("--before", metavar="TSV", help="noise report's table of an earlier run, whose nets "
                        "over the threshold are marked")
    parser.add_argument("--before-name", help="the earlier run, such as 'run full-13, commit 10fbdb3'")
    parser.add_argument("--run", help="name of the run that built the layout")
    parser.add_argument("--commit", help="commit of the sources that built it")
    parser.add_argument("--stage", help="the layout's stage, by default the name of the DEF's folder")
    parser.add_argument("--marked", metavar="FILE", help="further nets to mark, one a line")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib"))
    args = parser.parse_args()

    try:
        if os.path.exists(args.image):
            os.remove(args.image)
        for path in (args.def_path, args.noise, args.before, args.marked):
            if path is not None and not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        macros = {}
        for name in LEF_NAMES:
            read_lef(os.path.join(args.lef_dir, name), macros)
        try:
            library = merge_libraries([os.path.join(args.liberty_dir, LIBERTY_NAME)])
        except CheckError as error:
            raise InputError(str(error)) from None
        design = read_def(args.def_path)
        design["path"] = args.def_path
        unknown = sorted({item["master"] for item in design["components"].values()} - set(macros))
        if unknown:
            raise InputError(f"masters without a LEF macro: {' '.join(unknown[:10])}")
        tree = find_tree(design, library, args.root, args.port)
        tree_name = f"{args.port}'s pad" if args.port else args.root

        # Every net of the tree must have its estimate, and every net that the table puts on this tree
        # must be found on it, so that a table of another layout is refused
        noise = read_tsv(args.noise)
        absent = [name for name in tree["nets"] if name not in noise]
        if absent:
            raise InputError(f"{args.noise}: no row for {len(absent)} of the {len(tree['nets'])} nets of the "
                             f"tree of {tree_name}: {' '.join(absent[:5])}")
        if args.port:
            stray = sorted(net for net, row in noise.items() if args.port in row["tree"].split(" / ")
                           and net not in tree["nets"] and net != tree["port_net"])
        else:
            stray = sorted(net for net, row in noise.items()
                           if f"{args.root} (" in row["tree"] and net not in tree["nets"])
        if stray:
            raise InputError(f"{args.noise}: {len(stray)} nets of the tree of {tree_name} that the DEF does not "
                             f"put on it: {' '.join(stray[:5])}")

        worst = max(tree["nets"], key=lambda name: noise[name]["ratio"])
        over_now = [name for name in tree["nets"] if noise[name]["ratio"] >= 1.0]
        kinds = [cell["kind"] for cell in tree["cells"].values()]
        others = len(tree["others"])
        loads = f", {others} other load{'' if others == 1 else 's'}" if others else ""
        delays = f", {kinds.count('delay')} delay cells" if "delay" in kinds else ""
        if args.port:
            gates = sum(1 for item in tree["pins"] if item[3] == "gate")
            title = f"Tree of {args.port} from its pad"
            ends = f"{len(tree['pins']) - gates} flop and {gates} clock gate SCE pins"
        else:
            title = f"Reset tree of {args.root}"
            ends = f"{len(tree['pins'])} reset pins"
        counts = f"{len(tree['nets'])} nets, {kinds.count('buffer')} buffers, {kinds.count('inverter')} " \
            f"inverters{delays}, {ends}{loads}."
        if len(counts) + 28 <= CAPTION_CHARACTERS:
            counts += " Wires as routed in the DEF."
        captions = [
            f"{title}: "
            + (f"{len(over_now)} net{'' if len(over_now) == 1 else 's'} over the threshold" if over_now
               else "no net over the threshold"),
            counts,
            f"Worst net: {worst} at {noise[worst]['ratio']:.2f} ({noise[worst]['peak']:.3f} V "
            f"against {noise[worst]['threshold']:.3f} V, {noise[worst]['corner']} corner).",
        ]
        if over_now:
            captions.append(f"Over the threshold: {listed(over_now)}.")

        # Nets to mark, over the threshold in the earlier run or named in the file
        marked = []
        source = source_label(args.run, args.commit, args.stage or stage_of(args.def_path))
        sources = [f"Layout: {source}, with its noise estimate."]
        if args.before:
            before = read_tsv(args.before)
            over = sorted((name for name, row in before.items() if row["ratio"] >= 1.0),
                          key=lambda name: -before[name]["ratio"])
            marked += [name for name in over if name in tree["nets"]]
            if over:
                text = f"Before run: {len(over)} nets over the threshold, {len(marked)} of them on this tree " \
                    "and marked"
                elsewhere = [name for name in over if name not in tree["nets"]]
                if elsewhere:
                    text += f", not on it: {listed(elsewhere)}"
            else:
                text = "Before run: no net over the threshold"
                highest = max(before, key=lambda net: before[net]["ratio"])
                kind = args.port or "reset"
                alike = [net for net, row in before.items() if kind in row["kind"].split(" (")[0].split("+")]
                text += f", worst {highest} at {before[highest]['ratio']:.2f}"
                if alike:
                    highest_alike = max(alike, key=lambda net: before[net]["ratio"])
                    if highest_alike != highest:
                        text += f" and worst {kind} net {highest_alike} at {before[highest_alike]['ratio']:.2f}"
            captions.append(text + ".")
            if os.path.realpath(args.before) == os.path.realpath(args.noise):
                sources.append("Before run: the same table.")
            else:
                sources.append(f"Before run: {args.before_name or 'not named'}.")
        if args.marked:
            names = read_names(args.marked)
            strangers = [name for name in names if name not in tree["nets"]]
            if strangers:
                raise InputError(f"{args.marked}: {' '.join(strangers)} is no net of the tree of {tree_name}")
            if names:
                captions.append(f"Named in {os.path.basename(args.marked)} and marked: " + ", ".join(
                    f"{name} at {noise[name]['ratio']:.2f}" for name in names) + ".")
            marked += [name for name in names if name not in marked]
        captions += sources
        os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
        height = draw(design, macros, tree, noise, marked, captions, args.image, args.width)
    except InputError as error:
        print(f"reset tree picture: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"{args.image}: {args.width} x {height} pixels, {tree_name} with {len(tree['nets'])} nets, "
          f"{len(tree['cells'])} buffers, inverters and delay cells, {ends}{loads}, "
          f"worst {worst} at {noise[worst]['ratio']:.3f}, marked: {' '.join(marked) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
