#!/usr/bin/env python3
"""Size rule for the cells of the static trees (resets, rst_n, scan_en, test_mode) from a routed release."""

import argparse
import math
import os
import re
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noise_report  # noqa: E402
from noise_report import CheckError  # noqa: E402

SIZES = (1, 2, 4, 8, 16)
STATIC_KINDS = ("reset", "scan_en", "test_mode")

# Release target of make noise-report is 0.5 of the threshold. The rule aims at 0.3, because the
# estimate leaves out distributed wire, timing windows and what a buffer passes on, and the router's
# own check put a release 1.3 reset net at 0.81 of the supply where ours put it at 0.11 of the
# threshold. Each net is also judged as if its wire coupled like the 95th percentile of the trees'
# nets per um, since the layout that the rule is used on is routed after the sizes are chosen.
TARGET_RATIO = 0.3
COUPLING_PERCENTILE = 95
COUPLING_MIN_LENGTH = 20.0

# Slew at the loads at the slow corner, as a share of the library's max_transition (2.5 ns), with the
# input taken at that same limit. The resets must reach their flops within one core cycle for the
# recovery checks, so a tree stage may not take much more than strong cells gave it.
SLEW_SHARE = 0.3
CAPACITANCE_SHARE = 0.8

# Leaf nets, which drive no other tree cell, are judged on their own extracted coupling at a third
# of the release target, and take size 2 at least. Where a length class has a few nets over that
# at its size, the ECO's first round enlarges them. Inner nets keep the rule above: the router's own
# check flagged 39 nets of release 1.5's first layout with inner nets at size 4, and 6 with every
# inner net at size 8, whatever the leaves were.
LEAF_TARGET = 0.15
LEAF_SMALLEST = 2
LEAF_COVER = 0.97
LEAF_LENGTHS = (100.0, 200.0, 400.0)

LENGTH_STEP = 5.0
LOAD_STEP = 1.0

# A box holds only where every net up to a fifth longer and heavier than its edges passes too, so
# that a net that the next layout places just beyond the edge is covered.
ROOM = 1.2

# Release 1.3's trees (run full-13) drove 10 of their 13 nets of 200 to 240 um with buf_8, and most
# longer ones with size 8 or 16. Its router flagged six nets at the ECO and named only an inv_8 on
# 659 um, so nets over 200 um take size 8 at least here too, which costs about 330 um2 on release 1.4.
WEAK_LENGTH = 200.0


# Placement and pin positions

def read_lef(paths):
    """Macro size and pin centres in um."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF not found: {path}")
        macro = pin = None
        in_port = False
        box = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    box = None
                elif words[0] == "PORT" and pin:
                    in_port = True
                elif words[0] == "RECT" and in_port:
                    values = [float(word) for word in words[1:5]]
                    low_x, high_x = sorted(values[0::2])
                    low_y, high_y = sorted(values[1::2])
                    box = [low_x, low_y, high_x, high_y] if box is None else \
                        [min(box[0], low_x), min(box[1], low_y), max(box[2], high_x), max(box[3], high_y)]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if box:
                        macro["pins"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    pin = None
                    in_port = False
                elif words[0] == "END" and in_port and len(words) == 1:
                    in_port = False
    return macros


def orient(x, y, width, height, orientation):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def read_placement(path):
    """Instance origin and orientation, and port positions, in um."""
    places = {}
    ports = {}
    units = 1000.0
    section = None
    statement = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    position = statement.index(keyword)
                    x = float(statement[position + 2]) / units
                    y = float(statement[position + 3]) / units
                    name = noise_report.unescape(statement[1])
                    if section == "COMPONENTS":
                        places[name] = (x, y, statement[position + 5])
                    else:
                        ports[name] = (x, y)
                    break
            statement = []
    if not places:
        raise CheckError(f"{path}: no placed components")
    return places, ports


def pin_position(instance, pin, components, places, macros):
    cell = components[instance]
    if cell not in macros or instance not in places:
        raise CheckError(f"{instance} ({cell}): no LEF macro or no placement")
    macro = macros[cell]
    if pin not in macro["pins"]:
        raise CheckError(f"{cell}: pin {pin} has no shape in the LEF")
    x, y, orientation = places[instance]
    width, height = macro["size"]
    local_x, local_y = orient(*macro["pins"][pin], width, height, orientation)
    return x + local_x, y + local_y


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# Candidates

def family_and_size(cell_name):
    match = re.fullmatch(r"sg13g2_(buf|inv)_(\d+)", cell_name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def slowest_transition(library, cell_name, slew, load):
    cell = library["cells"][cell_name]
    worst = 0.0
    for name in noise_report.output_pins(cell):
        for arc in cell["pins"][name]["arcs"]:
            for key in ("rise_transition", "fall_transition"):
                if key in arc:
                    worst = max(worst, noise_report.interpolate(arc[key], slew, load))
    return worst


def read_limits(path):
    """max_transition and max_capacitance of each cell's output, from the slow Liberty."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        library = noise_report.parse_liberty_groups(handle.read(), path)
    default_transition = float(library["attrs"].get("default_max_transition", "nan"))
    default_capacitance = float(library["attrs"].get("default_max_capacitance", "nan"))
    limits = {}
    cells = {cell["args"][0] for cell in library["groups"] if cell["kind"] == "cell"}
    for cell in library["groups"]:
        if cell["kind"] != "cell" or not re.fullmatch(r"sg13g2_(buf|inv)_\d+", cell["args"][0]):
            continue
        for pin in cell["groups"]:
            if pin["kind"] == "pin" and pin["attrs"].get("direction") == "output":
                limits[cell["args"][0]] = (float(pin["attrs"].get("max_transition", default_transition)),
                                           float(pin["attrs"].get("max_capacitance", default_capacitance)))
    for family in ("buf", "inv"):
        for size in SIZES:
            name = f"sg13g2_{family}_{size}"
            if name not in limits or any(math.isnan(value) for value in limits[name]):
                raise CheckError(f"{path}: no max_transition or max_capacitance for {name}")
    return limits, cells


# Tree nets

def is_tree_cell(instance):
    return instance.startswith("clkbuf_") or instance.endswith("_inverter")


def tree_nets(covered, components, library):
    """Nets driven by a cell that the tree builder placed (clkbuf_*) or by a port tree's root inverter."""
    # A tree cell that the Liberty lacks drives no net that the estimate can see, so it is refused here
    for instance, cell_name in components.items():
        if is_tree_cell(instance) and cell_name not in library["cells"]:
            raise CheckError(f"tree cell {instance} is a {cell_name}, which the Liberty files do not hold")
    chosen = {}
    for net, entry in covered.items():
        kinds = entry["kinds"] & set(STATIC_KINDS)
        source = entry["driver"]
        if not kinds or source is None:
            continue
        instance, _, cell_name = source
        if not is_tree_cell(instance):
            continue
        family, size = family_and_size(cell_name)
        if family is None:
            raise CheckError(f"{net}: tree cell {instance} is a {cell_name}, not a buffer or inverter of the kit")
        if "clock" in entry["kinds"]:
            raise CheckError(f"{net}: tree cell {instance} drives a clock net as well")
        polarity = noise_report.unary_polarity(library["cells"][cell_name])
        if polarity != (1 if family == "buf" else -1):
            raise CheckError(f"{net}: {cell_name} is not a {family} by its Liberty function")
        chosen[net] = {"kind": next(kind for kind in STATIC_KINDS if kind in kinds), "family": family,
                       "size": size, "instance": instance}
    return chosen


def levels_to_judge(kind, entry):
    held = sorted(entry["levels"])
    if kind in ("scan_en", "test_mode"):
        return [0, 1]
    return held


def level_context(context, net, level, fallbacks):
    """The context with the net held at level, and a threshold from the other level where none is characterized."""
    entry = dict(context["covered"][net], levels={level})
    covered = dict(context["covered"])
    covered[net] = entry
    thresholds = context["thresholds"]
    for _, pin, cell in entry["loads"]:
        for corner in noise_report.CORNERS:
            key = (corner, cell, pin, level)
            other = (corner, cell, pin, 1 - level)
            if key not in thresholds and other in thresholds:
                if thresholds is context["thresholds"]:
                    thresholds = dict(thresholds)
                thresholds[key] = thresholds[other]
                fallbacks.add((cell, pin, level))
    return dict(context, covered=covered, thresholds=thresholds)


# Work shared with the worker processes

STATE = {}


def start_worker(state):
    STATE.update(state)


def judge(net):
    context = STATE["context"]
    parsed = STATE["parsed"]
    loaded = STATE["loaded"]
    limits = STATE["limits"]
    tree = STATE["trees"][net]
    entry = context["covered"][net]
    slow = loaded["slow"]
    fallbacks = set()
    load_pf = parsed["slow"]["totals"].get(net, 0.0) * 1e12 + context["pin_load"].get(net, 0.0)
    ratios = {}
    slews = {}
    for size in SIZES:
        cell_name = f"sg13g2_{tree['family']}_{size}"
        transition_limit, capacitance_limit = limits[cell_name]
        slews[size] = slowest_transition(slow, cell_name, SLEW_SHARE * transition_limit, load_pf)
        if load_pf > CAPACITANCE_SHARE * capacitance_limit:
            slews[size] = math.inf
        for level in levels_to_judge(tree["kind"], entry):
            local = level_context(context, net, level, fallbacks)
            worst = 0.0
            for corner in parsed:
                result = noise_report.estimate(net, corner, parsed[corner], loaded[corner], local, level,
                                               driver_override=cell_name)
                limit, _ = noise_report.net_threshold(local["covered"][net], corner, local, level)
                if result is not None:
                    worst = max(worst, result["peak"] / limit)
            ratios[(size, level)] = worst
    details = parsed["slow"]["details"].get(net)
    coupling = 0.0
    if details:
        names = parsed["slow"]["names"]
        for first, second, value in details["couplings"]:
            mine = noise_report.node_net(first, names, context["pin_net"], context["port_net"])
            other = noise_report.node_net(second if mine == net else first, names, context["pin_net"],
                                          context["port_net"])
            if other != net:
                coupling += value
    return net, ratios, slews, load_pf, coupling, fallbacks


# Rule

def passes(row, size):
    transition_limit = STATE_LIMITS[f"sg13g2_{row['family']}_{size}"][0]
    if row["slews"][size] > SLEW_SHARE * transition_limit:
        return False
    return all(row["scaled"][(size, level)] <= TARGET_RATIO for level in row["levels"])


STATE_LIMITS = {}


def best_box(rows, size, earlier, longest):
    """Largest (length, load) box in which every net passes at size, counted by nets that it newly takes."""
    lengths = sorted({math.ceil(row["hpwl"] / LENGTH_STEP) * LENGTH_STEP for row in rows} - {0.0})
    lengths = [length for length in lengths if length <= longest]
    loads = sorted({math.ceil(row["pin_load_ff"] / LOAD_STEP) * LOAD_STEP for row in rows})
    failing = [row for row in rows if not passes(row, size)]
    best = None
    for length in lengths:
        blocked = [row["pin_load_ff"] for row in failing if row["hpwl"] <= ROOM * length]
        ceiling = min(blocked, default=math.inf)
        allowed = [load for load in loads if ROOM * load < ceiling]
        if not allowed:
            continue
        load = allowed[-1]
        taken = [row for row in rows if row["hpwl"] <= length and row["pin_load_ff"] <= load
                 and not any(row["hpwl"] <= other[0] and row["pin_load_ff"] <= other[1] for other in earlier)]
        score = (sum(row["saving"][size] for row in taken), len(taken), length * load)
        if best is None or score > best[0]:
            best = (score, length, load, taken)
    return best


def single_strength_holds(rows, length, load):
    """Size 1 only where it passes with every net scaled to the largest coupling per um that the trees have."""
    largest = max(row["coupling_ff"] / row["length"] for row in rows if row["length"] >= COUPLING_MIN_LENGTH)
    for row in rows:
        if row["hpwl"] > ROOM * length or row["pin_load_ff"] > ROOM * load:
            continue
        own = row["coupling_ff"] / row["length"] if row["length"] >= COUPLING_MIN_LENGTH else largest
        scale = max(1.0, largest / max(own, largest / 10))
        if any(row["ratios"][(1, level)] * scale > TARGET_RATIO for level in row["levels"]):
            return False
    return True


def leaf_passes(row, size):
    transition_limit = STATE_LIMITS[f"sg13g2_{row['family']}_{size}"][0]
    if row["slews"][size] > SLEW_SHARE * transition_limit:
        return False
    return all(row["ratios"][(size, level)] <= LEAF_TARGET for level in row["levels"])


def pick_row(row, rule):
    for length, load, size in rule:
        if row["hpwl"] <= length and row["pin_load_ff"] <= load:
            return length, load, size
    return None, None, 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files, for pin positions and areas")
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--run", required=True, help="run name and commit for the heading")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--rows", help="per-net table")
    parser.add_argument("--summary", help="counts, area and predicted ratios")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in noise_report.CORNERS or not path:
            raise CheckError(f"--spef wants CORNER=FILE: {item}")
        if not os.path.isfile(path):
            raise CheckError(f"parasitics file missing: {path}")
        spefs[corner] = path
    if set(spefs) != set(noise_report.CORNERS):
        raise CheckError(f"--spef is needed for each of {', '.join(noise_report.CORNERS)}")
    if not arguments.lef:
        raise CheckError("no --lef given")

    # Layout, libraries and thresholds
    layout = argparse.Namespace(def_path=arguments.def_path, liberty_dir=arguments.liberty_dir,
                                corners=list(noise_report.CORNERS), jobs=min(3, arguments.jobs))
    loaded, components, nets, covered, driver, pin_net, port_net, pin_load = noise_report.load_layout(layout)
    trees = tree_nets(covered, components, loaded["slow"])
    if not trees:
        raise CheckError(f"{arguments.def_path}: no static tree nets")
    thresholds, resistances = noise_report.read_thresholds(arguments.thresholds)
    limits, standard_cells = read_limits(os.path.join(arguments.liberty_dir, "sg13g2_stdcell_slow_1p08V_125C.lib"))
    STATE_LIMITS.update(limits)
    macros = read_lef(arguments.lef)
    places, port_places = read_placement(arguments.def_path)

    context = {"covered": covered, "nets": nets, "driver": driver, "pin_net": pin_net, "port_net": port_net,
               "pin_load": pin_load, "thresholds": thresholds, "tie_resistance": resistances,
               "netlist_cells": standard_cells}
    with ProcessPoolExecutor(max_workers=min(3, arguments.jobs)) as pool:
        jobs = [(spefs[corner], set(trees), {}) for corner in noise_report.CORNERS]
        parsed = dict(zip(noise_report.CORNERS, pool.map(noise_report.read_spef_job, jobs)))
    for net in trees:
        if nets[net]["lengths"] and net not in parsed["slow"]["details"]:
            raise CheckError(f"{net} is routed but has no parasitics in {spefs['slow']}")

    # Every net at every candidate size
    state = {"context": context, "parsed": parsed, "loaded": loaded, "limits": limits, "trees": trees}
    with ProcessPoolExecutor(max_workers=arguments.jobs, initializer=start_worker, initargs=(state,)) as pool:
        results = list(pool.map(judge, sorted(trees), chunksize=16))

    areas = {f"sg13g2_{family}_{size}": macros[f"sg13g2_{family}_{size}"]["size"][0]
             * macros[f"sg13g2_{family}_{size}"]["size"][1] for family in ("buf", "inv") for size in SIZES}
    fallbacks = set()
    rows = []
    for net, ratios, slews, load_pf, coupling, used in results:
        fallbacks |= used
        tree = trees[net]
        entry = covered[net]
        points = []
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                if pin not in port_places:
                    raise CheckError(f"{net}: port {pin} is not placed")
                points.append(port_places[pin])
            else:
                points.append(pin_position(instance, pin, components, places, macros))
        length = sum(nets[net]["lengths"].values())
        rows.append({"net": net, "kind": tree["kind"], "family": tree["family"], "size": tree["size"],
                     "tree": " / ".join(sorted(entry["trees"])), "levels": levels_to_judge(tree["kind"], entry),
                     "hpwl": half_perimeter(points), "pin_load_ff": pin_load[net] * 1e3,
                     "load_ff": load_pf * 1e3, "length": length, "coupling_ff": coupling * 1e15,
                     "ratios": ratios, "slews": slews})

    # Leaves: nets whose loads hold no tree cell
    tree_drivers = {trees[net]["instance"] for net in trees}
    for row in rows:
        row["leaf"] = not any(instance in tree_drivers for instance, _ in nets[row["net"]]["pins"]
                              if instance != trees[row["net"]]["instance"])

    # Coupling per um at the high percentile
    per_um = sorted(row["coupling_ff"] / row["length"] for row in rows if row["length"] >= COUPLING_MIN_LENGTH)
    if len(per_um) < 20:
        raise CheckError(f"only {len(per_um)} tree nets of {COUPLING_MIN_LENGTH:.0f} um or more")
    high = per_um[min(len(per_um) - 1, math.ceil(COUPLING_PERCENTILE / 100 * len(per_um)) - 1)]
    for row in rows:
        own = row["coupling_ff"] / row["length"] if row["length"] >= COUPLING_MIN_LENGTH else high
        # A net with next to no coupling of its own is scaled ten times at most
        row["scale"] = max(1.0, high / max(own, high / 10))
        row["scaled"] = {key: value * row["scale"] for key, value in row["ratios"].items()}
        row["saving"] = {size: areas[f"sg13g2_{row['family']}_16"] - areas[f"sg13g2_{row['family']}_{size}"]
                         for size in SIZES}

    # Boxes for sizes 1 to 8, the smallest first, two at most for each size
    rule = []
    for size in SIZES[:-1]:
        for _ in range(2):
            found = best_box(rows, size, [(length, load) for length, load, _ in rule],
                             WEAK_LENGTH if size < 8 else math.inf)
            if found is None or not found[3]:
                break
            _, length, load, taken = found
            if size == 1 and not single_strength_holds(rows, length, load):
                break
            rule.append((length, load, size))
    longest = math.ceil(max(row["hpwl"] for row in rows) / LENGTH_STEP) * LENGTH_STEP
    heaviest = math.ceil(max(row["pin_load_ff"] for row in rows) / LOAD_STEP) * LOAD_STEP
    rule.append((longest, heaviest, 16))
    for row in rows:
        row["row"] = pick_row(row, rule)
        row["new"] = row["row"][2]
        if not passes(row, row["new"]) and row["new"] != 16:
            raise CheckError(f"{row['net']} fails at the size that the rule gives it")

    # Leaf rule, by length class
    leaf_rule = []
    leaves = [row for row in rows if row["leaf"]]
    shorter = 0.0
    for longest_leaf in LEAF_LENGTHS:
        members = [row for row in leaves if shorter < row["hpwl"] <= longest_leaf]
        shorter = longest_leaf
        if not members:
            continue
        for size in [size for size in SIZES if size >= LEAF_SMALLEST]:
            passing = [row for row in members if leaf_passes(row, size)]
            if len(passing) >= LEAF_COVER * len(members):
                break
        heaviest_leaf = math.ceil(max(row["pin_load_ff"] for row in members) / LOAD_STEP) * LOAD_STEP
        leaf_rule.append((longest_leaf, heaviest_leaf, size))
    for row in rows:
        if row["leaf"]:
            row["row"] = pick_row(row, leaf_rule)
            row["new"] = row["row"][2]
    leaf_short = [row for row in leaves if not leaf_passes(row, row["new"])]

    write_rule(arguments, rule, rows, high, fallbacks, leaf_rule, leaves, leaf_short)
    if arguments.rows:
        write_rows(arguments.rows, rows)
    summary = summarize(rows, rule, areas, high, fallbacks)
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as handle:
            handle.write(summary)
    sys.stdout.write(summary)
    return 0


def write_rule(arguments, rule, rows, high, fallbacks, leaf_rule, leaves, leaf_short):
    lines = [f"# Generated by scripts/static_tree_rule.py from run {arguments.run}.",
             "# A static tree cell whose output net has pin HPWL <= LENGTH_UM and pin load <= LOAD_FF may take",
             "# SIZE in its own family; the first matching row wins, and a net that no row matches keeps 16.",
             f"# Each of the {len(rows)} tree nets that a row takes stays under {TARGET_RATIO} of its threshold "
             f"with its coupling at {high:.3f} fF/um",
             f"# (the {COUPLING_PERCENTILE}th percentile of the trees' nets), against the release target of 0.5, "
             "because the estimate",
             "# leaves out distributed wire and timing windows and the router's own check put a release 1.3 net",
             "# at 0.81 of the supply that ours put at 0.11 of its threshold.",
             f"# Slew at the loads stays under {SLEW_SHARE} of max_transition at the slow corner, and nets over "
             f"{WEAK_LENGTH:.0f} um take 8 at least.",
             "# scan_en and test_mode nets are judged held low and held high."]
    if fallbacks:
        lines.append("# No threshold is characterized at the other held level for "
                     + ", ".join(f"{cell}/{pin} held {level}" for cell, pin, level in sorted(fallbacks)) + ",")
        lines.append("# so the threshold of the level that the net holds in the functional mode is used there.")
    lines.append("set static_tree_sizes {")
    for length, load, size in rule:
        lines.append(f"    {{{length:g} {load:g} {size}}}")
    lines.append("}")
    lines += [f"# Leaf nets, which drive no other tree cell, take the rows below instead. Each row's size keeps at least",
              f"# {LEAF_COVER:.0%} of its length class's {len(leaves)} leaf nets under {LEAF_TARGET} of the threshold "
              f"with their own coupling, and size {LEAF_SMALLEST} at least;",
              f"# {len(leaf_short)} leaf nets of release 1.4 would be over that, which the ECO's first round enlarges "
              "where they pass 0.5."]
    lines.append("set static_leaf_sizes {")
    for length, load, size in leaf_rule:
        lines.append(f"    {{{length:g} {load:g} {size}}}")
    lines.append("}")
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rows(path, rows):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("net\tkind\ttree\tcell\tnew_size\thpwl_um\tpin_load_fF\tload_fF\tlength_um\tcoupling_fF\tscale\t"
                     + "\t".join(f"ratio_{size}_{level}" for size in SIZES for level in (0, 1))
                     + "\t" + "\t".join(f"slew_{size}_ns" for size in SIZES) + "\n")
        for row in sorted(rows, key=lambda item: (item["kind"], item["net"])):
            handle.write("\t".join([row["net"], row["kind"], row["tree"], f"{row['family']}_{row['size']}",
                                    str(row["new"]), f"{row['hpwl']:.1f}", f"{row['pin_load_ff']:.2f}",
                                    f"{row['load_ff']:.2f}", f"{row['length']:.1f}", f"{row['coupling_ff']:.2f}",
                                    f"{row['scale']:.2f}"]
                                   + [f"{row['ratios'][(size, level)]:.3f}" if (size, level) in row["ratios"] else "-"
                                      for size in SIZES for level in (0, 1)]
                                   + [f"{row['slews'][size]:.3f}" for size in SIZES]) + "\n")


def summarize(rows, rule, areas, high, fallbacks):
    lines = [f"static tree rule: {len(rows)} tree nets, coupling {high:.3f} fF/um at the "
             f"{COUPLING_PERCENTILE}th percentile (median "
             f"{statistics.median(row['coupling_ff'] / row['length'] for row in rows if row['length'] >= COUPLING_MIN_LENGTH):.3f})",
             f"{'length um':>10}{'load fF':>9}{'size':>6}{'buf':>6}{'inv':>6}"]
    for length, load, size in rule:
        count = {family: sum(1 for row in rows if row["row"] == (length, load, size) and row["family"] == family)
                 for family in ("buf", "inv")}
        lines.append(f"{length:>10g}{load:>9g}{size:>6}{count['buf']:>6}{count['inv']:>6}")
    before = sum(areas[f"sg13g2_{row['family']}_{row['size']}"] for row in rows)
    after = sum(areas[f"sg13g2_{row['family']}_{row['new']}"] for row in rows)
    lines.append(f"tree cell area {before:.0f} um2 as built, {after:.0f} um2 by the rule, saving {before - after:.0f} um2")
    lines.append(f"{'kind':<10}{'nets':>6}{'level':>6}{'worst as built':>16}{'worst by rule':>15}{'scaled':>8}")
    for kind in STATIC_KINDS:
        members = [row for row in rows if row["kind"] == kind]
        for level in (0, 1):
            judged = [row for row in members if level in row["levels"]]
            if not judged:
                continue
            built = max(row["ratios"][(row["size"] if row["size"] in SIZES else 16, level)] for row in judged)
            worst = max(judged, key=lambda row: row["ratios"][(row["new"], level)])
            scaled = max(row["scaled"][(row["new"], level)] for row in judged)
            lines.append(f"{kind:<10}{len(judged):>6}{level:>6}{built:>16.3f}"
                         f"{worst['ratios'][(worst['new'], level)]:>15.3f}{scaled:>8.3f}  {worst['net']}")
    if fallbacks:
        lines.append("thresholds taken from the other level: "
                     + ", ".join(f"{cell}/{pin} {level}" for cell, pin, level in sorted(fallbacks)))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"static tree rule: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
