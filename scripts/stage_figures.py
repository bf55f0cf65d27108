#!/usr/bin/env python3
"""Timing and power of each layout stage against the release goals and a sign-off run.

Reads the stage timing summaries that the flow writes (one line per scene: setup WNS, TNS and hold
WNS), the stage power files of scripts/stage_power.tcl, the router's count of crosstalk-prone nets
per stage, its count of clock trunk nets whose rule it dropped per routing stage, the [[goal]] rows
of the sign-off configuration and the figures of a sign-off run's report.json, and writes a table
with each stage, the sign-off run, and the offset from each stage to sign-off. Any missing or
unreadable input fails the report.
"""

import argparse
import json
import re
import sys
import tomllib

STAGES = [
    ("cts", "clock trees", "cts_timing.txt"),
    ("global_route", "global routes", "global_route_timing.txt"),
    ("final", "final, extracted", "final_timing.txt"),
    ("eco", "ECO, extracted", "eco_timing.txt"),
]

# The final stage runs no repair, so the router gives it no count
REPAIR_STAGES = ("cts", "global_route", "eco")

# The stages in which the router routes. The final database keeps the detailed routes, and the
# ECO database comes from two rounds.
ROUTING_STAGES = ("global_route", "detail_route", "eco_1", "eco")
ROUTES_OF = {"global_route": ("global_route",), "final": ("detail_route",), "eco": ("eco_1", "eco")}
DROP_COUNT = re.compile(r"^(\d+)(\+?)$")
SCENES = ("slow", "fast", "shift_slow", "shift_fast")
LINE = re.compile(r"^(\S+)\s+setup WNS\s+(-?\d+\.\d+) TNS\s+(-?\d+\.\d+) hold WNS\s+(-?\d+\.\d+)$")
COLUMNS = [
    ("setup_slack_func_slow_1p08V_125C_ns", "setup func/mbist"),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup shift"),
    ("hold_slack_ns", "hold"),
    ("power_mw", "power mW"),
]


def fail(message):
    print(f"stage_figures: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def stage_timing(path):
    scenes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        match = LINE.match(line.strip())
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        scenes[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    missing = [scene for scene in SCENES if scene not in scenes]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return {
        "setup_slack_func_slow_1p08V_125C_ns": scenes["slow"][0],
        "setup_slack_shift_slow_1p08V_125C_ns": scenes["shift_slow"][0],
        "hold_slack_ns": min(hold for _, hold in scenes.values()),
    }


def stage_power(path, stage):
    try:
        fields = open(path).read().strip().split("\t")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if len(fields) != 4 or fields[0] != stage:
        fail(f"{path}: not a power line of stage {stage}")
    try:
        return float(fields[1]), int(fields[2]), int(fields[3])
    except ValueError:
        fail(f"{path}: unparsed power line {fields!r}")


def flagged_nets(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or fields[0] not in REPAIR_STAGES or not fields[1].isdigit():
            fail(f"{path}: unparsed line {line!r}")
        stage, count, share = fields[0], int(fields[1]), fields[2]
        if stage in counts:
            fail(f"{path}: two lines for {stage}")
        if share == "-" and count == 0:
            counts[stage] = (0, None)
            continue
        try:
            counts[stage] = (count, float(share))
        except ValueError:
            fail(f"{path}: unparsed line {line!r}")
    missing = [stage for stage in REPAIR_STAGES if stage not in counts]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return counts


def trunk_drops(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        match = DROP_COUNT.match(fields[1]) if len(fields) == 3 else None
        if not match or fields[0] not in ROUTING_STAGES or (match.group(1) == "0") != (fields[2] == "-"):
            fail(f"{path}: unparsed line {line!r}")
        if fields[0] in counts:
            fail(f"{path}: two lines for {fields[0]}")
        counts[fields[0]] = (fields[1], None if fields[2] == "-" else fields[2])
    missing = [stage for stage in ROUTING_STAGES if stage not in counts]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the stage timing summaries")
    parser.add_argument("--power", required=True, help="folder of the stage power files")
    parser.add_argument("--flagged", required=True, help="the router's crosstalk count per stage")
    parser.add_argument("--trunk-drops", required=True, help="the router's count of clock trunk nets whose "
                        "rule it dropped, per routing stage")
    parser.add_argument("--config", required=True, help="sign-off configuration with [[goal]] rows")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: {error}")
    goals = {}
    for goal in config.get("goal", []):
        bound = ("min", goal["min"]) if "min" in goal else ("max", goal["max"])
        goals[goal["figure"]] = bound
    for figure, _ in COLUMNS:
        if figure not in goals:
            fail(f"{args.config}: no goal on {figure}")

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"{args.signoff}/report.json: {error}")
    figures = report.get("figures", {})
    signoff = {}
    for figure, _ in COLUMNS:
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{args.signoff}/report.json: no figure {figure}")
        signoff[figure] = float(figures[figure])

    flagged = flagged_nets(args.flagged)
    drops = trunk_drops(args.trunk_drops)
    rows = []
    for stage, label, timing_file in STAGES:
        values = stage_timing(f"{args.reports}/{timing_file}")
        power, found, missing = stage_power(f"{args.power}/{stage}.tsv", stage)
        values["power_mw"] = power
        if stage not in flagged:
            nets = "n/a"
        elif flagged[stage][1] is None:
            nets = "0"
        else:
            nets = f"{flagged[stage][0]} ({flagged[stage][1]:.2f})"
        dropped = " / ".join(drops[routing][0] for routing in ROUTES_OF.get(stage, ())) or "n/a"
        rows.append((label, values, nets, dropped, f"{found} with activity, {missing} without"))

    def cell(figure, value):
        return f"{value:.3f}" if figure != "power_mw" else f"{value:.2f}"

    width = 22
    out = [
        "Stage figures against the release goals",
        f"Sign-off run: {args.signoff}",
        "",
        "Setup at the slow corner (mbist has func's constraints), hold worst of the modes at both",
        "corners, in ns. The stages' timing is the flow's own (estimates up to the global routes,",
        "extracted parasitics from the final database on). Power is at the typical corner with the",
        "sign-off run's workload activity on placement estimates, in mW. Offset: sign-off less the stage.",
        "Flagged nets: the router's own count of nets ahead of set or reset pins that switching",
        "neighbours could flip, with the worst share of the supply: the largest count of the stage's",
        "repairs, and at the ECO that of a session of its own on the ECO database (the final stage",
        "runs no repair).",
        "Trunk drops: clock trunk nets whose rule the router dropped to ease congestion, which must be",
        "none. The final database's routes are those of detailed routing, and the ECO's count is given",
        "for each of its two rounds. A count ending in + is a lower bound, where the router stopped",
        "printing the nets.",
        "",
        f"{'stage':<{width}}" + "".join(f"{name:>18}" for _, name in COLUMNS) + f"{'flagged nets':>15}"
        + f"{'trunk drops':>13}" + "  power activity",
        f"{'goal':<{width}}" + "".join(f"{goals[f][0] + ' ' + cell(f, goals[f][1]):>18}" for f, _ in COLUMNS),
    ]
    for label, values, nets, dropped, note in rows:
        out.append(f"{label:<{width}}" + "".join(f"{cell(f, values[f]):>18}" for f, _ in COLUMNS)
                   + f"{nets:>15}{dropped:>13}  {note}")
    out.append(f"{'sign-off':<{width}}" + "".join(f"{cell(f, signoff[f]):>18}" for f, _ in COLUMNS))
    out.append("")
    out.append("Offset, sign-off less the stage:")
    for label, values, _, _, _ in rows:
        out.append(f"{label:<{width}}" + "".join(f"{signoff[f] - values[f]:>+18.3f}" for f, _ in COLUMNS))
    out.append("")
    met = []
    for figure, name in COLUMNS:
        kind, bound = goals[figure]
        ok = signoff[figure] >= bound if kind == "min" else signoff[figure] <= bound
        met.append(ok)
        out.append(f"goal {name}: sign-off {cell(figure, signoff[figure])} against {kind} "
                   f"{cell(figure, bound)}: {'met' if ok else 'missed'}")
    count, share = flagged["eco"]
    out.append(f"flagged nets at the ECO stage: {count}" + (f", worst {share:.2f} of the supply" if share else ""))
    out.append("trunk rules dropped: " + ", ".join(
        f"{stage} {drops[stage][0]}" + (f" (first {drops[stage][1]})" if drops[stage][1] else "")
        for stage in ROUTING_STAGES))
    out.append(f"stage_figures: {len(rows)} stages, {sum(met)} of {len(met)} goals met at sign-off")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(out[-1])


if __name__ == "__main__":
    main()
