#!/usr/bin/env python3
"""Crosstalk glitch estimate on the reset, clock, test_mode and scan_en nets of a routed layout."""

import argparse
import math
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

CORNERS = {
    "slow": {"liberty": "slow_1p08V_125C", "io": "slow_1p08V_3p0V_125C", "sram": "slow_1p08V_125C",
             "vdd": 1.08, "temperature": 125, "models": "mos_ss"},
    "typ": {"liberty": "typ_1p20V_25C", "io": "typ_1p2V_3p3V_25C", "sram": "typ_1p20V_25C",
            "vdd": 1.20, "temperature": 25, "models": "mos_tt"},
    "fast": {"liberty": "fast_1p32V_m40C", "io": "fast_1p32V_3p6V_m40C", "sram": "fast_1p32V_m55C",
             "vdd": 1.32, "temperature": -40, "models": "mos_ff"},
}

CLOCK_PORTS = ("clk", "tdm_bclk", "spi_sclk")
STATIC_PORTS = ("test_mode", "scan_en")
KINDS = ("reset", "clock", "test_mode", "scan_en")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: group {kind} {arguments} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                # A simple attribute holds one token, and some files leave out its semicolon
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["complex"].setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: unexpected token {tokens[position]!r} after {name}")

    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError(f"{path}: not a Liberty library")
    position = 5
    return group("library", [tokens[2].strip('"')])


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_table(table_group, templates):
    template = templates.get(table_group["args"][0] if table_group["args"] else "", {})
    index_1 = numbers(table_group["complex"]["index_1"][0][0]) if "index_1" in table_group["complex"] \
        else template.get("index_1")
    index_2 = numbers(table_group["complex"]["index_2"][0][0]) if "index_2" in table_group["complex"] \
        else template.get("index_2")
    rows = [numbers(row) for row in table_group["complex"]["values"][0]]
    variable_1 = template.get("variable_1", "input_net_transition")
    if variable_1 != "input_net_transition":
        # Tables given load first are turned to slew first
        rows = [list(column) for column in zip(*rows)]
        index_1, index_2 = index_2, index_1
    return index_1, index_2, rows


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"Liberty file not found: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        library = parse_liberty_groups(handle.read(), path)

    templates = {}
    for item in library["groups"]:
        if item["kind"] in ("lu_table_template",):
            entry = {"variable_1": item["attrs"].get("variable_1")}
            for key in ("index_1", "index_2"):
                if key in item["complex"]:
                    entry[key] = numbers(item["complex"][key][0][0])
            templates[item["args"][0]] = entry

    attributes = library["attrs"]
    low = float(attributes.get("slew_lower_threshold_pct_rise", 20))
    high = float(attributes.get("slew_upper_threshold_pct_rise", 80))
    derate = float(attributes.get("slew_derate_from_library", 1))
    cells = {}
    smallest_transition = math.inf
    for item in library["groups"]:
        if item["kind"] != "cell":
            continue
        cell = {"pins": {}, "sequential": None, "icg": "clock_gating_integrated_cell" in item["attrs"]}
        stack = [item]
        while stack:
            node = stack.pop()
            for child in node["groups"]:
                if child["kind"] in ("ff", "latch"):
                    cell["sequential"] = {"kind": child["kind"], **child["attrs"]}
                if child["kind"] in ("bus", "bundle"):
                    stack.append(child)
                if child["kind"] != "pin":
                    continue
                pin = {"direction": child["attrs"].get("direction", ""),
                       "function": child["attrs"].get("function"),
                       "capacitance": max(float(child["attrs"].get(key, 0.0))
                                          for key in ("capacitance", "rise_capacitance", "fall_capacitance")),
                       "clock": child["attrs"].get("clock") == "true",
                       "arcs": []}
                for timing in child["groups"]:
                    if timing["kind"] != "timing":
                        continue
                    arc = {"related": timing["attrs"].get("related_pin", ""),
                           "type": timing["attrs"].get("timing_type", "combinational")}
                    for table in timing["groups"]:
                        if table["kind"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") \
                                and "values" in table["complex"]:
                            arc[table["kind"]] = read_table(table, templates)
                            if table["kind"].endswith("transition"):
                                smallest_transition = min(smallest_transition,
                                                          min(min(row) for row in arc[table["kind"]][2]))
                    pin["arcs"].append(arc)
                for name in child["args"]:
                    cell["pins"][name] = pin
        cells[item["args"][0]] = cell
    return {"cells": cells, "ramp": derate * (high - low) / 100.0, "smallest_transition": smallest_transition}


def merge_libraries(paths):
    merged = {"cells": {}, "ramp": None, "smallest_transition": math.inf, "netlist_cells": set()}
    for path in paths:
        library = read_liberty(path)
        merged["cells"].update(library["cells"])
        # The kit has a transistor netlist of every standard cell, and none of its pads and SRAMs
        if os.path.basename(path).startswith("sg13g2_stdcell"):
            merged["netlist_cells"].update(library["cells"])
        if merged["ramp"] is None:
            merged["ramp"] = library["ramp"]
        merged["smallest_transition"] = min(merged["smallest_transition"], library["smallest_transition"])
    return merged


def interpolate(table, slew, load):
    index_1, index_2, rows = table

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        for position in range(len(index) - 2):
            if value < index[position + 1]:
                break
        else:
            position = len(index) - 2
        return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])

    i0, i1, fraction_1 = bracket(index_1, slew)
    j0, j1, fraction_2 = bracket(index_2, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fraction_2
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fraction_2
    return low + (high - low) * fraction_1


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] in ("output", "inout") and pin["arcs"]]


def hold_resistance(library, cell_name, pin_name, level):
    """Ohms that hold the output at level (1 pull-up, 0 pull-down, None the larger of both)."""
    cell = library["cells"].get(cell_name)
    if not cell or pin_name not in cell["pins"]:
        return None
    tables = {1: ["cell_rise"], 0: ["cell_fall"], None: ["cell_rise", "cell_fall"]}[level]
    best = None
    for arc in cell["pins"][pin_name]["arcs"]:
        for key in tables:
            if key not in arc:
                continue
            _, loads, rows = arc[key]
            if len(loads) < 2:
                continue
            # Delay against load at the smallest slew; a step's 50% delay is ln 2 of R*C
            slope = (rows[0][-1] - rows[0][0]) / (loads[-1] - loads[0])
            resistance = slope * 1e3 / math.log(2)
            best = resistance if best is None else max(best, resistance)
    return best


def edge_time(library, cell_name, pin_name, load_pf):
    """Full ramp time in ns of the fastest edge of an output at its load, at the smallest input slew."""
    cell = library["cells"].get(cell_name)
    if not cell or pin_name not in cell["pins"]:
        return None
    best = None
    for arc in cell["pins"][pin_name]["arcs"]:
        for key in ("rise_transition", "fall_transition"):
            if key in arc:
                value = interpolate(arc[key], arc[key][0][0], load_pf) / library["ramp"]
                best = value if best is None else min(best, value)
    return best


# Liberty functions, for cells that a static net passes

def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&|*+^()']", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while position < len(tokens) and tokens[position] == "'":
            value = not value
            position += 1
        return value

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] not in ("|", "+", "^", ")", "'"):
            if tokens[position] in ("&", "*"):
                position += 1
            value = primary() and value
        return value

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ("|", "+", "^"):
            operator = tokens[position]
            position += 1
            other = term()
            value = (value != other) if operator == "^" else (value or other)
        return value

    return expression()


def unary_polarity(cell):
    """+1 for a buffer, -1 for an inverter, None for anything else."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if cell["sequential"] or cell["icg"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if not function:
        return None
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if low == high:
        return None
    return 1 if high else -1


# DEF

def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    components = {}
    nets = {}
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
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise CheckError(f"{path}: unparsed {section} statement: {' '.join(statement[:8])}")
            if section == "COMPONENTS":
                components[unescape(statement[1])] = statement[2]
            elif section == "SPECIALNETS":
                # Only the pad nets' connections are read here, not the supply nets' wires
                if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
                    statement = []
                    continue
                name, net = read_def_net(statement[:statement.index("+")] if "+" in statement else statement,
                                         path, units)
                net["lengths"] = {}
                nets[name] = net
                for instance, pin in net["pins"]:
                    if instance == "PIN":
                        ports[pin] = name
            else:
                name, net = read_def_net(statement, path, units)
                nets[name] = net
                for instance, pin in net["pins"]:
                    if instance == "PIN":
                        ports[pin] = name
            statement = []
    if not nets or not components:
        raise CheckError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, ports


def read_def_net(words, path, units):
    name = unescape(words[1])
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        pins.append((unescape(words[position + 1]), words[position + 2]))
        position += 4
    lengths = {}
    rule = None
    layer = None
    previous = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = words[position + 1]
            previous = None
            position += 2
            continue
        if word == "NONDEFAULTRULE":
            rule = words[position + 1]
            position += 2
            continue
        if word == "RECT":
            position += 6
            continue
        if word == "VIRTUAL":
            previous = None
            position += 1
            continue
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"{path}: net {name}: point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            position = end + 1
            continue
        position += 1
    return name, {"pins": pins, "lengths": lengths, "rule": rule}


# Connectivity and the covered nets

def connectivity(components, nets, library):
    """Driver and loads of every net, as (instance, pin, cell)."""
    driver = {}
    loads = {}
    pin_net = {}
    for name, net in nets.items():
        loads[name] = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            pin_net[(instance, pin)] = name
            cell_name = components.get(instance)
            if cell_name is None:
                raise CheckError(f"net {name}: instance {instance} is not a component")
            cell = library["cells"].get(cell_name)
            direction = cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else ""
            if direction == "output":
                driver[name] = (instance, pin, cell_name)
            elif direction in ("input", "inout"):
                loads[name].append((instance, pin, cell_name))
    return driver, loads, pin_net


def find_covered(components, nets, ports, library):
    """Covered nets: name to kind, trees, held levels (set of 0 and 1) and root driver. A test_mode or
    scan_en net also gets port_levels, its own level while that port is low."""
    driver, loads, pin_net = connectivity(components, nets, library)
    covered = {}

    def add(net, kind, tree, level):
        entry = covered.setdefault(net, {"kinds": set(), "trees": set(), "levels": set()})
        entry["kinds"].add(kind)
        entry["trees"].add(tree)
        if level is None:
            entry["levels"].update((0, 1))
        else:
            entry["levels"].add(level)

    def cell_of(instance):
        return library["cells"].get(components[instance])

    def output_nets(instance):
        cell = cell_of(instance)
        return [pin_net[(instance, pin)] for pin in cell["pins"]
                if cell["pins"][pin]["direction"] == "output" and (instance, pin) in pin_net]

    # Reset and set trees, back from each asynchronous pin through buffers and inverters
    for instance, cell_name in components.items():
        cell = library["cells"].get(cell_name)
        if not cell or not cell["sequential"]:
            continue
        for key in ("clear", "preset"):
            expression = cell["sequential"].get(key)
            if not expression:
                continue
            pin = re.sub(r"[!()' ]", "", expression)
            net = pin_net.get((instance, pin))
            if net is None:
                raise CheckError(f"{instance} ({cell_name}): its {key} pin {pin} is not connected")
            level = 1 if ("!" in expression or "'" in expression) else 0
            path = []
            while True:
                path.append((net, level))
                source = driver.get(net)
                if source is None:
                    break
                polarity = unary_polarity(library["cells"][source[2]])
                if polarity is None:
                    break
                inputs = [name for name, item in library["cells"][source[2]]["pins"].items()
                          if item["direction"] == "input"]
                upstream = pin_net.get((source[0], inputs[0]))
                if upstream is None or any(upstream == seen for seen, _ in path):
                    break
                net = upstream
                level = level if polarity > 0 else 1 - level
            root = driver.get(path[-1][0])
            tree = f"{root[0]} ({root[2]})" if root else f"port {path[-1][0]}"
            constant = root and library["cells"][root[2]]["pins"][root[1]]["function"]
            if constant in ("0", "1"):
                # A tied pin is held at the tie's level, which can be the asserted one (spare flops)
                tree = "tie cells"
                flip = (int(constant) != path[-1][1])
                path = [(net, 1 - level if flip else level) for net, level in path]
            for net, level in path:
                add(net, "reset", tree, level)

    # Clock networks, forward from each clock port through any cell that is not a register
    for port in CLOCK_PORTS:
        if port not in ports:
            raise CheckError(f"clock port {port} is not in the DEF")
        pending = [ports[port]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            add(net, "clock", port, None)
            for instance, pin, cell_name in loads[net]:
                cell = library["cells"].get(cell_name)
                if cell is None or cell["sequential"]:
                    continue
                if cell["icg"]:
                    if cell["pins"][pin]["clock"]:
                        pending.extend(output_nets(instance))
                    continue
                pending.extend(output_nets(instance))

    # test_mode and scan_en, forward through buffers and inverters. Each is held low in the functional
    # mode and high in test (scan_en through every shift), so every net is judged at both levels.
    for port in STATIC_PORTS:
        if port not in ports:
            raise CheckError(f"port {port} is not in the DEF")
        pending = [(ports[port], 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            add(net, port, port, None)
            covered[net].setdefault("port_levels", {})[port] = level
            for instance, pin, cell_name in loads[net]:
                cell = library["cells"].get(cell_name)
                if cell is None:
                    continue
                polarity = unary_polarity(cell)
                if polarity is None and cell_name.startswith("sg13g2_IOPad"):
                    polarity = 1
                if polarity is None:
                    continue
                for out in output_nets(instance):
                    pending.append((out, level if polarity > 0 else 1 - level))

    for net, entry in covered.items():
        entry["driver"] = driver.get(net)
        entry["loads"] = loads[net]
        entry["scan_targets"] = sorted({("clock gate" if library["cells"][c]["icg"] else "flop")
                                        for _, p, c in loads[net] if p == "SCE" and c in library["cells"]})
    return covered, driver, loads, pin_net


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP",
               "*PORTS", "*POWER_NETS", "*GROUND_NETS"}
UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path, wanted, scales=None):
    """Totals of every net, and ground caps, couplings and resistors of the wanted nets."""
    if not os.path.isfile(path):
        raise CheckError(f"parasitics file missing: {path}")
    names = {}
    totals = {}
    details = {}
    c_unit = r_unit = None
    section = None
    current = None
    coupling_count = 0
    scales = scales or {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]

            def fail(reason="unparsed line"):
                raise CheckError(f"{path}:{number}: {reason}: {line.strip()[:120]}")

            if section in ("CAP", "RES") and head[0].isdigit():
                if current is None:
                    if section == "CAP" and len(words) == 4:
                        coupling_count += 1
                    if len(words) not in (3, 4):
                        fail()
                    continue
                try:
                    value = float(words[-1])
                except ValueError:
                    fail()
                if section == "CAP":
                    if len(words) == 3:
                        current["ground"][words[1]] = current["ground"].get(words[1], 0.0) + value * c_unit
                    elif len(words) == 4:
                        coupling_count += 1
                        scale = scales.get(current["name"], 1.0)
                        current["couplings"].append((words[1], words[2], value * c_unit * scale))
                    else:
                        fail()
                else:
                    if len(words) != 4:
                        fail()
                    current["resistors"].append((words[1], words[2], value * r_unit))
                continue
            if section == "CONN" and head in ("*I", "*P"):
                if len(words) < 3:
                    fail()
                if current is not None:
                    current["conn"].append((words[1], words[2]))
                continue
            if head == "*D_NET":
                if len(words) != 3 or words[1] not in names:
                    fail("net not in the name map" if len(words) == 3 else "unparsed line")
                name = names[words[1]]
                try:
                    totals[name] = float(words[2]) * c_unit
                except ValueError:
                    fail()
                current = None
                if name in wanted:
                    current = {"name": name, "ground": {}, "couplings": [], "resistors": [], "conn": []}
                    details[name] = current
                section = "NET"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if section is None:
                    fail()
                section = head[1:]
                continue
            if head == "*END":
                section = None
                current = None
                continue
            if section == "MAP" and head.startswith("*") and len(words) == 2:
                names[head] = unescape(words[1])
                continue
            if section == "PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            if head in SPEF_HEADER:
                if head == "*NAME_MAP":
                    section = "MAP"
                elif head == "*PORTS":
                    section = "PORTS"
                elif head in ("*C_UNIT", "*R_UNIT"):
                    if len(words) != 3 or words[2].upper() not in UNITS:
                        fail()
                    unit = float(words[1]) * UNITS[words[2].upper()]
                    if head == "*C_UNIT":
                        c_unit = unit
                    else:
                        r_unit = unit
                continue
            fail()
    if c_unit is None or r_unit is None:
        raise CheckError(f"{path}: no *C_UNIT or *R_UNIT")
    if not totals:
        raise CheckError(f"{path}: no nets")
    return {"names": names, "totals": totals, "details": details, "couplings": coupling_count}


def node_net(node, names, pin_net, port_net):
    """Net of a SPEF node: *N:k, *I:PIN or a port *P."""
    if ":" in node:
        owner, pin = node.rsplit(":", 1)
        owner_name = names.get(owner)
        if owner_name is None:
            return None
        net = pin_net.get((owner_name, pin))
        if net is None and pin.isdigit():
            net = owner_name
        return net
    name = names.get(node)
    if name is None:
        return None
    return port_net.get(name, name)


# Estimate

def judged_levels(entry):
    """Held levels judged one at a time. A clock net is judged once, on the weaker side of its driver."""
    if "clock" in entry["kinds"]:
        return [None]
    return sorted(entry["levels"])


def estimate(victim, corner, spef, library, context, level, driver_override=None):
    """Peak glitch in volts and its parts for one victim held at level (None: either) at one corner."""
    entry = context["covered"][victim]
    details = spef["details"].get(victim)
    vdd = CORNERS[corner]["vdd"]
    if details is None:
        if context["nets"][victim]["lengths"]:
            raise CheckError(f"{victim} is routed but has no parasitics in the {corner} SPEF")
        return None

    names = spef["names"]
    ground = sum(details["ground"].values())
    by_aggressor = {}
    for first, second, value in details["couplings"]:
        mine = node_net(first, names, context["pin_net"], context["port_net"])
        other_node = second if mine == victim else first
        other = node_net(other_node, names, context["pin_net"], context["port_net"])
        if other is None:
            raise CheckError(f"{victim}: coupling node {other_node} belongs to no net ({corner})")
        if other == victim:
            ground += value
            continue
        by_aggressor[other] = by_aggressor.get(other, 0.0) + value
    pins = sum(library["cells"][cell]["pins"][pin]["capacitance"] * 1e-12
               for _, pin, cell in entry["loads"]
               if cell in library["cells"] and pin in library["cells"][cell]["pins"])
    coupling = sum(by_aggressor.values())
    total = ground + coupling + pins

    # Driver's hold resistance and the largest wire resistance from it
    source = entry["driver"]
    if driver_override:
        cell_name = driver_override
        outputs = output_pins(library["cells"].get(cell_name, {"pins": {}}))
        if len(outputs) != 1:
            raise CheckError(f"probe cell {cell_name} has no single output with timing at {corner}")
        drive = hold_resistance(library, cell_name, outputs[0], level)
    elif source is None:
        cell_name = "port"
        drive = None
    else:
        cell_name = source[2]
        drive = hold_resistance(library, source[2], source[1], level)
        if drive is None:
            drive = context["tie_resistance"].get((corner, source[2], source[1]))
    if drive is None:
        raise CheckError(f"{victim}: no hold resistance for its driver {cell_name} at {corner}")
    wire = 0.0
    if details["resistors"]:
        graph = {}
        for first, second, value in details["resistors"]:
            graph.setdefault(first, []).append((second, value))
            graph.setdefault(second, []).append((first, value))
        start = None
        if source is not None:
            start = next((node for node, direction in details["conn"] if direction == "O"), None)
        if start is None:
            start = next((node for node, direction in details["conn"]), None)
        distance = {start: 0.0}
        pending = [start]
        while pending:
            node = pending.pop()
            for neighbour, value in graph.get(node, ()):
                candidate = distance[node] + value
                if candidate < distance.get(neighbour, math.inf):
                    distance[neighbour] = candidate
                    pending.append(neighbour)
        wire = max(distance.values())
    resistance = drive + wire
    tau = resistance * total

    peak = 0.0
    parts = []
    for other, value in by_aggressor.items():
        aggressor = context["driver"].get(other)
        ramp = None
        if aggressor is not None:
            load = spef["totals"].get(other, 0.0) * 1e12 + context["pin_load"].get(other, 0.0)
            ramp = edge_time(library, aggressor[2], aggressor[1], load)
        unknown = ramp is None
        if unknown:
            ramp = library["smallest_transition"] / library["ramp"]
        ramp_s = ramp * 1e-9
        share = value / total
        term = share * (tau / ramp_s) * (1.0 - math.exp(-ramp_s / tau)) if tau > 0 else share
        peak += vdd * term
        parts.append((other, value, share, ramp, vdd * term, unknown))
    parts.sort(key=lambda part: -part[4])
    return {"peak": peak, "vdd": vdd, "ground": ground, "coupling": coupling, "pins": pins, "total": total,
            "drive": drive, "wire": wire, "tau": tau, "parts": parts, "driver": cell_name}


def read_thresholds(path):
    if not os.path.isfile(path):
        raise CheckError(f"threshold table missing: {path}")
    thresholds = {}
    resistances = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "threshold" and len(fields) == 8:
                    _, corner, cell, pin, level, value, deck, test = fields
                    thresholds[(corner, cell, pin, int(level))] = (float(value), deck, test)
                elif fields[0] == "drive" and len(fields) == 6:
                    _, corner, cell, pin, value, deck = fields
                    resistances[(corner, cell, pin)] = float(value)
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return thresholds, resistances


def net_threshold(entry, corner, context, held):
    """Smallest threshold over the net's receiving pins at level held (None: both), with where it comes from."""
    best = None
    for _, pin, cell in entry["loads"]:
        for level in (sorted(entry["levels"]) if held is None else [held]):
            key = (corner, cell, pin, level)
            if key in context["thresholds"]:
                value, deck, test = context["thresholds"][key]
                source = f"{cell}/{pin} held {level}, {test}"
            elif cell in context["netlist_cells"]:
                raise CheckError(f"no threshold for {cell}/{pin} held at {level} at {corner} in the table "
                                 f"(row threshold {corner} {cell} {pin} {level}): characterize it first")
            else:
                # Macros and pads have no transistor netlist in the kit
                candidates = [item[0] for key_, item in context["thresholds"].items()
                              if key_[0] == corner and key_[3] == level]
                if not candidates:
                    raise CheckError(f"no threshold at {corner} held at {level}")
                value = min(candidates)
                source = f"{cell}/{pin} held {level}, no netlist, smallest characterized threshold"
            if best is None or value < best[0]:
                best = (value, source)
    return best


def receiving_kinds(covered):
    kinds = set()
    for entry in covered.values():
        for _, pin, cell in entry["loads"]:
            for level in entry["levels"]:
                kinds.add((cell, pin, level))
    return sorted(kinds)


# Main

def load_layout(arguments):
    libraries = {}
    for corner in arguments.corners:
        settings = CORNERS[corner]
        paths = [os.path.join(arguments.liberty_dir, f"sg13g2_stdcell_{settings['liberty']}.lib"),
                 os.path.join(arguments.liberty_dir, f"sg13g2_io_{settings['io']}.lib")]
        paths += sorted(os.path.join(arguments.liberty_dir, name) for name in os.listdir(arguments.liberty_dir)
                        if name.startswith("RM_IHPSG13") and name.endswith(f"_{settings['sram']}.lib"))
        libraries[corner] = paths
    with ProcessPoolExecutor(max_workers=min(3, arguments.jobs)) as pool:
        loaded = dict(zip(libraries, pool.map(merge_libraries, libraries.values())))
    components, nets, ports = read_def(arguments.def_path)
    first = loaded[arguments.corners[0]]
    covered, driver, loads, pin_net = find_covered(components, nets, ports, first)
    pin_load = {net: sum(first["cells"][cell]["pins"][pin]["capacitance"] for _, pin, cell in items
                         if cell in first["cells"] and pin in first["cells"][cell]["pins"])
                for net, items in loads.items()}
    port_net = dict(ports)
    return loaded, components, nets, covered, driver, pin_net, port_net, pin_load


def read_spef_job(job):
    path, wanted, scales = job
    return read_spef(path, wanted, scales)


def format_layers(lengths):
    return " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(lengths.items()) if value > 0) or "unrouted"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path",
                        default=os.path.join(os.environ.get("LAYOUT", "build/algieba/eco"), "algieba.def"))
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--thresholds", help="table written by noise_thresholds.py",
                        default=os.environ.get("NOISE_THRESHOLDS", "build/algieba/noise/thresholds.tsv"))
    parser.add_argument("--kinds", help="write the receiving pin kinds to this file and stop")
    parser.add_argument("--waivers", help="flop scan-enable nets that may stand over the threshold, with reasons")
    parser.add_argument("--report")
    parser.add_argument("--tsv")
    parser.add_argument("--details", help="the worst nets and every net over, with layers and neighbours")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--target", type=float, default=0.5, help="share of the threshold that the release aims under")
    parser.add_argument("--note", action="append", default=[], help="line for the report's heading")
    parser.add_argument("--probe", action="append", default=[], metavar="NET=CELL")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    start = time.monotonic()

    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise CheckError(f"--spef wants CORNER=FILE with CORNER one of {', '.join(CORNERS)}: {item}")
        spefs[corner] = path
    if not spefs and not arguments.kinds:
        raise CheckError("no --spef given")
    for path in spefs.values():
        if not os.path.isfile(path):
            raise CheckError(f"parasitics file missing: {path}")
    arguments.corners = [corner for corner in CORNERS if corner in spefs] or list(CORNERS)

    for path in (arguments.report, arguments.tsv):
        if path and os.path.exists(path):
            os.remove(path)

    loaded, components, nets, covered, driver, pin_net, port_net, pin_load = load_layout(arguments)
    if arguments.kinds:
        with open(arguments.kinds, "w", encoding="utf-8") as handle:
            for cell, pin, level in receiving_kinds(covered):
                handle.write(f"{cell}\t{pin}\t{level}\n")
        print(f"noise report: {len(covered)} covered nets, kinds written to {arguments.kinds}")
        return 0

    probes = []
    for item in arguments.probe:
        net, _, cell = item.partition("=")
        if not net or not cell:
            raise CheckError(f"--probe wants NET=CELL: {item}")
        if net not in covered:
            raise CheckError(f"probe net {net} is not a reset, clock, test_mode or scan_en net")
        probes.append((net, cell))
    wanted = {net for net, _ in probes} if probes else set(covered)

    thresholds, resistances = read_thresholds(arguments.thresholds)
    context = {"covered": covered, "nets": nets, "driver": driver, "pin_net": pin_net, "port_net": port_net,
               "pin_load": pin_load, "thresholds": thresholds, "tie_resistance": resistances,
               "netlist_cells": loaded[arguments.corners[0]]["netlist_cells"]}

    scales = {}
    with ProcessPoolExecutor(max_workers=min(3, arguments.jobs)) as pool:
        jobs = [(spefs[corner], wanted, scales) for corner in arguments.corners]
        parsed = dict(zip(arguments.corners, pool.map(read_spef_job, jobs)))

    # A probe line gives the worst of the net's held levels at each corner
    if probes:
        over = False
        for net, cell in probes:
            for corner in arguments.corners:
                worst = None
                for level in judged_levels(covered[net]):
                    result = estimate(net, corner, parsed[corner], loaded[corner], context, level, driver_override=cell)
                    limit, _ = net_threshold(covered[net], corner, context, level)
                    peak = result["peak"] if result else 0.0
                    if worst is None or peak / limit > worst[2]:
                        worst = (peak, limit, peak / limit)
                over = over or worst[2] >= 1.0
                print(f"probe {net} {cell} {corner} {worst[0]:.4f} {worst[1]:.4f} {worst[2]:.3f}")
        return 1 if over else 0

    extracted_here = any(parsed[corner]["couplings"] == 0 for corner in arguments.corners)
    if extracted_here:
        raise CheckError("a SPEF holds no coupling capacitance: extract with coupling first")

    waivers = {}
    if arguments.waivers:
        if not os.path.isfile(arguments.waivers):
            raise CheckError(f"waiver file missing: {arguments.waivers}")
        with open(arguments.waivers, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                fields = line.split(None, 1)
                if len(fields) < 2 or not fields[1].strip():
                    raise CheckError(f"{arguments.waivers}:{number}: a waiver needs a net and a reason")
                waivers[fields[0]] = fields[1].strip()

    # Every covered net at each held level and every corner
    rows = []
    for net in sorted(covered):
        entry = covered[net]
        by_level = {}
        for level in judged_levels(entry):
            worst = None
            for corner in arguments.corners:
                result = estimate(net, corner, parsed[corner], loaded[corner], context, level)
                limit, source = net_threshold(entry, corner, context, level)
                if result is None:
                    continue
                ratio = result["peak"] / limit
                if worst is None or ratio > worst["ratio"]:
                    worst = dict(result, corner=corner, threshold=limit, source=source, ratio=ratio, level=level)
            if worst is None:
                worst = {"peak": 0.0, "vdd": CORNERS[arguments.corners[0]]["vdd"], "ratio": 0.0, "threshold": 0.0,
                         "corner": "-", "source": "unrouted", "parts": [], "total": 0.0, "coupling": 0.0,
                         "driver": entry["driver"][2] if entry["driver"] else "port", "drive": 0.0, "wire": 0.0,
                         "tau": 0.0, "level": level}
            by_level[level] = worst
        worst = max(by_level.values(), key=lambda item: item["ratio"])
        rows.append((net, entry, worst, by_level))

    failures = []
    waived = []
    for net, entry, worst, _ in rows:
        if worst["ratio"] < 1.0:
            continue
        flop_scan_only = entry["kinds"] == {"scan_en"} and entry["scan_targets"] == ["flop"]
        if net in waivers and flop_scan_only:
            waived.append(net)
        else:
            failures.append(net)
    unused = sorted(set(waivers) - set(waived))
    bad_waivers = [net for net in waivers if net in covered and not (covered[net]["kinds"] == {"scan_en"}
                   and covered[net]["scan_targets"] == ["flop"])]
    over_target = [row for row in rows if row[2]["ratio"] > arguments.target]

    lines = write_report(arguments, rows, parsed, thresholds, failures, waived, waivers, bad_waivers, nets)
    lines.append(f"Run time {time.monotonic() - start:.0f} s.")
    verdict = "PASS" if not failures and not bad_waivers else "FAIL"
    worst_row = max(rows, key=lambda row: row[2]["ratio"])
    summary = (f"noise report: {verdict}, {len(failures)} of {len(rows)} nets over the threshold and "
               f"{len(over_target)} over {arguments.target:g} of it, worst {worst_row[0]} at "
               f"{worst_row[2]['ratio']:.2f} ({worst_row[2]['corner']}, held {level_text(worst_row[2]['level'])})")
    if bad_waivers:
        summary += f", waivers on nets that are not flop scan enables: {' '.join(bad_waivers)}"
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    if arguments.tsv:
        write_tsv(arguments.tsv, rows, nets)
    if arguments.details:
        write_details(arguments.details, rows, nets, arguments.worst)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if unused:
        print(f"noise report: waivers for nets under the threshold or not covered: {' '.join(unused)}")
    return 0 if verdict == "PASS" else 1


def kind_of(entry):
    kinds = sorted(entry["kinds"], key=KINDS.index)
    text = "+".join(kinds)
    if "scan_en" in entry["kinds"] and entry["scan_targets"]:
        text += " (" + ", ".join(entry["scan_targets"]) + ")"
    return text


def level_text(level):
    return "0/1" if level is None else str(level)


def port_level(entry, kind, level):
    """Level of the test_mode or scan_en port while the net is held at level."""
    if level is None or kind not in entry.get("port_levels", {}):
        return None
    return level ^ entry["port_levels"][kind]


def write_tsv(path, rows, nets):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("net\tkind\ttree\tdriver\tcorner\tpeak_V\tshare_of_vdd\tthreshold_V\tratio\t"
                     "total_fF\tcoupling_fF\thold_ohm\twire_ohm\tlength_um\tlayers\tthreshold_source\t"
                     "level\tport_level\tratio_held_0\tratio_held_1\tdriver_instance\n")
        for net, entry, worst, by_level in sorted(rows, key=lambda row: -row[2]["ratio"]):
            length = sum(nets[net]["lengths"].values())
            ports = [port_level(entry, kind, worst["level"]) for kind in STATIC_PORTS if kind in entry["kinds"]]
            held = [f"{by_level[level]['ratio']:.3f}" if level in by_level else "-" for level in (0, 1)]
            handle.write("\t".join([
                net, kind_of(entry), " / ".join(sorted(entry["trees"])), worst["driver"], worst["corner"],
                f"{worst['peak']:.4f}", f"{worst['peak'] / worst['vdd']:.3f}", f"{worst['threshold']:.3f}",
                f"{worst['ratio']:.3f}", f"{worst['total'] * 1e15:.2f}", f"{worst['coupling'] * 1e15:.2f}",
                f"{worst['drive']:.0f}", f"{worst['wire']:.0f}", f"{length:.1f}",
                format_layers(nets[net]["lengths"]), worst["source"], level_text(worst["level"]),
                "/".join(str(item) for item in ports if item is not None) or "-", *held,
                entry["driver"][0] if entry["driver"] else "port"]) + "\n")


def write_details(path, rows, nets, count):
    ordered = sorted(rows, key=lambda row: -row[2]["ratio"])
    shown = [row for row in ordered if row[2]["ratio"] >= 1.0]
    shown += [row for row in ordered[:count] if row not in shown]
    lines = []
    for rank, (net, entry, worst, by_level) in enumerate(shown, 1):
        length = sum(nets[net]["lengths"].values())
        others = [f"held {level} {item['ratio']:.2f}" for level, item in sorted(by_level.items(), key=str)
                  if item is not worst]
        lines += [f"{rank}. {net}",
                  f"   kind {kind_of(entry)}, tree {' / '.join(sorted(entry['trees']))}",
                  f"   ratio {worst['ratio']:.2f} at {worst['corner']}, held {level_text(worst['level'])}: peak "
                  f"{worst['peak']:.3f} V ({worst['peak'] / worst['vdd']:.2f} of VDD) against {worst['threshold']:.3f} V "
                  f"({worst['source']})" + (f"; {', '.join(others)}" if others else ""),
                  f"   length {length:.0f} um, layers {format_layers(nets[net]['lengths'])}"
                  + (f", rule {nets[net]['rule']}" if nets[net]["rule"] else ""),
                  f"   driver {worst['driver']} ({entry['driver'][0] if entry['driver'] else 'port'}), hold "
                  f"{worst['drive']:.0f} ohm + wire {worst['wire']:.0f} ohm, C {worst['total'] * 1e15:.1f} fF of "
                  f"which coupling {worst['coupling'] * 1e15:.1f} fF ({worst['coupling'] / worst['total']:.0%}), "
                  f"tau {worst['tau'] * 1e12:.0f} ps",
                  "   neighbours (share of C, edge ns, glitch V):"]
        for other, value, share, ramp, volts, unknown in worst["parts"][:6]:
            lines.append(f"     {other:<44}{share:7.1%}{ramp:7.3f}{volts:8.3f}{' (edge unknown, fastest used)' if unknown else ''}")
        rest = worst["parts"][6:]
        if rest:
            lines.append(f"     {len(rest)} more neighbours, together {sum(part[2] for part in rest):.1%} and "
                         f"{sum(part[4] for part in rest):.3f} V")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def groups(rows):
    """Rows of each kind and level, the level of test_mode and scan_en being their port's, each as
    (net, entry, result at that level)."""
    grouped = {}
    for net, entry, _, by_level in rows:
        for kind in entry["kinds"]:
            for level, result in by_level.items():
                key = port_level(entry, kind, level) if kind in STATIC_PORTS else level
                grouped.setdefault((kind, key), []).append((net, entry, result))
    return sorted(grouped.items(), key=lambda item: (KINDS.index(item[0][0]), str(item[0][1])))


def write_report(arguments, rows, parsed, thresholds, failures, waived, waivers, bad_waivers, nets):
    lines = ["Crosstalk glitch estimate on the static and clock nets", ""]
    lines += [f"Layout {arguments.def_path}"]
    for corner in arguments.corners:
        lines.append(f"Parasitics {corner}: {dict(item.split('=', 1) for item in arguments.spef)[corner]} "
                     f"({parsed[corner]['couplings']} coupling entries)")
    lines += arguments.note
    lines += [
        "",
        "Method. Each covered net is held by its driver, a resistance R equal to the driver's hold resistance",
        "(slope of its Liberty delay against load at the smallest input slew, divided by ln 2: the pull-up for",
        "a net held high, the pull-down for one held low, the larger of both on clock nets) plus the largest",
        "wire resistance from the driver to any node of the net. C is the net's ground and coupling",
        "capacitance plus its pin loads. Every neighbour k switches at once, with a full ramp t_k taken from",
        "its driver's Liberty output transition at its own load and the smallest input slew (20-80% scaled to",
        "0-100%). The peak is VDD * sum_k (Cc_k/C) * (tau/t_k) * (1 - exp(-t_k/tau)) with tau = R*C, which",
        "adds the one-pole peaks as if they were aligned. Each term lies below charge sharing (Cc_k/C) and",
        "below R*Cc_k*VDD/t_k, so the sum bounds the lumped model from above.",
        "Left out: timing windows (neighbours that cannot switch together), the neighbours' real activity,",
        "delay noise on the clock nets, noise that a buffer passes on, and distributed effects along the wire",
        "(a far node can see more than the lumped peak when the driver end is strong and the wire long; the",
        "wire's full resistance is added to R to cover that in part).",
        "test_mode and scan_en are held low in the functional mode and high in test (scan_en through every",
        "shift), so each of their nets is judged at both levels, each with the drive and the pin thresholds",
        "of that level. A reset net is judged at the level that it holds, and a clock net once.",
        "A net fails when its peak reaches the static threshold of any pin that it drives, at any corner and",
        f"level. The release target is {arguments.target:g} of the threshold.",
        "A DC threshold holds for a glitch of any width, so it is conservative against short glitches.",
        "",
        "Thresholds (V of deviation from the held level; SPICE decks in the build folder):",
        f"{'cell':<22}{'pin':<9}{'held':>5}" + "".join(f"{corner:>8}" for corner in arguments.corners) + "  test",
    ]
    kinds = sorted({(key[1], key[2], key[3]) for key in thresholds})
    used = {(cell, pin, level) for _, entry, _, _ in rows for _, pin, cell in entry["loads"] for level in entry["levels"]}
    for cell, pin, level in kinds:
        if (cell, pin, level) not in used:
            continue
        values = [thresholds.get((corner, cell, pin, level)) for corner in arguments.corners]
        test = next((value[2] for value in values if value), "")
        lines.append(f"{cell:<22}{pin:<9}{level:>5}" +
                     "".join(f"{value[0]:8.3f}" if value else f"{'-':>8}" for value in values) + f"  {test}")
    lines.append(f"Each threshold comes from the deck CELL_PIN_HELD_CORNER.cir (the fine pass, _fine.cir, of a "
                 f"transient) in the folder decks beside {os.path.abspath(arguments.thresholds)}, with the kit's models at")
    lines.append("mos_ss 1.08 V 125 C, mos_tt 1.20 V 25 C and mos_ff 1.32 V -40 C. Pads and SRAMs have no "
                 "netlist in the kit and take the")
    lines.append("smallest characterized threshold of their corner and level.")

    grouped = groups(rows)
    lines += ["", "Counts by kind and level (a net of two kinds counts in both). The level of test_mode and scan_en is",
              "that of the port: a net behind an odd number of inverters is then held at the other level.",
              f"{'kind':<12}{'level':>6}{'nets':>7}{'over':>7}{f'over {arguments.target:g}':>10}{'worst ratio':>13}  worst net"]
    for (kind, level), members in grouped:
        over = sum(1 for _, _, result in members if result["ratio"] >= 1.0)
        over_target = sum(1 for _, _, result in members if result["ratio"] > arguments.target)
        net, _, result = max(members, key=lambda member: member[2]["ratio"])
        lines.append(f"{kind:<12}{level_text(level):>6}{len(members):>7}{over:>7}{over_target:>10}"
                     f"{result['ratio']:>13.2f}  {net} ({result['driver']}, {result['corner']})")

    for (kind, level), members in grouped:
        members = sorted(members, key=lambda member: -member[2]["ratio"])
        shown = [member for member in members if member[2]["ratio"] >= 1.0]
        shown += [member for member in members[:arguments.worst] if member not in shown]
        title = f"Worst {kind} nets" + ("" if level is None else f", {kind} {'high' if level else 'low'}"
                                         if kind in STATIC_PORTS else f", held {level}")
        lines += ["", f"{title}:",
                  f"{'net':<40}{'corner':>7}{'held':>5}{'peak V':>8}{'of VDD':>7}{'thr V':>7}{'ratio':>7}  driver, tree"]
        for net, entry, result in shown:
            mark = " waived" if net in waived else (" OVER" if result["ratio"] >= 1.0 else "")
            lines.append(f"{net:<40}{result['corner']:>7}{level_text(result['level']):>5}{result['peak']:8.3f}"
                         f"{result['peak'] / result['vdd']:7.2f}{result['threshold']:7.3f}{result['ratio']:7.2f}  "
                         f"{result['driver']}, {' / '.join(sorted(entry['trees']))}{mark}")
    if waived:
        lines += ["", "Waived flop scan-enable nets:"] + [f"{net}: {waivers[net]}" for net in waived]
    if failures:
        lines += ["", "Over the threshold: " + " ".join(failures)]
    lines.append("")
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"noise report: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
