#!/usr/bin/env python3
"""Clock tree report from the per-session files of scripts/clock_tree_report.tcl and a sign-off power run."""

import argparse
import math
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
KINDS = ("buffer", "inverter", "gate", "mux", "pad", "other")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def count(text, where):
    if not text.isdigit():
        raise ReportError(f"{where}: '{text}' is not a count")
    return int(text)


def read_session(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing, the session did not write its file")
    session = {"clocks": {}, "cells": {}, "stops": {}, "path": path}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        record = fields[0]
        if ended:
            raise ReportError(f"{where}: line after the end record")
        if record == "session" and len(fields) == 5 and line_number == 1:
            session.update(mode=fields[1], corner=fields[2], database=fields[3], parasitics=fields[4])
        elif "mode" not in session:
            raise ReportError(f"{where}: the file does not start with its session record")
        elif record == "clock" and len(fields) == 16:
            name = fields[1]
            if name in session["clocks"]:
                raise ReportError(f"{where}: clock {name} listed twice")
            session["clocks"][name] = {
                "period": number(fields[2], where),
                "sinks": count(fields[3], where),
                "insertion_min": fields[4],
                "insertion_max": fields[5],
                "levels": count(fields[6], where),
                "kinds": {kind: count(text, where) for kind, text in zip(KINDS, fields[7:13])},
                "stops": count(fields[13], where),
                "earliest": fields[14],
                "latest": fields[15],
            }
            session["cells"][name] = {}
            session["stops"][name] = []
        elif record == "cell" and len(fields) == 5:
            clock, kind, master, instance = fields[1:]
            if clock not in session["clocks"] or kind not in KINDS:
                raise ReportError(f"{where}: cell of an unknown clock or kind")
            session["cells"][clock][instance] = (kind, master)
        elif record == "stop" and len(fields) == 3:
            if fields[1] not in session["clocks"]:
                raise ReportError(f"{where}: stop of an unknown clock")
            session["stops"][fields[1]].append(fields[2])
        elif record == "unclocked" and len(fields) == 2:
            session["unclocked"] = count(fields[1], where)
        elif record == "end" and len(fields) == 3:
            clocks = count(fields[1], where)
            cells = count(fields[2], where)
            if clocks != len(session["clocks"]) or cells != sum(len(c) for c in session["cells"].values()):
                raise ReportError(f"{where}: the end record counts {clocks} clocks and {cells} cells, "
                                  "which the file does not hold")
            ended = True
        else:
            raise ReportError(f"{where}: unparsed line: {line[:80]}")
    if not ended:
        raise ReportError(f"{path}: no end record, the session stopped before finishing its file")
    if "unclocked" not in session:
        raise ReportError(f"{path}: no count of unclocked registers")
    if session["corner"] not in CORNERS:
        raise ReportError(f"{path}: unknown corner {session['corner']}")

    # Each clock that the mode defines must reach sinks, and its own figures must agree
    if not session["clocks"]:
        raise ReportError(f"{path}: the {session['mode']} mode defines no clock")
    for name, clock in session["clocks"].items():
        where = f"{path}: {name} in {session['mode']} at {session['corner']}"
        if clock["sinks"] == 0:
            raise ReportError(f"{where} reaches no sink")
        clock["insertion_min"] = number(clock["insertion_min"], where)
        clock["insertion_max"] = number(clock["insertion_max"], where)
        if not 0 <= clock["insertion_min"] <= clock["insertion_max"]:
            raise ReportError(f"{where}: insertion {clock['insertion_min']} to {clock['insertion_max']} ns")
        kinds = {kind: 0 for kind in KINDS}
        for kind, master in session["cells"][name].values():
            kinds[kind] += 1
        if kinds != clock["kinds"] or len(session["stops"][name]) != clock["stops"]:
            raise ReportError(f"{where}: cell or stop counts differ from the records below")
        if kinds["pad"] != 1:
            raise ReportError(f"{where}: {kinds['pad']} pad cells on the network, expected the clock's own")
    return session


def read_power(folder):
    table = folder / "instances.tsv"
    if not table.is_file():
        raise ReportError(f"{table}: missing")
    rows = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise ReportError(f"{table}: header is not {' '.join(POWER_COLUMNS)}")
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{table}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise ReportError(f"{where}: unparsed line: {line[:80]}")
        if fields[0] in rows:
            raise ReportError(f"{where}: instance {fields[0]} listed twice")
        rows[fields[0]] = (number(fields[5], where), number(fields[4], where))
    if not rows:
        raise ReportError(f"{table}: no instance rows")

    log = folder / "clocks.log"
    if not log.is_file():
        raise ReportError(f"{log}: missing")
    group = set()
    finished = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            group.add(fields[2])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
    if not finished or not group:
        raise ReportError(f"{log}: unfinished, or without GROUP clock lines")
    return rows, group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=Path, required=True, help="power folder of the sign-off run")
    parser.add_argument("--out", type=Path, required=True, help="report file")
    parser.add_argument("sessions", type=Path, nargs="+", help="one file per mode and corner")
    arguments = parser.parse_args()

    sessions = {}
    for path in arguments.sessions:
        session = read_session(path)
        key = (session["mode"], session["corner"])
        if key in sessions:
            raise ReportError(f"{path}: {key[0]} at {key[1]} given twice")
        sessions[key] = session
    modes = list(dict.fromkeys(mode for mode, corner in sessions))

    # A mode's networks must be the same cells at both corners
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                raise ReportError(f"the {mode} mode has no session at the {corner} corner")
        slow, fast = (sessions[(mode, corner)] for corner in CORNERS)
        if slow["cells"] != fast["cells"] or {c: s["sinks"] for c, s in slow["clocks"].items()} != \
                {c: s["sinks"] for c, s in fast["clocks"].items()}:
            raise ReportError(f"the {mode} mode has other clocks, cells or sinks at slow than at fast")
    if len({session["database"] for session in sessions.values()}) != 1:
        raise ReportError("the sessions read different databases")
    if "func" not in modes:
        raise ReportError("no session of the func mode, whose networks the power is summed over")

    rows, group = read_power(arguments.power)

    # Power of the func mode's networks, in which the peak workload runs
    networks = sessions[("func", "slow")]["cells"]
    clock_power = {}
    for clock, cells in networks.items():
        missing = [name for name in cells if name not in rows]
        if missing:
            raise ReportError(f"{arguments.power / 'instances.tsv'}: no row for {len(missing)} cells of the "
                              f"{clock} network, such as {missing[0]}")
        clock_power[clock] = sum(rows[name][0] for name in cells)
    network = set().union(*(set(cells) for cells in networks.values()))
    network_power = sum(rows[name][0] for name in network)
    pad_cells = {name for cells in networks.values() for name, (kind, master) in cells.items() if kind == "pad"}
    pad_power = sum(rows[name][0] for name in pad_cells)
    design_power = sum(total for total, leakage in rows.values())
    if design_power <= 0:
        raise ReportError(f"{arguments.power / 'instances.tsv'}: total power is not positive")

    # Report
    first = sessions[(modes[0], "slow")]
    lines = [
        f"Clock tree of {first['database']}",
        f"Parasitics: {first['parasitics']}, {sessions[(modes[0], 'fast')]['parasitics']}",
        "",
        "Insertion: arrival of the clock's rising edge at the sinks from the clock port, late arrivals with the",
        "constraints' slower input edge and without their OCV derate. Skew: insertion max minus min over all sinks of the",
        "clock, the global spread and not the skew between launch and capture pairs. Sinks: register clock pins",
        "and the SRAMs' A_CLK and A_BIST_CLK. Levels: most cells from the pad cell to a sink, the pad cell not",
        "counted. Cells are those on the clock's network in that mode. Times in ns.",
        "",
        f"{'clock':<9} {'mode':<6} {'corner':<6} {'sinks':>6} {'ins min':>8} {'ins max':>8} {'skew':>6} "
        f"{'levels':>6} {'buf/inv':>9} {'gates':>6} {'muxes':>6}",
    ]
    rows_written = 0
    for mode in modes:
        for corner in CORNERS:
            for name, clock in sessions[(mode, corner)]["clocks"].items():
                kinds = clock["kinds"]
                earliest = round(clock["insertion_min"], 3)
                latest = round(clock["insertion_max"], 3)
                lines.append(
                    f"{name:<9} {mode:<6} {corner:<6} {clock['sinks']:>6} {earliest:>8.3f} "
                    f"{latest:>8.3f} {latest - earliest:>6.3f} "
                    f"{clock['levels']:>6} {str(kinds['buffer']) + '/' + str(kinds['inverter']):>9} "
                    f"{kinds['gate']:>6} {kinds['mux']:>6}")
                rows_written += 1

    for (mode, corner), session in sessions.items():
        for name, clock in session["clocks"].items():
            if clock["kinds"]["other"]:
                lines.append(f"note: {name} in {mode} at {corner} passes through {clock['kinds']['other']} "
                             "logic cells that are not buffers, inverters, clock gates or muxes")
        if session["unclocked"]:
            lines.append(f"note: {session['unclocked']} register clock pins have no clock in {mode} at {corner}")

    lines += [
        "",
        f"Clock network power at the typical corner and the peak workload ({arguments.power}),",
        "over the func mode's networks with the clock pad cells counted. A driver's row holds the",
        "switching power of the net it drives, so the buffers' rows include the clock wires and the sinks' pins.",
        "",
        f"{'clock':<9} {'cells':>6} {'power mW':>9} {'share %':>8}",
    ]
    for clock, power in clock_power.items():
        lines.append(f"{clock:<9} {len(networks[clock]):>6} {power * 1e3:>9.3f} {100 * power / design_power:>8.2f}")
    lines.append(f"{'clocks':<9} {len(network):>6} {network_power * 1e3:>9.3f} {100 * network_power / design_power:>8.2f}")
    lines.append(f"{'all':<9} {len(rows):>6} {design_power * 1e3:>9.3f} {100.0:>8.2f}")
    for clock, cells in networks.items():
        if all(rows[name][0] == rows[name][1] for name in cells):
            lines.append(f"{clock} does not toggle in the workload: its cells have leakage alone.")
    lines.append(f"The {len(pad_cells)} clock pad cells take {pad_power * 1e3:.3f} mW of the clocks' power.")
    lines.append(
        f"Sign-off's clock group: {len(group)} instances, this report's networks {len(network)}, "
        f"only here {len(network - group)}, only in sign-off's group {len(group - network)}")
    lines += ["", f"clock_tree_report: {rows_written} rows from {len(sessions)} sessions, "
                  f"clock networks {100 * network_power / design_power:.2f}% of the typical power"]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"clock_tree_report: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
