#!/usr/bin/env python3
"""Capacitance per um of each signal layer, fitted to the extracted nets of a routed database."""

import argparse
import math
import re
import sys

import numpy

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
OTHER_LAYERS = ("Metal1", "TopMetal1", "TopMetal2")
BANDS = ((20.0, 100.0), (100.0, 300.0), (300.0, math.inf))


def fail(message):
    print(f"wire_fit: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# Routed DEF

def def_statements(path):
    """Yield the distance units, then (line number, tokens) of each statement of the NETS section."""
    section = None
    tokens = []
    start = 0
    units = None
    for number, line in enumerate(open_text(path), 1):
        if section is None:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["NETS"]:
                if units is None:
                    fail(f"{path}: NETS before UNITS DISTANCE MICRONS")
                section = "nets"
                yield 0, units
            continue
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            if tokens:
                fail(f"{path}:{start}: statement without its ';'")
            return
        if not tokens:
            start = number
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
                start = number
            else:
                tokens.append(word)
    fail(f"{path}: no complete NETS section")


def read_def(path):
    """Routed length per layer in um and the use of each net."""
    statements = def_statements(path)
    _, units = next(statements)
    nets = {}
    for number, tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"{path}:{number}: unparsed net statement {' '.join(tokens[:6])!r}")
        name = unescape(tokens[1])
        lengths = {}
        net = {"use": "SIGNAL", "rule": None, "lengths": lengths, "line": number}
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            if ")" not in tokens[position:position + 5]:
                fail(f"{path}:{number}: unparsed connection in net {name}")
            position = tokens.index(")", position) + 1
        while position < len(tokens):
            if tokens[position] != "+":
                fail(f"{path}:{number}: unparsed token {tokens[position]!r} in net {name}")
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                value = tokens[position]
                position += 1
                if keyword == "USE":
                    net["use"] = value
                elif keyword == "NONDEFAULTRULE":
                    net["rule"] = value
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                try:
                    position = read_wiring(path, number, name, tokens, position, units, lengths)
                except IndexError:
                    fail(f"{path}:{number}: wiring of net {name} ends early")
            else:
                fail(f"{path}:{number}: unparsed attribute + {keyword} in net {name}")
        if name in nets:
            fail(f"{path}:{number}: net {name} given twice")
        nets[name] = net
    return nets


def read_wiring(path, number, name, tokens, position, units, lengths):
    """Add the centre-line length of each path from position on; return where the wiring ends."""
    while True:
        layer = tokens[position]
        position += 1
        if layer not in LAYERS and layer not in OTHER_LAYERS:
            fail(f"{path}:{number}: unknown layer {layer!r} in net {name}")
        while tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 1 if tokens[position] == "TAPER" else 2
        previous = None
        via_seen = False
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                end = position + 1
                while end < len(tokens) and tokens[end] != ")":
                    end += 1
                values = tokens[position + 1:end]
                if end == len(tokens) or len(values) not in (2, 3) or via_seen:
                    fail(f"{path}:{number}: unparsed point {' '.join(tokens[position:end + 1])!r} in net {name}")
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: unparsed point {' '.join(values)!r} in net {name}")
                if previous is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
                position = end + 1
            elif word == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    fail(f"{path}:{number}: unparsed patch in net {name}")
                position += 7
            elif word == "VIRTUAL":
                fail(f"{path}:{number}: virtual point in net {name}")
            else:
                # A via name. The router writes each via as a path of its own, so a point after a
                # via, which would move the path to the via's other layer, is refused.
                via_seen = True
                position += 1
        if position == len(tokens) or tokens[position] == "+":
            return position
        position += 1


# Extracted SPEF

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
CAP_GROUND = re.compile(rf"^\d+ (\S+) ({NUMBER})$")
CAP_COUPLED = re.compile(rf"^\d+ (\S+) (\S+) ({NUMBER})$")
RESISTOR = re.compile(rf"^\d+ (\S+) (\S+) ({NUMBER})$")
CONNECTION = re.compile(r"^\*[IP] (\S+) [IOB]( .*)?$")


def read_spef(path):
    """Total and coupling capacitance in pF of each net, the total checked against its entries."""
    names = {}
    totals = {}
    scale = None
    pin_cap = None
    block = "header"
    net = None
    number = 0

    def unparsed(line):
        fail(f"{path}:{number}: unparsed line {line[:100]!r}")

    for number, raw in enumerate(open_text(path), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("*D_NET "):
            if net is not None:
                fail(f"{path}:{number}: net {net[0]} has no *END")
            fields = line.split()
            if len(fields) != 3 or scale is None:
                unparsed(line)
            try:
                net = [names.get(fields[1], fields[1]), float(fields[2]) * scale, 0.0, 0.0]
            except ValueError:
                unparsed(line)
            block = "net"
            continue
        if block == "header":
            key = line.split()[0]
            if key == "*NAME_MAP":
                block = "names"
                continue
            if key == "*PORTS":
                block = "ports"
                continue
            if key not in HEADER_KEYS:
                unparsed(line)
            if key == "*C_UNIT":
                fields = line.split()
                if len(fields) != 3 or fields[2] not in CAP_UNITS:
                    unparsed(line)
                scale = float(fields[1]) * CAP_UNITS[fields[2]]
            if key == "*DESIGN_FLOW":
                pin_cap = re.search(r'"PIN_CAP (\w+)"', line)
                pin_cap = pin_cap.group(1) if pin_cap else None
        elif block == "names":
            if line == "*PORTS":
                block = "ports"
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].startswith("*"):
                unparsed(line)
            names[fields[0]] = unescape(fields[1])
        elif block == "ports":
            if len(line.split()) < 2:
                unparsed(line)
        elif block == "net":
            if line in ("*CONN", "*RES"):
                block = "net" + line[1:].lower()
                continue
            if line == "*CAP":
                block = "netcap"
                continue
            unparsed(line)
        elif block == "netconn":
            if line == "*CAP":
                block = "netcap"
            elif not CONNECTION.match(line):
                unparsed(line)
        elif block in ("netcap", "netres"):
            if line == "*RES":
                block = "netres"
                continue
            if line == "*END":
                name, total, entries, coupling = net
                if abs(entries - total) > 1e-3 * total + 1e-9:
                    fail(f"{path}:{number}: net {name} totals {total:.6g} pF but its entries sum to {entries:.6g} pF")
                totals[name] = (total, coupling)
                net = None
                block = "between"
                continue
            if block == "netcap":
                ground = CAP_GROUND.match(line)
                coupled = None if ground else CAP_COUPLED.match(line)
                if not ground and not coupled:
                    unparsed(line)
                value = float((ground or coupled).groups()[-1]) * scale
                net[2] += value
                if coupled:
                    net[3] += value
            elif not RESISTOR.match(line):
                unparsed(line)
        else:
            unparsed(line)
    if net is not None:
        fail(f"{path}: file ends inside net {net[0]}, before its *END")
    if pin_cap != "NONE":
        fail(f"{path}: the header gives PIN_CAP {pin_cap}, and only PIN_CAP NONE is read")
    if not totals:
        fail(f"{path}: no nets")
    return totals


# Current values

def current_values(path):
    values = {}
    for line in open_text(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] in LAYERS:
            try:
                values[fields[0]] = float(fields[2])
            except ValueError:
                fail(f"{path}: unparsed layer line {line.strip()!r}")
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path}: no value for {', '.join(missing)}")
    return values


def rms(values):
    return float(numpy.sqrt(numpy.mean(values * values))) if len(values) else math.nan


def mean(values):
    return float(numpy.mean(values)) if len(values) else math.nan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of that DEF at the slow corner")
    parser.add_argument("--wire-rc", required=True, help="the flow's wire values")
    parser.add_argument("--name", required=True, help="the database's name in the report")
    parser.add_argument("--min-length", type=float, default=20.0, help="um of wire on Metal2 to Metal5")
    parser.add_argument("--share", type=float, default=0.7, help="share of a net's wire that makes it a layer's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    current = current_values(args.wire_rc)
    nets = read_def(args.def_file)
    totals = read_spef(args.spef)

    # Signal nets on the default rule with wire enough to price
    skipped = {"clock, power or ground": 0, "non-default rule": 0, "on TopMetal": 0, "short": 0}
    rows = []
    for name, net in nets.items():
        lengths = net["lengths"]
        if net["use"] != "SIGNAL":
            skipped["clock, power or ground"] += 1
            continue
        if net["rule"] is not None:
            skipped["non-default rule"] += 1
            continue
        if lengths.get("TopMetal1", 0.0) + lengths.get("TopMetal2", 0.0) > 0.0:
            skipped["on TopMetal"] += 1
            continue
        wire = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if wire <= args.min_length:
            skipped["short"] += 1
            continue
        if name not in totals:
            fail(f"{args.spef}: no parasitics for net {name} of {args.def_file}:{net['line']}")
        rows.append((name, [lengths.get(layer, 0.0) for layer in LAYERS], lengths.get("Metal1", 0.0), *totals[name]))
    if len(rows) < 100:
        fail(f"only {len(rows)} nets with over {args.min_length:g} um of wire")

    # Least squares on capacitance, so the long nets weigh most
    matrix = numpy.array([row[1] for row in rows])
    extracted = numpy.array([row[3] for row in rows])
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, extracted, rcond=None)
    if rank < len(LAYERS):
        fail(f"the lengths have rank {rank}: a layer carries no wire")
    fitted = dict(zip(LAYERS, solution))
    if min(fitted.values()) <= 0.0:
        fail(f"a fitted value is not positive: {fitted}")
    error_fitted = (matrix @ solution - extracted) / extracted
    error_current = (matrix @ numpy.array([current[layer] for layer in LAYERS]) - extracted) / extracted
    wire = matrix.sum(axis=1)

    # The same fit on the ground part alone shows how much of the scatter the coupling brings
    ground = extracted - numpy.array([row[4] for row in rows])
    ground_solution = numpy.linalg.lstsq(matrix, ground, rcond=None)[0]
    error_ground = (matrix @ ground_solution - ground) / ground

    out = [
        f"Wire capacitance fitted to the extraction of {args.name}",
        f"DEF:  {args.def_file}",
        f"SPEF: {args.spef}",
        "",
        f"Nets fitted: {len(rows)} signal nets on the default rule with over {args.min_length:g} um on Metal2 to Metal5",
        "Left out: " + ", ".join(f"{count} {reason}" for reason, count in skipped.items()),
        f"Wire on Metal2 to Metal5: {wire.sum() / 1000:.1f} mm, and {sum(row[2] for row in rows) / 1000:.1f} mm on Metal1",
        "",
        "A net's capacitance is its SPEF total, ground and coupling together. The SPEF holds no pin",
        "capacitance (PIN_CAP NONE), so the pin nodes' entries are wire. Metal1 and the vias are not",
        "fitted, since the estimates price Metal2 to Metal5 alone, so their share falls on those layers.",
        "Error is the estimate less the extraction, relative to the extraction.",
        "",
        f"Per layer, nets with over {args.share:.0%} of their wire on the layer, in pF/um:",
        f"{'layer':<8}{'fitted':>12}{'now':>12}{'change':>9}{'nets':>8}{'RMS fitted':>12}{'mean fitted':>13}"
        f"{'RMS now':>10}{'mean now':>10}",
    ]
    for index, layer in enumerate(LAYERS):
        select = matrix[:, index] > args.share * wire
        out.append(f"{layer:<8}{fitted[layer]:>12.3E}{current[layer]:>12.3E}"
                   f"{fitted[layer] / current[layer] - 1:>+9.1%}{int(select.sum()):>8}"
                   f"{rms(error_fitted[select]):>12.1%}{mean(error_fitted[select]):>+13.1%}"
                   f"{rms(error_current[select]):>10.1%}{mean(error_current[select]):>+10.1%}")
    mixed = numpy.ones(len(rows), dtype=bool)
    for index in range(len(LAYERS)):
        mixed &= matrix[:, index] <= args.share * wire
    out.append(f"{'mixed':<8}{'':>12}{'':>12}{'':>9}{int(mixed.sum()):>8}"
               f"{rms(error_fitted[mixed]):>12.1%}{mean(error_fitted[mixed]):>+13.1%}"
               f"{rms(error_current[mixed]):>10.1%}{mean(error_current[mixed]):>+10.1%}")
    out.append(f"{'all':<8}{'':>12}{'':>12}{'':>9}{len(rows):>8}"
               f"{rms(error_fitted):>12.1%}{mean(error_fitted):>+13.1%}"
               f"{rms(error_current):>10.1%}{mean(error_current):>+10.1%}")
    out.append("")
    out.append("By wire length:")
    out.append(f"{'um':<14}{'nets':>8}{'RMS fitted':>12}{'mean fitted':>13}{'RMS now':>10}{'mean now':>10}")
    for low, high in BANDS:
        select = (wire > low) & (wire <= high)
        label = f"{low:g} to {high:g}" if high < math.inf else f"over {low:g}"
        out.append(f"{label:<14}{int(select.sum()):>8}{rms(error_fitted[select]):>12.1%}"
                   f"{mean(error_fitted[select]):>+13.1%}{rms(error_current[select]):>10.1%}"
                   f"{mean(error_current[select]):>+10.1%}")
    out.append("")
    out.append(f"Total capacitance of the fitted nets: {extracted.sum():.2f} pF extracted, "
               f"{(matrix @ solution).sum():.2f} pF fitted, "
               f"{(matrix @ numpy.array([current[layer] for layer in LAYERS])).sum():.2f} pF now")
    out.append(f"Coupling: {1 - ground.sum() / extracted.sum():.1%} of it. Fitted to the ground capacitance alone, "
               f"the RMS error would be {rms(error_ground):.1%}.")
    out.append("")
    out.append("Fitted values in the form of the flow's table:")
    for layer in LAYERS:
        out.append(f"    {layer} {fitted[layer]:.2E}")
    out.append(f"wire_fit: {len(rows)} nets, RMS error {rms(error_fitted):.1%} fitted, {rms(error_current):.1%} now")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(out[-1])


if __name__ == "__main__":
    main()
