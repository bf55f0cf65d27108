#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, with our own path figures beside them."""

import argparse
import re
import sys
from pathlib import Path

# Setup at the slow corner, hold at the fast one, as the specification times them
CHECKS = (
    ("setup", "max", "slow_1p08V_125C"),
    ("hold", "min", "fast_1p32V_m40C"),
)
PATH_COUNT = 10
SLACK_FIELDS = 7
LIMITERS = ("cell delay", "wire", "skew", "SRAM clock to output")
START_KINDS = {"register": "register", "sram": "SRAM", "port": "port"}


class InputError(Exception):
    pass


def number(text, where):
    if not re.fullmatch(r"-?\d+(\.\d+)?", text):
        raise InputError(f"{where}: {text!r} is not a number")
    return float(text)


# Selection from the sign-off run

def read_slacks(path, side):
    """The slack rows of one side (max or min) of a sign-off sta.tsv, strictly parsed."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    ended = False
    for number_in_file, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        where = f"{path}:{number_in_file}"
        if len(fields) != SLACK_FIELDS:
            raise InputError(f"{where}: slack row with {len(fields)} fields, expected {SLACK_FIELDS}")
        _, row_side, role, port_flag, slack, endpoint, startpoint = fields
        if row_side not in ("max", "min") or port_flag not in ("0", "1") or not role:
            raise InputError(f"{where}: slack row not understood: {line!r}")
        if not endpoint or not startpoint:
            raise InputError(f"{where}: slack row without its endpoint or startpoint")
        value = number(slack, where)
        if row_side == side:
            rows.append({"role": role, "port": port_flag, "slack": value, "endpoint": endpoint,
                         "startpoint": startpoint})
    if not ended:
        raise InputError(f"{path}: no end record, the file is cut short")
    if not rows:
        raise InputError(f"{path}: no {side} slack rows")
    return rows


def worst_endpoints(rows):
    """The worst row of each endpoint, the ten worst endpoints first. Every path group takes part."""
    worst = {}
    for row in sorted(rows, key=lambda row: (row["slack"], row["endpoint"], row["startpoint"])):
        worst.setdefault(row["endpoint"], row)
    return sorted(worst.values(), key=lambda row: (row["slack"], row["endpoint"]))[:PATH_COUNT]


def select(run, folder, modes):
    folder.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        for check, side, signoff_corner in CHECKS:
            rows = worst_endpoints(read_slacks(run / "timing" / mode / signoff_corner / "sta.tsv", side))
            with open(folder / f"{mode}_{check}.list", "w") as out:
                for rank, row in enumerate(rows, 1):
                    out.write("\t".join([str(rank), row["role"], row["port"], f"{row['slack']:.6f}",
                                         row["endpoint"], row["startpoint"]]) + "\n")
            print(f"{mode} {check}: {len(rows)} endpoints, worst {rows[0]['slack']:.3f} ns at {signoff_corner}")


# Our own path reports

PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+){3,5})([\^v])\s+(\S+)\s+\((.+)\)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def pin_line(line):
    """(numbers, pin, cell) of a pin line of report_checks, or None"""
    match = PIN_LINE.match(line)
    if not match:
        return None
    return [float(value) for value in match.group(1).split()], match.group(3), match.group(4)


def clock_latency(lines, instance):
    """Clock arrival at the instance's clock pin less the clock edge, on one side of a path. A port, or
    a path that ignores clock latency, takes the clock network delay line or nothing."""
    edge_time = 0.0
    network = 0.0
    for line in lines:
        match = TIME_LINE.match(line)
        if not match:
            continue
        if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", match.group(3)):
            edge_time = float(match.group(2))
        elif match.group(3).startswith("clock network delay"):
            network = float(match.group(1))
    if instance is not None:
        for line in lines:
            parsed = pin_line(line)
            if parsed and parsed[1].startswith(instance + "/") and len(parsed[0]) == 3:
                return parsed[0][2] - edge_time
    return network


def split_paths(text):
    """Each path of a report_checks text, as its list of lines"""
    paths = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            paths.append([])
        if paths:
            paths[-1].append(line)
    return paths


def header_name(lines, key, whole=False):
    for line in lines:
        if line.startswith(key):
            return line if whole else line.split()[1]
    raise InputError(f"path report without {key!r}")


def analyse(lines, kind, check, endpoint):
    """Figures of one path of report_checks -format full_clock_expanded -fields {input_pins ...}"""
    start = header_name(lines, "Startpoint:")
    end = header_name(lines, "Endpoint:")
    if endpoint != end and not endpoint.startswith(end + "/"):
        raise InputError(f"path to {endpoint}: the report ends at {end}")
    group = " ".join(header_name(lines, "Path Group:", whole=True).split()[2:])
    arrival_at = next((index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")), None)
    required_at = next((index for index, line in enumerate(lines) if line.rstrip().endswith("data required time")), None)
    slack_line = next((line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if arrival_at is None or required_at is None or slack_line is None:
        raise InputError(f"path to {end}: report without its arrival, required time or slack")
    launch = lines[:arrival_at]
    capture = lines[arrival_at + 1:required_at]

    start_instance = None if kind == "port" else start
    end_instance = None if "(output port" in " ".join(lines[:6]) else end
    launch_latency = clock_latency(launch, start_instance)
    capture_latency = clock_latency(capture, end_instance)

    # The data path begins after the launching clock pin, or at the input port
    data = []
    begun = kind == "port"
    for line in launch:
        parsed = pin_line(line)
        if not parsed:
            continue
        numbers, pin, cell = parsed
        if not begun:
            begun = pin.startswith(start + "/") and len(numbers) == 3
            continue
        if cell == "in":
            continue
        data.append((len(numbers) == 5, numbers[-2], pin))
    if not data:
        raise InputError(f"path to {end}: no data path found after {start}")

    cells = [delay for is_cell, delay, _ in data if is_cell]
    wires = [delay for is_cell, delay, _ in data if not is_cell]
    launch_arc = cells[0] if kind in ("register", "sram") and cells else 0.0
    depth = len(cells) - (1 if kind in ("register", "sram") else 0)
    skew = capture_latency - launch_latency
    against = max(0.0, -skew) if check == "setup" else max(0.0, skew)
    cell_sum = sum(cells)
    wire_sum = sum(wires)

    if kind == "sram" and launch_arc > max(cell_sum - launch_arc, wire_sum, against):
        limiter = "SRAM clock to output"
    else:
        limiter = max((cell_sum, "cell delay"), (wire_sum, "wire"), (against, "skew"))[1]
    return {
        "group": group, "slack": float(slack_line.split()[0]), "depth": depth, "cell": cell_sum,
        "wire": wire_sum, "launch": launch_latency, "capture": capture_latency, "skew": skew,
        "launch_arc": launch_arc, "limiter": limiter, "end": end,
    }


def read_session(path, expected):
    """The paths of one session, by rank. The session must have reached its done record."""
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    blocks = {}
    done = None
    current = None
    for line in text.splitlines():
        if line.startswith("path\t"):
            fields = line.split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                raise InputError(f"{path}: path record not understood: {line!r}")
            _, rank, kind, slack = fields
            if kind not in START_KINDS:
                raise InputError(f"{path}: unknown kind of startpoint {kind!r}")
            current = int(rank)
            blocks[current] = {"kind": kind, "own": number(slack, path), "lines": []}
        elif line.startswith("done\t"):
            done = int(number(line.split("\t")[1], path))
            current = None
        elif current is not None:
            blocks[current]["lines"].append(line)
    if done != expected or sorted(blocks) != list(range(1, expected + 1)):
        raise InputError(f"{path}: {len(blocks)} of {expected} paths, {'no' if done is None else done} done record")
    return blocks


def read_list(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    entries = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}: endpoint line not understood: {line!r}")
        rank, role, port_flag, slack, endpoint, startpoint = fields
        entries.append({"rank": int(rank), "role": role, "slack": float(slack), "endpoint": endpoint,
                        "startpoint": startpoint})
    if not entries:
        raise InputError(f"{path}: no endpoints")
    return entries


def table(rows, columns):
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(columns)]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


COLUMNS = ["rank", "check", "group", "start kind", "startpoint", "endpoint", "signoff ns", "own ns", "diff ns", "depth",
           "cell ns", "wire ns", "launch ns", "capture ns", "skew ns", "limiter"]


def report(run, folder, out, modes, database):
    lines = [
        f"Worst paths of the sign-off run {run}",
        "",
        "Startpoint, endpoint and sign-off slack are the sign-off run's own, from timing/MODE/CORNER/sta.tsv:",
        "the ten worst distinct endpoints of each mode for setup at slow_1p08V_125C and for hold at",
        "fast_1p32V_m40C. Every path group takes part (clocks, asynchronous recovery and removal, path",
        "delay, output ports) and is named in the group column, and an endpoint in several groups counts",
        "once, with its worst row.",
        "",
        f"Depth, delays, latencies and our own slack come from report_checks on {database}",
        "with the flow's extracted parasitics beside it (slow.spef, fast.spef), one mode and one corner",
        "per session, to the endpoint and through the startpoint that sign-off names (from it, for a",
        "port). Depth counts the cell arcs of the data path without the launching register or SRAM. The",
        "cell and wire sums cover the data path, the launching arc included. Skew is the capture clock",
        "latency less the launch latency.",
        "",
        "Limiter: SRAM clock to output where the path starts at an SRAM and its clock-to-output arc is",
        "larger than the rest of the cell delay, the wire delay and the skew against the check. Otherwise",
        "the largest of the cell delay sum, the wire delay sum and the skew against the check, which is",
        "a capture clock earlier than launch for setup and later than launch for hold. Skew in favour of",
        "the check never limits.",
        "",
        "Our slack differs from sign-off's because sign-off extracts its own parasitics from its copy of",
        "the layout. Both read constraints/MODE.sdc with propagated clocks, Liberty with the same timing",
        "(sign-off takes the pads' from the kit, we take the flow's copy), and time recovery, removal",
        "and gated-clock checks. The port budgets and pad loads of signoff/algieba.toml are those that",
        "the SDC sets already, and its board driver is not in sign-off's own timing constraints either,",
        "so nothing of it is applied here.",
    ]
    summary = []
    for mode in modes:
        counts_line = []
        for check, side, signoff_corner in CHECKS:
            entries = read_list(folder / f"{mode}_{check}.list")
            paths = read_session(folder / f"{mode}_{check}.paths", len(entries))
            rows = []
            counts = dict.fromkeys(LIMITERS, 0)
            for entry in entries:
                block = paths[entry["rank"]]
                candidates = [analyse(lines, block["kind"], check, entry["endpoint"]) for lines in split_paths("\n".join(block["lines"]))]
                if not candidates:
                    raise InputError(f"{mode} {check}: no path reported to {entry['endpoint']}")
                figures = min(candidates, key=lambda candidate: candidate["slack"])
                if abs(figures["slack"] - block["own"]) > 0.0005:
                    raise InputError(f"{mode} {check}: the report and the path search disagree on {entry['endpoint']}")
                counts[figures["limiter"]] += 1
                rows.append([
                    str(entry["rank"]), entry["role"], figures["group"], START_KINDS[block["kind"]],
                    entry["startpoint"], entry["endpoint"],
                    f"{entry['slack']:.3f}", f"{figures['slack']:.3f}", f"{figures['slack'] - entry['slack']:+.3f}",
                    str(figures["depth"]), f"{figures['cell']:.3f}", f"{figures['wire']:.3f}",
                    f"{figures['launch']:.3f}", f"{figures['capture']:.3f}", f"{figures['skew']:+.3f}",
                    figures["limiter"],
                ])
            lines += ["", "", f"{mode}: {check} at {signoff_corner}", ""]
            lines += table(rows, COLUMNS)
            counted = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
            counts_line.append(f"{check} {counted}")
        summary.append(f"{mode}: " + "; ".join(counts_line))
    lines += ["", "", "Limiters of the ten worst endpoints", ""] + summary
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("select", "report"))
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("folder", type=Path, help="folder of the endpoint lists and path reports")
    parser.add_argument("modes", nargs="+")
    parser.add_argument("--out", type=Path, help="report file (report step)")
    parser.add_argument("--database", default="the ECO database", help="database named in the report")
    args = parser.parse_args()
    try:
        if args.step == "select":
            select(args.run, args.folder, args.modes)
        else:
            if args.out is None:
                raise InputError("the report step needs --out")
            report(args.run, args.folder, args.out, args.modes, args.database)
    except InputError as error:
        print(f"worst paths: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
