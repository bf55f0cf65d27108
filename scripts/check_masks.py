"""Masks changed between two streams of the chip, by a layer-by-layer XOR of the flattened top cell"""

import argparse
import concurrent.futures
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only change may touch, unless they are held. Every other layer of the kit
# (wells, implants, Activ, GatPoly, Cont, MIM, passivation, seal ring, markers) is a base layer.
ROUTING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class Fault(Exception):
    pass


def kit_layers(path):
    """(layer, datatype) to the kit's name, such as Metal2.filler, in the order of the properties file."""
    if not os.path.isfile(path):
        raise Fault(f"the kit's layer properties {path} are missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Fault(f"the kit's layer properties {path} could not be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    if not any(name.split(".")[0] == "Activ" for name in names.values()):
        raise Fault(f"{path} names no Activ layer, so it is not the kit's layer properties")
    return names


def read_stream(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"{path} could not be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path} has {len(tops)} top cells ({', '.join(top.name for top in tops[:5])}), not one")
    return layout, tops[0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def drawn(layout, top):
    """(layer, datatype) to layer index for every layer with shapes or labels under the top cell"""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layers


# Both streams stay in these globals, so that the forked workers share them without a copy.
streams = {}
store = {}


def xor(key):
    """Area in um2 and merged shape count of the XOR of one layer over the flattened top cells"""
    (before, before_top), (after, after_top) = streams["before"], streams["after"]

    # Each worker keeps one store for all its layers, with an empty layer of each stream held in
    # it, so that the hierarchies are copied into the store once and not again for every layer.
    if not store:
        store["deep"] = db.DeepShapeStore()
        store["deep"].threads = 1
        store["anchors"] = [db.Region(top.begin_shapes_rec(layout.layer()), store["deep"])
                            for layout, top in (streams["before"], streams["after"])]
    first = db.Region(before_top.begin_shapes_rec(before.layer(*key)), store["deep"])
    second = db.Region(after_top.begin_shapes_rec(after.layer(*key)), store["deep"])
    difference = first ^ second
    if difference.is_empty():
        return key, 0.0, 0

    # The deep result is split along the hierarchy, so it is flattened and merged before counting.
    flat = db.Region()
    flat.insert(difference)
    flat.merge()
    return key, flat.area() * before.dbu ** 2, flat.count()


def cost(layout, layer):
    index = layout.find_layer(*layer)
    return 0 if index is None else sum(layout.cell(cell).shapes(index).size() for cell in layout.each_cell_top_down())


def compare(args, names, report):
    started = time.time()
    streams["before"] = read_stream(args.before)
    streams["after"] = read_stream(args.after)
    (before, before_top), (after, after_top) = streams["before"], streams["after"]
    if before_top.name != after_top.name:
        raise Fault(f"the top cells differ: {before_top.name} in {args.before}, {after_top.name} in {args.after}")
    if abs(before.dbu - after.dbu) > 1e-9:
        raise Fault(f"the database units differ: {before.dbu} um against {after.dbu} um")

    masks = {name.split(".")[0] for name in names.values()}
    unknown = [name for name in args.held if name not in masks]
    if unknown:
        raise Fault(f"held layer {', '.join(unknown)} is not a layer of the kit")

    report.append(f"before    {args.before}  sha256 {sha256(args.before)}")
    report.append(f"after     {args.after}  sha256 {sha256(args.after)}")
    report.append(f"top cell  {before_top.name}, database unit {before.dbu} um")
    report.append(f"held      {' '.join(args.held)}")
    report.append(f"routing   {' '.join(name for name in ROUTING if name not in args.held)}")
    report.append("base      every other layer")
    report.append("")

    layers_before = drawn(before, before_top)
    layers_after = drawn(after, after_top)
    keys = sorted(set(layers_before) | set(layers_after))

    # Layers present in one stream only are given an empty layer in the other, so that their XOR
    # is the whole layer. This must be done before the workers fork.
    for key in keys:
        before.layer(*key)
        after.layer(*key)

    keys.sort(key=lambda key: -(cost(before, key) + cost(after, key)))
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads, mp_context=context) as pool:
        results = {key: (area, count) for key, area, count in pool.map(xor, keys)}

    order = {}
    for key, name in names.items():
        order.setdefault(name.split(".")[0], len(order))

    rows = []
    for key in keys:
        name = names.get(key)
        if name is None:
            mask = next((known.split(".")[0] for (layer, _), known in names.items() if layer == key[0]), f"L{key[0]}")
            purpose = f"datatype {key[1]}"
        else:
            mask, purpose = (name.split(".", 1) + ["drawing"])[:2]
        kind = "held" if mask in args.held else "routing" if mask in ROUTING else "base"
        area, count = results[key]
        if key not in layers_before:
            state = "only in after"
        elif key not in layers_after:
            state = "only in before"
        else:
            state = "changed" if count else "unchanged"
        rows.append((order.get(mask, len(order)), key, mask, purpose, kind, state, area, count))
    rows.sort()

    changed = [row for row in rows if row[5] != "unchanged"]
    unchanged = [row for row in rows if row[5] == "unchanged"]
    heading = f"{'mask':<12}{'layer':<9}{'purpose':<13}{'class':<9}{'state':<16}{'XOR area um2':>16}{'shapes':>10}"
    report.append(f"Changed layers: {len(changed)}")
    report.append(heading)
    for _, key, mask, purpose, kind, state, area, count in changed:
        report.append(f"{mask:<12}{key[0]}/{key[1]:<{8 - len(str(key[0]))}}{purpose:<13}{kind:<9}{state:<16}{area:>16.3f}{count:>10}")
    report.append("")
    report.append(f"Unchanged layers: {len(unchanged)}")
    report.append(heading[:43].rstrip())
    for _, key, mask, purpose, kind, state, area, count in unchanged:
        report.append(f"{mask:<12}{key[0]}/{key[1]:<{8 - len(str(key[0]))}}{purpose:<13}{kind:<9}")
    report.append("")
    report.append("Labels are not compared, since they make no mask.")
    report.append(f"Compared {len(rows)} layers in {time.time() - started:.0f} s with {args.threads} processes.")
    report.append("")

    def listed(selection):
        return ", ".join(f"{row[2]} {row[1][0]}/{row[1][1]}" for row in selection)

    def layers(count):
        return f"{count} layer{'' if count == 1 else 's'}"

    faults = [row for row in changed if row[4] != "routing"]
    if faults:
        return (f"MASKS FAIL: {layers(len(faults))} of the base or held masks changed ({listed(faults)}); "
                f"{layers(len(changed))} changed in all")
    if changed:
        return f"MASKS PASS: {layers(len(changed))} changed ({listed(changed)}), base and held layers unchanged"
    return "MASKS PASS: 0 layers changed, base and held layers unchanged"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--held", default="Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.held = args.held.split()

    # A report left from an earlier run must never stand for this one.
    if os.path.exists(args.report):
        os.remove(args.report)

    report = ["Mask check of a metal-only change", ""]
    try:
        verdict = compare(args, kit_layers(args.layers), report)
    except Fault as fault:
        verdict = f"MASKS FAIL: {fault}"
    except Exception as error:
        verdict = f"MASKS FAIL: the check did not finish ({type(error).__name__}: {error})"

    report.append(verdict)
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if verdict.startswith("MASKS PASS: ") else 1)


if __name__ == "__main__":
    main()
