#!/usr/bin/env python3
"""Pins, wire length per layer and vias of the nets that an ECO touched, before and after."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_entries(path, names):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco wires: {path} has no NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"eco wires: {path} has no units")
    found = {}
    for match in re.finditer(r"\n    - (\S+)(.*?);", text[start:end], re.S):
        if match.group(1) in names:
            found[match.group(1)] = match.group(2)
    return found, int(units.group(1))


def measure(entry, units):
    head, _, routing = entry.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    lengths = {}
    vias = {}
    for piece in re.split(r"\bNEW\b", routing):
        piece = piece.split("+")[0].strip()
        if not piece:
            continue
        layer = piece.split()[0]
        points = POINT.findall(piece)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        tail = POINT.sub(" ", piece).split()[1:]
        for word in tail:
            if word.startswith("Via") or word.startswith("TopVia"):
                vias[word] = vias.get(word, 0) + 1
    return pins, {layer: length / units for layer, length in lengths.items()}, vias


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
before, units_before = net_entries(args.before, names)
after, units_after = net_entries(args.after, names)
lines = []
for name in names:
    if name not in after:
        sys.exit(f"eco wires: {name} is not in {args.after}")
    for label, entries, units in (("before", before, units_before), ("after", after, units_after)):
        if name not in entries:
            lines.append(f"{name:24s} {label:6s} (no such net)")
            continue
        pins, lengths, vias = measure(entries[name], units)
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        via_text = ", ".join(f"{via} {count}" for via, count in sorted(vias.items()))
        total = sum(lengths.values())
        pin_text = " ".join(f"{inst}/{pin}" for inst, pin in pins)
        lines.append(f"{name:24s} {label:6s} {total:7.1f} um  [{layers}]  vias [{via_text}]  pins {pin_text}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
