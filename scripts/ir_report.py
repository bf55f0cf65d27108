#!/usr/bin/env python3
"""Static IR drop per rail from a sign-off run, at the run's power and at 1.25 times it."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's limit holds at 1.25 times the peak workload's power
SPEC_LIMIT_PCT = 2.0
LOAD_FACTOR = 1.25
RAILS = ("VDD", "VSS")
PADS_PER_RAIL = 6
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def field(pattern, text, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise InputError(f"{path}: no line matches {pattern!r}")
    return match


def read_power(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
        power_check = report["checks"]["power"]
        power_mw = float(power_check["figures"]["power_mw"]["value"])
        pad_mw = float(power_check["figures"]["pad_power_mw"]["value"])
        total = next(item["text"] for item in power_check["items"] if item["name"] == "total")
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        raise InputError(f"{path}: no power figure ({error!r})")
    match = field(r"on the run (\S+), mode (\S+), corner (\S+)$", total, path)
    workload, mode, corner = match.groups()

    # The standard-cell Liberty that the power run read must be the corner's own
    power_script = run / "power" / "power.tcl"
    libraries = re.findall(r"[\w./-]*sg13g2_stdcell_\w+\.lib", read_text(power_script))
    if not libraries:
        raise InputError(f"{power_script}: no standard-cell Liberty")
    liberty = Path(libraries[0]).name
    if liberty != f"sg13g2_stdcell_{corner}.lib":
        raise InputError(f"{power_script}: read {liberty}, not the corner {corner}")
    return {"power_mw": power_mw, "pad_mw": pad_mw, "workload": workload, "mode": mode,
            "corner": corner, "liberty": liberty, "verdict": report.get("verdict", "?")}


def read_solver_log(run, rail):
    path = run / "ir" / f"{rail}.log"
    text = read_text(path)
    volts = float(field(r"^Supply voltage\s*:\s*(\S+) V", text, path).group(1))
    if rail == "VDD" and volts <= 0:
        raise InputError(f"{path}: supply voltage {volts}")
    watts = float(field(r"^Total power\s*:\s*(\S+) W", text, path).group(1))
    drop = float(field(r"^Worstcase IR drop\s*:\s*(\S+) V", text, path).group(1))
    return volts, watts, drop


def read_nodes(run, rail):
    path = run / "ir" / f"{rail}.voltage.csv"
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != VOLTAGE_HEADER:
                raise InputError(f"{path}: unknown header {header}")
            nodes = []
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    raise InputError(f"{path}, line {number}: {len(row)} fields")
                try:
                    nodes.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise InputError(f"{path}, line {number}: not a number in {row}")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not nodes:
        raise InputError(f"{path}: no node")
    return nodes


def read_sources(run, rail, nodes):
    """Feed points of the run's solver script, each matched with the bond pad that it covers."""
    path = run / "ir" / f"{rail}.tcl"
    text = read_text(path)
    line = field(r"^set ::so::sources (.*)$", text, path).group(1)
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line)
    if not boxes:
        raise InputError(f"{path}: no source box")

    units = run / "layout" / "final.def"
    try:
        with open(units) as handle:
            header = "".join(next(handle, "") for _ in range(50))
    except OSError as error:
        raise InputError(f"{units}: {error.strerror}")
    dbu = int(field(r"^UNITS DISTANCE MICRONS (\d+)", header, units).group(1))

    bond_pads = [node for node in nodes if node[1] == "pad" and node[0].startswith("IO_BOND_")]
    sources = []
    for layer, *corners in boxes:
        x0, y0, x1, y1 = (int(value) / dbu for value in corners)
        covered = [node[0][len("IO_BOND_"):].removesuffix(".u_cell") for node in bond_pads
                   if x0 <= node[3] <= x1 and y0 <= node[4] <= y1]
        sources.append((covered[0] if len(covered) == 1 else None, layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return sources


def read_pad_power(run):
    """Upper bound of the pads' own power on the core supply, from the run's power per instance.

    The pad cells' Liberty splits their internal power and leakage between VDD and IOVDD; all of
    it is counted here. Only the switching of the pad pin of output-only pads is left out, since
    their drivers and the board's load are on IOVDD."""
    path = run / "power" / "instances.tsv"
    rows = read_text(path).splitlines()
    if not rows or rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    core_side = io_side = 0.0
    pads = 0
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        try:
            cell = fields[1]
            internal, switching, leakage = (float(value) for value in fields[2:5])
        except (IndexError, ValueError):
            raise InputError(f"{path}: line {number} does not parse")
        if not cell.startswith("sg13g2_IOPad"):
            continue
        pads += 1
        core_side += internal + leakage
        if "Out" in cell and "InOut" not in cell:
            io_side += switching
        else:
            core_side += switching
    if pads == 0:
        raise InputError(f"{path}: no pad cell")
    return core_side, io_side, pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("report", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/algieba.limits.toml"))
    parser.add_argument("--typical", type=Path, help="run at the typical corner, to compare power with")
    args = parser.parse_args()

    failures = []
    passed = 0
    lines = [f"Static IR drop of {' and '.join(RAILS)} from {args.run.resolve()}", ""]

    try:
        locked_pct = float(tomllib.loads(read_text(args.limits))["limits"]["ir_drop_pct"])
    except (InputError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        failures.append(f"input: no ir_drop_pct in {args.limits} ({error})")
        locked_pct = None
    try:
        power = read_power(args.run)
    except InputError as error:
        failures.append(f"input: {error}")
        power = None

    rails = {}
    for rail in RAILS:
        try:
            nodes = read_nodes(args.run, rail)
            volts, watts, logged_drop = read_solver_log(args.run, rail)
            sources = read_sources(args.run, rail, nodes)
        except InputError as error:
            failures.append(f"input: {error}")
            continue
        if rail == "VDD":
            worst = min(nodes, key=lambda node: node[5])
            drop = volts - worst[5]
        else:
            worst = max(nodes, key=lambda node: node[5])
            drop = worst[5]
        rails[rail] = (worst, drop, volts, watts, logged_drop, sources)

    # The ground solve reports 0 V, so both rails are measured against VDD's supply
    supply = rails["VDD"][2] if "VDD" in rails else None
    if supply is None:
        rails.clear()

    # Run and supply
    if power:
        lines.append(f"Power: {power['power_mw']:.2f} mW at the corner {power['corner']} "
                     f"({power['liberty']}), {power['workload']} in the mode {power['mode']}")
    if supply:
        lines.append(f"Supply: {supply:.2f} V, the VDD solve's, against which both rails are measured")
    for rail, (worst, drop, volts, watts, logged_drop, sources) in rails.items():
        lines.append(f"{rail} solve: {watts * 1000:.1f} mW, the pads' own power left out")
    lines.append(f"Limits per rail: {locked_pct}% of the supply at the run's power (ir_drop_pct of {args.limits}), "
                 f"{SPEC_LIMIT_PCT}% at {LOAD_FACTOR} times that power (the specification)")
    lines.append("")

    # Feeds
    lines.append("Feed points of the solve")
    lines.append(f"{'rail':<5} {'pad':<16} {'layer':<10} {'x um':>9} {'y um':>9}")
    pads = set()
    for rail, (worst, drop, volts, watts, logged_drop, sources) in rails.items():
        for pad, layer, x, y in sources:
            lines.append(f"{rail:<5} {pad or '-':<16} {layer:<10} {x:9.2f} {y:9.2f}")
            if pad is None or not pad.startswith(f"u_pad_{rail.lower()}_"):
                failures.append(f"{rail}: the feed at ({x:.2f} {y:.2f}) is not on one {rail} core supply pad")
            else:
                pads.add(pad)
        if len(sources) != PADS_PER_RAIL:
            failures.append(f"{rail}: {len(sources)} feed points, {PADS_PER_RAIL} core supply pads expected")
    if len(pads) == len(RAILS) * PADS_PER_RAIL:
        passed += 1
    else:
        failures.append(f"feeds: {len(pads)} distinct core supply pads, {len(RAILS) * PADS_PER_RAIL} expected")
    lines.append("")

    # Worst node per rail
    lines.append("Worst node per rail: lowest VDD, highest VSS")
    lines.append(f"{'rail':<5} {'node':<40} {'layer':<7} {'x um':>9} {'y um':>9} "
                 f"{'drop mV':>8} {'%':>7} {'limit':>6} {'at 1.25x mV':>12} {'%':>7} {'limit':>6}")
    for rail, (worst, drop, volts, watts, logged_drop, sources) in rails.items():
        instance, terminal, layer, x, y, voltage = worst
        share = 100.0 * drop / supply
        scaled = LOAD_FACTOR * share
        lines.append(f"{rail:<5} {instance + '/' + terminal:<40} {layer:<7} {x:9.2f} {y:9.2f} "
                     f"{drop * 1000:8.3f} {share:7.4f} {locked_pct if locked_pct else '-':>6} "
                     f"{LOAD_FACTOR * drop * 1000:12.3f} {scaled:7.4f} {SPEC_LIMIT_PCT:>6}")
        if abs(drop - logged_drop) > max(0.01 * logged_drop, 5e-6):
            failures.append(f"{rail}: the nodes give {drop * 1000:.3f} mV, the solver's log {logged_drop * 1000:.3f} mV")
        if locked_pct is not None and share > locked_pct:
            failures.append(f"{rail}: {share:.4f}% at the run's power, over {locked_pct}%")
        elif locked_pct is not None:
            passed += 1
        if scaled > SPEC_LIMIT_PCT:
            failures.append(f"{rail}: {scaled:.4f}% at {LOAD_FACTOR} times the run's power, over {SPEC_LIMIT_PCT}%")
        else:
            passed += 1
    lines.append("")

    # Pads' own power on the core supply, which the solve leaves out, added as an upper bound
    try:
        pad_core_w, pad_io_w, pad_count = read_pad_power(args.run)
    except InputError as error:
        failures.append(f"input: {error}")
        pad_core_w = None
    if pad_core_w is not None and supply and rails:
        lines.append(f"Pads' own power on the core supply, at most {pad_core_w * 1000:.3f} mW "
                     f"({pad_core_w / supply * 1000:.3f} mA) over {pad_count} pad cells: internal power and "
                     f"leakage on both of their supplies, and the switching of every pin but the pad pin of "
                     f"output-only pads ({pad_io_w * 1000:.3f} mW, drawn from IOVDD by the board's load)")
        worst_pads = 0.0
        for rail, (worst, drop, volts, watts, logged_drop, sources) in rails.items():
            scaled = LOAD_FACTOR * 100.0 * drop / supply * (watts + pad_core_w) / watts
            worst_pads = max(worst_pads, scaled)
            lines.append(f"{rail} with it: {watts * 1000 + pad_core_w * 1000:.2f} mW, at {LOAD_FACTOR} times "
                         f"{scaled:.4f}% (limit {SPEC_LIMIT_PCT}%)")
            if scaled > SPEC_LIMIT_PCT:
                failures.append(f"{rail}: {scaled:.4f}% at {LOAD_FACTOR} times the run's power with the pads' own")
        if worst_pads <= SPEC_LIMIT_PCT:
            passed += 1
    lines.append("")
    lines.append(f"Static drop is linear in the current of the resistive grid, so the drop at {LOAD_FACTOR} times "
                 f"the power is {LOAD_FACTOR} times the drop at the run's power.")

    # Fast corner against the typical one
    if args.typical:
        try:
            typical = read_power(args.typical)
            typical_supply = read_solver_log(args.typical, "VDD")[0]
        except InputError as error:
            failures.append(f"input: {error}")
            typical = None
        if typical and power and supply:
            covered = LOAD_FACTOR * typical["power_mw"]
            lines.append(f"The {power['corner']} power, {power['power_mw']:.2f} mW, is "
                         f"{power['power_mw'] / typical['power_mw']:.3f} times the {typical['corner']} power of "
                         f"{typical['power_mw']:.2f} mW ({args.typical.resolve()}). {LOAD_FACTOR} times the latter, "
                         f"{covered:.2f} mW, {'covers' if covered >= power['power_mw'] else 'falls short of'} it "
                         f"by {abs(covered - power['power_mw']):.2f} mW "
                         f"({100.0 * abs(covered / power['power_mw'] - 1.0):.1f}%).")
            current = power["power_mw"] / supply
            typical_current = typical["power_mw"] / typical_supply
            lines.append(f"In current (power over supply), which sets the drop, the corners draw {current:.2f} mA at "
                         f"{supply:.2f} V and {typical_current:.2f} mA at {typical_supply:.2f} V, "
                         f"{current / typical_current:.3f} times, so {LOAD_FACTOR} times the typical current "
                         f"{'covers' if LOAD_FACTOR * typical_current >= current else 'falls short of'} it.")
            if typical["workload"] != power["workload"]:
                failures.append(f"compare: the typical run's workload is {typical['workload']}, not {power['workload']}")

    lines.append("")
    lines.extend(failures)
    lines.append(f"ir_report: {passed} passed, {len(failures)} failed")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    for failure in failures[:10]:
        print(failure)
    return 1 if failures or not rails else 0


if __name__ == "__main__":
    sys.exit(main())
