#!/usr/bin/env python3
"""Drivers of the static trees' nets to enlarge in the ECO, from the noise report of the final database."""

import argparse
import os
import re
import subprocess
import sys

FAMILY = re.compile(r"^(sg13g2_(?:buf|inv))_(\d+)$")
SIZES = (1, 2, 4, 8, 16)
TREE_KINDS = {"reset", "test_mode", "scan_en"}
COLUMNS = ("net", "kind", "tree", "driver", "driver_instance", "ratio", "level")


class InputError(Exception):
    pass


def read_tsv(path):
    if not os.path.isfile(path):
        raise InputError(f"noise table missing: {path}")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}:1: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = {column: fields[index[column]] for column in COLUMNS}
        try:
            row["ratio"] = float(row["ratio"])
        except ValueError:
            raise InputError(f"{path}:{number}: ratio {row['ratio']!r} is not a number")
        if row["net"] in rows:
            raise InputError(f"{path}:{number}: net {row['net']} listed twice")
        row["kinds"] = set(row["kind"].split(" (")[0].split("+"))
        rows[row["net"]] = row
    if not rows:
        raise InputError(f"{path}: no nets")
    return rows


def read_router(path):
    """The router's own crosstalk check: (count of nets found before its repair, count flagged after
    it, worst flagged net with its share of the supply), or None where it was not run."""
    if not os.path.isfile(path):
        raise InputError(f"router check missing: {path}")
    found = None
    flagged = None
    worst = None
    resized = []
    left = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["not", "run"]:
                return None
            if words[0] in ("found", "flagged") and len(words) == 2 and words[1].isdigit():
                if words[0] == "found":
                    found = int(words[1])
                else:
                    flagged = int(words[1])
            elif words[0] == "resize" and len(words) == 5 and FAMILY.match(words[2]):
                resized.append((words[1], words[2], words[3], words[4]))
            elif words[0] == "left" and len(words) in (2, 4) and words[1].isdigit():
                left = (int(words[1]), words[2] if len(words) == 4 else None)
            elif words[0] == "worst" and len(words) == 3:
                try:
                    worst = (words[1], float(words[2]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if found is None or flagged is None or (flagged > 0) != (worst is not None) or left is None:
        raise InputError(f"{path}: wants lines 'found COUNT', 'flagged COUNT', with a flagged count over 0 "
                         f"'worst NET SHARE', and 'left COUNT'")
    return found, flagged, worst, resized, left


def probe(arguments, pairs):
    """Worst ratio over corners and levels of each (net, cell), with the driver replaced by cell."""
    if not pairs:
        return {}
    command = [sys.executable, arguments.noise_script, "--def", arguments.def_path,
               "--thresholds", arguments.thresholds, "--jobs", str(arguments.jobs)]
    for item in arguments.spef:
        command += ["--spef", item]
    for net, cell in pairs:
        command += ["--probe", f"{net}={cell}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode not in (0, 1):
        raise InputError(f"the noise estimate failed (exit {result.returncode}): {result.stderr.strip()[-400:]}")
    ratios = {}
    corners = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "probe":
            continue
        if len(words) != 7:
            raise InputError(f"unparsed probe line: {line}")
        key = (words[1], words[2])
        try:
            value = float(words[6])
        except ValueError:
            raise InputError(f"unparsed probe line: {line}")
        ratios[key] = max(ratios.get(key, 0.0), value)
        corners.setdefault(key, set()).add(words[3])
    expected = len(arguments.spef)
    for pair in pairs:
        if len(corners.get(pair, ())) != expected:
            raise InputError(f"the noise estimate gave {len(corners.get(pair, ()))} of {expected} corners "
                             f"for {pair[0]} with {pair[1]}")
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="noise report table of the final database")
    parser.add_argument("--def", dest="def_path", required=True, help="final database's DEF")
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--router", required=True, help="result of the router's crosstalk check")
    parser.add_argument("--target", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--noise-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "noise_report.py"))
    arguments = parser.parse_args()

    rows = read_tsv(arguments.tsv)
    router = read_router(arguments.router)
    # The spare flops' reset pins are tied, and their tie nets belong to no tree
    static = {net: row for net, row in rows.items() if row["kinds"] & TREE_KINDS and "clock" not in row["kinds"]}
    trees = {net: row for net, row in static.items() if row["tree"] != "tie cells"}
    if not trees:
        raise InputError(f"{arguments.tsv}: no net of a reset, test_mode or scan_en tree")

    warnings = []
    notes = ["# Tree drivers for the ECO's first round, one instance and its new master a line",
             f"# From {arguments.tsv}: {len(trees)} tree nets, target {arguments.target:g} of the threshold"]
    ties = sorted(net for net in static if net not in trees and static[net]["ratio"] > arguments.target)
    if ties:
        notes.append(f"# Tie nets over the target, which are no tree nets: {' '.join(ties)}")
        warnings.append(f"{len(ties)} tie nets of spare flops are over the target and not listed")
    chosen = {net: "estimate" for net, row in trees.items() if row["ratio"] > arguments.target}
    if router is None:
        notes.append("# The router's crosstalk check was not run")
        warnings.append("the router's crosstalk check was not run, so the list rests on our estimate alone")
    else:
        found, flagged, worst, resized, left = router
        if worst is None:
            notes.append(f"# The router's crosstalk check finds {found} nets ahead of its repair, which "
                         f"leaves none flagged")
        else:
            notes.append(f"# The router's crosstalk check finds {found} nets ahead of its repair and flags "
                         f"{flagged} after it, naming only the worst, {worst[0]} at {worst[1]:g} of the supply")
            notes.append(f"# Sized up one net at a time as the router named them: {len(resized)} drivers, "
                         f"{left[0]} nets left flagged")
            if left[0]:
                warnings.append(f"the router still flags {left[0]} nets, the worst {left[1]}, after {len(resized)} sizings")

    # Sizes up to 16 in the driver's own family
    candidates = {}
    entries = []
    for net in sorted(chosen, key=lambda name: -trees[name]["ratio"]):
        row = trees[net]
        match = FAMILY.match(row["driver"])
        source = "" if chosen[net] == "estimate" else ", named by the router"
        described = f"{net} at {row['ratio']:.2f} held {row['level']} ({row['driver_instance']}, {row['driver']}{source})"
        if not match or row["driver_instance"] == "port":
            entries.append((net, described, None, None))
            continue
        larger = [f"{match.group(1)}_{size}" for size in SIZES if size > int(match.group(2))]
        candidates[net] = larger
        entries.append((net, described, row["driver_instance"], larger))
    ratios = probe(arguments, [(net, cell) for net, cells in candidates.items() for cell in cells])

    lines = list(notes)
    listed = 0
    short = 0
    for net, described, instance, larger in entries:
        if instance is None:
            lines.append(f"# {described}: no larger size in its family, not listed")
            warnings.append(f"{net}: its driver {trees[net]['driver']} has no larger size in its family")
            short += 1
            continue
        if not larger:
            lines.append(f"# {described}: already the largest size, not listed")
            warnings.append(f"{net}: its driver {instance} is already {trees[net]['driver']}")
            short += 1
            continue
        if chosen[net] == "router" and trees[net]["ratio"] <= arguments.target:
            master = larger[0]
        else:
            master = next((cell for cell in larger if ratios[(net, cell)] <= arguments.target), None)
        if master is None:
            master = larger[-1]
            lines.append(f"# {described}: {ratios[(net, master)]:.2f} with {master}, still over the target")
            warnings.append(f"{net} stays at {ratios[(net, master)]:.2f} of its threshold with {master}")
            short += 1
        else:
            lines.append(f"# {described}: {ratios[(net, master)]:.2f} with {master}")
        lines.append(f"{instance} {master}")
        listed += 1

    # The router's sizings, where they go further than the estimate's
    if router is not None:
        masters = {}
        for line in lines:
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                masters[words[0]] = words[1]
        for instance, master, net, share in router[3]:
            size = int(FAMILY.match(master).group(2))
            if instance in masters and int(FAMILY.match(masters[instance]).group(2)) >= size:
                continue
            if instance in masters:
                lines = [item for item in lines if item.split()[:1] != [instance]]
            else:
                listed += 1
            masters[instance] = master
            lines.append(f"# {net} named by the router at {share} of the supply")
            lines.append(f"{instance} {master}")

    with open(arguments.out + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    for warning in warnings:
        print(f"tree drivers: WARNING {warning}", file=sys.stderr)
    print(f"tree drivers: {len(chosen)} tree nets to mend, {listed} drivers listed in {arguments.out}, "
          f"{short} short of {arguments.target:g}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"tree drivers: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
