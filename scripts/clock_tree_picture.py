#!/usr/bin/env python3
"""Picture of a clock's network on the die, coloured by insertion delay, drawn with KLayout."""

import argparse
import math
import os
import struct
import sys

import klayout.db as db
import klayout.lay as lay

FIELDS = {"session": 6, "outline": 7, "cell": 8, "sink": 6, "edge": 3, "end": 5}
COUNTED = ("outline", "cell", "sink", "edge")
CELL_KINDS = ("pad", "buffer", "inverter", "gate", "mux", "other")
OUTLINE_KINDS = ("die", "sram", "pad")
UNITS = 1000

# Colour scale, early to late, interpolated between these
SCALE_COLOURS = (0x2c1e8c, 0x2f6fd6, 0x10a5a0, 0x7cb518, 0xe0a100, 0xe5520f, 0xa50f15)
SCALE_STEPS = (0.01, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0)
MOST_BINS = 64

# Marker sizes in pixels
SINK_RADIUS = 1.3
BUFFER_RADIUS = 3.0
GATE_RADIUS = 5.5
MUX_RADIUS = 5.5
PAD_RADIUS = 9.0
TITLE_PIXELS = 13
LABEL_PIXELS = 11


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


# Session file

def read_points(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing, the session did not write its file")
    points = {"outlines": [], "cells": {}, "sinks": {}, "edges": []}
    records = dict.fromkeys(COUNTED, 0)
    ended = False
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        record = fields[0]
        if ended:
            raise InputError(f"{where}: line after the end record")
        if FIELDS.get(record) != len(fields):
            raise InputError(f"{where}: unparsed line: {line[:80]}")
        if record == "session":
            if line_number != 1:
                raise InputError(f"{where}: a second session record")
            points.update(zip(("mode", "corner", "clock", "database", "parasitics"), fields[1:]))
            continue
        if "mode" not in points:
            raise InputError(f"{where}: the file does not start with its session record")
        if record == "end":
            written = {}
            for name, text in zip(COUNTED, fields[1:]):
                if not text.isdigit():
                    raise InputError(f"{where}: '{text}' is not a count")
                written[name] = int(text)
            if written != records:
                raise InputError(f"{where}: the end record counts {written}, the file holds {records}")
            ended = True
            continue
        records[record] += 1
        if record == "outline":
            kind, name = fields[1:3]
            if kind not in OUTLINE_KINDS:
                raise InputError(f"{where}: unknown outline kind '{kind}'")
            box = [number(text, where) for text in fields[3:7]]
            if box[0] >= box[2] or box[1] >= box[3]:
                raise InputError(f"{where}: {name} has an empty outline")
            points["outlines"].append((kind, name, box))
        elif record == "cell":
            name, kind, master = fields[1:4]
            if kind not in CELL_KINDS:
                raise InputError(f"{where}: unknown cell kind '{kind}'")
            if name in points["cells"]:
                raise InputError(f"{where}: cell {name} listed twice")
            x, y, arrival = (number(text, where) for text in fields[4:7])
            points["cells"][name] = {"kind": kind, "master": master, "x": x, "y": y, "arrival": arrival}
        elif record == "sink":
            name = fields[1]
            if name in points["sinks"]:
                raise InputError(f"{where}: sink {name} listed twice")
            x, y, arrival = (number(text, where) for text in fields[2:5])
            points["sinks"][name] = {"x": x, "y": y, "arrival": arrival}
        elif record == "edge":
            driver, load = fields[1:3]
            if driver not in points["cells"]:
                raise InputError(f"{where}: edge from {driver}, which is no listed cell")
            if load not in points["cells"] and load not in points["sinks"]:
                raise InputError(f"{where}: edge to {load}, which is no listed cell or sink")
            points["edges"].append((driver, load))
    if not ended:
        raise InputError(f"{path}: no end record, the session file is cut short")

    dies = [box for kind, name, box in points["outlines"] if kind == "die"]
    if len(dies) != 1:
        raise InputError(f"{path}: {len(dies)} die outlines, expected one")
    points["die"] = dies[0]
    clock = points["clock"]
    if not points["sinks"]:
        raise InputError(f"{path}: {clock} reaches no sink")
    if not any(cell["kind"] == "pad" for cell in points["cells"].values()):
        raise InputError(f"{path}: {clock} passes no pad cell")
    return points


# Colour scale

def interpolate(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(SCALE_COLOURS) - 1)
    index = min(int(position), len(SCALE_COLOURS) - 2)
    part = position - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    colour = 0
    for shift in (16, 8, 0):
        a, b = (low >> shift) & 0xff, (high >> shift) & 0xff
        colour |= round(a + (b - a) * part) << shift
    return colour


def darker(colour, factor=0.6):
    return sum(round(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


class Scale:
    def __init__(self, arrivals):
        low, high = min(arrivals), max(arrivals)
        for step in SCALE_STEPS:
            self.low = math.floor(low / step + 1e-9) * step
            self.high = max(math.ceil(high / step - 1e-9) * step, self.low + step)
            if (self.high - self.low) / step <= MOST_BINS:
                break
        self.step = step
        self.bins = round((self.high - self.low) / step)
        self.colours = [interpolate((index + 0.5) / self.bins) for index in range(self.bins)]

    def bin(self, arrival):
        return min(max(int((arrival - self.low) / self.step), 0), self.bins - 1)


# Shapes in microns, sized in pixels of the picture

def circle(x, y, radius, corners=24):
    return db.DPolygon([db.DPoint(x + radius * math.cos(2 * math.pi * k / corners),
                                  y + radius * math.sin(2 * math.pi * k / corners)) for k in range(corners)])


def diamond(x, y, radius):
    return db.DPolygon([db.DPoint(x + radius, y), db.DPoint(x, y + radius),
                        db.DPoint(x - radius, y), db.DPoint(x, y - radius)])


def triangle(x, y, radius):
    return db.DPolygon([db.DPoint(x, y - radius), db.DPoint(x + radius, y + 0.6 * radius),
                        db.DPoint(x - radius, y + 0.6 * radius)])


def square(x, y, radius):
    half = 0.8 * radius
    return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))


def star(x, y, radius):
    corners = []
    for k in range(10):
        length = radius if k % 2 == 0 else 0.45 * radius
        angle = math.pi / 2 + math.pi * k / 5
        corners.append(db.DPoint(x + length * math.cos(angle), y + length * math.sin(angle)))
    return db.DPolygon(corners)


MARKERS = {
    "buffer": (circle, BUFFER_RADIUS),
    "inverter": (triangle, BUFFER_RADIUS * 1.3),
    "other": (square, BUFFER_RADIUS),
    "gate": (diamond, GATE_RADIUS),
    "mux": (square, MUX_RADIUS),
    "pad": (star, PAD_RADIUS),
}


class Picture:
    """A layout of one cell whose layers carry the picture's colours, drawn bottom first"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / UNITS
        self.top = self.layout.create_cell("clock_tree")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame, hollow=False, width=1):
        number = len(self.layers) + 1
        index = self.layout.layer(db.LayerInfo(number, 0))
        self.layers.append((number, fill, frame, 1 if hollow else 0, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height, align="left", widest=None):
        """Glyph polygons, because a text object renders as a thin outline with a dot at its origin.
        A text wider than widest is set smaller to fit."""
        glyph_height = self.font.text("0", self.layout.dbu, 1.0).bbox().height() * self.layout.dbu
        glyphs = self.font.text(string, self.layout.dbu, height / glyph_height)
        box = glyphs.bbox()
        wide = box.width() * self.layout.dbu
        if widest is not None and wide > widest:
            glyphs = self.font.text(string, self.layout.dbu, height / glyph_height * widest / wide)
            box = glyphs.bbox()
        left = round(x * UNITS) - box.left
        if align == "right":
            left -= box.width()
        elif align == "centre":
            left -= box.width() // 2
        shapes.insert(glyphs.moved(db.Vector(left, round(y * UNITS) - box.bottom)))
        return box.width() * self.layout.dbu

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
        view.zoom_box(window)
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def check_png(path, width, height):
    with open(path, "rb") as image:
        header = image.read(24)
    if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
        raise InputError(f"{path}: not a PNG file")
    size = struct.unpack(">II", header[16:24])
    if size != (width, height):
        raise InputError(f"{path}: {size[0]} x {size[1]} pixels, not {width} x {height}")


STAGE_NAMES = {"final": "final database", "eco_1": "first ECO round's database", "eco": "ECO database"}


def source_label(run, commit, stage):
    """The run, commit and stage that a picture names, such as 'run full-16, commit 1a2b3c4, ECO database'.
    The stage is the name of the layout's folder."""
    return ", ".join([f"run {run}" if run else "unnamed run", f"commit {commit}" if commit else "commit not known",
                      STAGE_NAMES.get(stage, f"layout of folder {stage}")])


def stage_of(path):
    return os.path.basename(os.path.dirname(os.path.abspath(path)))


def draw(points, image, width, source):
    cells, sinks = points["cells"], points["sinks"]
    left, bottom, right, top = points["die"]
    die_width = right - left

    # Window: the die with a colour bar to its right, the title above and the legend below. Sizes
    # are given in pixels of the picture, whose width is 1.29 times the die's.
    pixel = 1.29 * die_width / width
    height = round((top - bottom) / pixel) + 98
    window = db.DBox(left - 12 * pixel, bottom - 30 * pixel,
                     left + (width - 12) * pixel, bottom + (height - 30) * pixel)

    scale = Scale([cell["arrival"] for cell in cells.values()] + [sink["arrival"] for sink in sinks.values()])
    picture = Picture()

    # Floorplan
    pads = picture.layer(0xe4e4e4, 0xb0b0b0)
    srams = picture.layer(0xf2f5fa, 0x3d5a80, width=2)
    die = picture.layer(0x000000, 0x000000, hollow=True, width=2)
    die.insert(db.DBox(left, bottom, right, top))
    for kind, _, box in points["outlines"]:
        if kind == "sram":
            srams.insert(db.DBox(*box))
        elif kind == "pad":
            pads.insert(db.DBox(*box))

    # Nets from driver to load, then sinks and cells, each in the colour of its bin
    lines = [picture.layer(colour, colour) for colour in scale.colours]
    dots = [picture.layer(colour, colour) for colour in scale.colours]
    markers = {kind: [picture.layer(colour, darker(colour)) for colour in scale.colours]
               for kind in ("buffer", "inverter", "other", "gate", "mux", "pad")}
    for driver, load in points["edges"]:
        start = cells[driver]
        end = cells.get(load) or sinks[load]
        lines[scale.bin(start["arrival"])].insert(db.DEdge(start["x"], start["y"], end["x"], end["y"]))
    for sink in sinks.values():
        dots[scale.bin(sink["arrival"])].insert(circle(sink["x"], sink["y"], SINK_RADIUS * pixel, 8))
    counts = dict.fromkeys(MARKERS, 0)
    for cell in cells.values():
        shape, radius = MARKERS[cell["kind"]]
        markers[cell["kind"]][scale.bin(cell["arrival"])].insert(shape(cell["x"], cell["y"], radius * pixel))
        counts[cell["kind"]] += 1

    # Pad label beside its marker, to the right on the north and south edges and towards the core
    # on the others, so that it keeps clear of the net that leaves the pad
    labels = picture.layer(0x000000, 0x000000)
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    for cell in cells.values():
        if cell["kind"] != "pad":
            continue
        x, y = cell["x"], cell["y"]
        towards_west = abs(x - middle_x) > abs(y - middle_y) and x > middle_x
        offset = (PAD_RADIUS + 4) * pixel
        picture.text(labels, f"{points['clock']} pad", x - offset if towards_west else x + offset,
                     y - LABEL_PIXELS * pixel / 2, LABEL_PIXELS * pixel, "right" if towards_west else "left")

    # Colour bar, one box per bin, with a label at every whole tick
    bar_left = right + 40 * pixel
    bar_right = bar_left + 22 * pixel
    bar_bottom = bottom + 0.1 * (top - bottom)
    bar_top = top - 0.1 * (top - bottom)
    bin_height = (bar_top - bar_bottom) / scale.bins
    for index, colour in enumerate(scale.colours):
        picture.layer(colour, colour).insert(db.DBox(bar_left, bar_bottom + index * bin_height,
                                                     bar_right, bar_bottom + (index + 1) * bin_height))
    frame = picture.layer(0x000000, 0x000000, hollow=True)
    frame.insert(db.DBox(bar_left, bar_bottom, bar_right, bar_top))
    tick_step = next(step for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 5.0)
                     if step >= scale.step and (scale.high - scale.low) / step <= 12)
    ticks = picture.layer(0x000000, 0x000000)
    tick = math.ceil(scale.low / tick_step - 1e-9) * tick_step
    while tick <= scale.high + 1e-9:
        y = bar_bottom + (tick - scale.low) / scale.step * bin_height
        ticks.insert(db.DEdge(bar_right, y, bar_right + 5 * pixel, y))
        picture.text(labels, f"{tick:.2f}", bar_right + 8 * pixel, y - LABEL_PIXELS * pixel / 2, LABEL_PIXELS * pixel)
        tick += tick_step
    picture.text(labels, "insertion", (bar_left + bar_right) / 2 + 10 * pixel, bar_top + 24 * pixel,
                 LABEL_PIXELS * pixel, "centre")
    picture.text(labels, "delay (ns)", (bar_left + bar_right) / 2 + 10 * pixel, bar_top + 10 * pixel,
                 LABEL_PIXELS * pixel, "centre")

    # Title, session and figures of the sinks
    arrivals = sorted(sink["arrival"] for sink in sinks.values())
    title_width = window.right - left - 10 * pixel
    picture.text(labels, f"{points['clock']} tree, {source}", left, top + 48 * pixel,
                 TITLE_PIXELS * pixel, widest=title_width)
    session = (f"{points['corner']} corner, {points['mode']} mode, late arrival of the rising edge "
               f"without OCV derate")
    picture.text(labels, session, left, top + 29 * pixel, LABEL_PIXELS * pixel, widest=title_width)
    summary = (f"{len(sinks)} sinks from {arrivals[0]:.3f} to {arrivals[-1]:.3f} ns "
               f"(skew {arrivals[-1] - arrivals[0]:.3f} ns), {counts['buffer']} buffers, "
               f"{counts['inverter']} inverters, {counts['gate']} clock gates, {counts['mux']} test clock muxes")
    picture.text(labels, summary, left, top + 11 * pixel, LABEL_PIXELS * pixel, widest=title_width)

    # Legend of the marker shapes
    legend = picture.layer(0x808080, 0x303030)
    x = left + 8 * pixel
    y = bottom - 18 * pixel
    for kind, text in (("pad", "pad"), ("buffer", "buffer"), ("inverter", "inverter"), ("gate", "clock gate"),
                       ("mux", "test clock mux"), ("sink", "sink"), ("net", "net, driver to load")):
        if kind == "sink":
            radius = 2 * SINK_RADIUS
            legend.insert(circle(x, y, radius * pixel, 8))
        elif kind == "net":
            radius = 6.0
            legend.insert(db.DEdge(x - radius * pixel, y - 4 * pixel, x + radius * pixel, y + 4 * pixel))
        else:
            shape, radius = MARKERS[kind]
            radius = min(radius, 6.0)
            legend.insert(shape(x, y, radius * pixel))
        x += (radius + 5) * pixel
        x += picture.text(labels, text, x, y - LABEL_PIXELS * pixel / 2, LABEL_PIXELS * pixel) + 22 * pixel

    # Written aside and renamed once checked, so that a failed run leaves no picture
    partial = image + ".partial.png"
    picture.save(partial, window, width, height)
    check_png(partial, width, height)
    os.replace(partial, image)
    return scale, counts, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", metavar="TSV", help="session file of scripts/clock_tree_points.tcl")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--run", help="name of the run that built the layout")
    parser.add_argument("--commit", help="commit of the sources that built it")
    parser.add_argument("--stage", help="the layout's stage, by default the name of the database's folder")
    args = parser.parse_args()

    try:
        points = read_points(args.points)
        source = source_label(args.run, args.commit, args.stage or stage_of(points["database"]))
        os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
        scale, counts, height = draw(points, args.image, args.width, source)
    except InputError as error:
        print(f"clock tree picture: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"{args.image}: {args.width} x {height} pixels, {points['clock']} with "
          f"{sum(counts.values())} cells, {len(points['sinks'])} sinks and {len(points['edges'])} connections drawn, "
          f"scale {scale.low:.2f} to {scale.high:.2f} ns in {scale.bins} steps of {scale.step} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
