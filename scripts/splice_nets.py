#!/usr/bin/env python3
"""Copy the routed entries of some nets from one DEF into another, leaving every other line as it is."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def nets_section(lines, path):
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [i for i, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"splice: {path} has no single NETS section")
    return starts[0], ends[0]


def entries(lines, start, end, path):
    found = {}
    order = []
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"splice: unparsed line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice: net {match.group(1)} of {path} does not end")
        found[match.group(1)] = lines[first:index + 1]
        order.append(match.group(1))
        index += 1
    return found, order


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("routed")
parser.add_argument("out")
parser.add_argument("nets", nargs="+")
args = parser.parse_args()

base = open(args.base).read().splitlines(keepends=True)
routed = open(args.routed).read().splitlines(keepends=True)
base_start, base_end = nets_section(base, args.base)
routed_start, routed_end = nets_section(routed, args.routed)
base_nets, base_order = entries(base, base_start, base_end, args.base)
routed_nets, _ = entries(routed, routed_start, routed_end, args.routed)

body = []
replaced = set()
for name in base_order:
    if name in args.nets:
        if name not in routed_nets:
            sys.exit(f"splice: {name} is not in {args.routed}")
        body += routed_nets[name]
        replaced.add(name)
    else:
        body += base_nets[name]

added = [name for name in args.nets if name not in replaced]
for name in added:
    if name not in routed_nets:
        sys.exit(f"splice: {name} is not in {args.routed}")
    body += routed_nets[name]
for name in args.nets:
    if not any(line.lstrip().startswith("+ ROUTED") for line in routed_nets[name]):
        sys.exit(f"splice: {name} has no routing in {args.routed}")

header = f"NETS {len(base_order) + len(added)} ;\n"
with open(args.out, "w") as handle:
    handle.writelines(base[:base_start] + [header] + body + base[base_end:])
print(f"splice: {len(replaced)} nets replaced, {len(added)} added, {len(base_order) - len(replaced)} kept")
