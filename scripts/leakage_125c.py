#!/usr/bin/env python3
"""Leakage at 125 C junction and the largest core current, from the slow and fast power runs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SLOW_VOLTS = 1.08
HIGH_VOLTS = 1.35
FAST_VOLTS = 1.32


def fail(message):
    print(f"leakage_125c: FAIL, {message}")
    sys.exit(1)


def read_figures(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in ("power_mw", "leakage_power_mw", "pad_power_mw", "ir_drop_pct"):
        if name not in figures:
            fail(f"{path} has no figure {name}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"the power check of {run} did not pass")
    return report, figures


def power_corner(report):
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            match = re.search(r"corner (\S+)", item["text"])
            if match:
                return match.group(1)
    fail("the power check names no corner")


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"{path} has an unexpected header")
    instances = []
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        try:
            instances.append((fields[0], fields[1], float(fields[4])))
        except (IndexError, ValueError):
            fail(f"{path} line {number} does not parse: {row!r}")
    return instances


def cell_leakage(liberty):
    """cell_leakage_power of every cell, in watts."""
    text = Path(liberty).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(pW|nW|uW)"', text)
    if not unit:
        fail(f"{liberty} gives no leakage_power_unit")
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[unit.group(1)]
    leakage = {}
    for match in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    cell_leakage_power\s*:\s*([-\d.eE+]+)',
                             text, re.S):
        if "\n  cell (" not in match.group(2):
            leakage[match.group(1)] = float(match.group(3)) * scale
    if not leakage:
        fail(f"{liberty} gives no cell_leakage_power")
    return leakage


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        return "pad"
    if cell.startswith("sg13g2_"):
        return "std"
    fail(f"cell {cell} is neither a standard cell, an SRAM nor a pad")


def worst_em_ratio(report):
    path = Path(report)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^supply_em: \d+ passed, 0 failed$", text, re.M):
        fail(f"{path} does not end with a passing supply EM verdict")
    ratios = [float(match.group(1)) for match in
              re.finditer(r"^(?:Metal\d|Via\d|TopVia\d|TopMetal\d)\s+\d+\s+\S+\s+\S+\s+([\d.]+)\s", text, re.M)]
    if len(ratios) < 13:
        fail(f"{path} holds {len(ratios)} layer rows, expected 13")
    return max(ratios)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow_run")
    parser.add_argument("fast_run")
    parser.add_argument("fast_em_report")
    parser.add_argument("liberty_low")
    parser.add_argument("liberty_high")
    parser.add_argument("report")
    args = parser.parse_args()

    slow_report, slow = read_figures(args.slow_run)
    fast_report, fast = read_figures(args.fast_run)
    if power_corner(slow_report) != "slow_1p08V_125C":
        fail(f"{args.slow_run} is not a power run at slow_1p08V_125C")
    if power_corner(fast_report) != "fast_1p32V_m40C":
        fail(f"{args.fast_run} is not a power run at fast_1p32V_m40C")

    # Leakage at 1.08 V and 125 C by kind of cell
    instances = read_instances(args.slow_run)
    leakage = {"std": 0.0, "sram": 0.0, "pad": 0.0}
    std_cells = {}
    for _, cell, watts in instances:
        leakage[kind(cell)] += watts
        if kind(cell) == "std":
            std_cells[cell] = std_cells.get(cell, 0) + 1
    total = sum(leakage.values())
    if abs(total * 1e3 - slow["leakage_power_mw"]) > 0.01 * slow["leakage_power_mw"]:
        fail(f"the instances' leakage, {total * 1e3:.4f} mW, differs from the run's {slow['leakage_power_mw']:.4f} mW")

    # Standard cells' factor between their 1.08 V and 1.35 V views at 125 C
    low = cell_leakage(args.liberty_low)
    high = cell_leakage(args.liberty_high)
    missing = sorted(cell for cell in std_cells if cell not in low or cell not in high)
    if missing:
        fail(f"no cell_leakage_power for {', '.join(missing[:5])}")
    sum_low = sum(count * low[cell] for cell, count in std_cells.items())
    sum_high = sum(count * high[cell] for cell, count in std_cells.items())
    power_factor = sum_high / sum_low
    current_factor = power_factor * SLOW_VOLTS / HIGH_VOLTS
    # Leakage current grows about exponentially with the supply, so the factor is taken to
    # 1.32 V on a logarithmic scale between the two views
    fraction = (FAST_VOLTS - SLOW_VOLTS) / (HIGH_VOLTS - SLOW_VOLTS)
    current_factor_fast = current_factor ** fraction

    core_leakage_ma = (leakage["std"] + leakage["sram"]) / SLOW_VOLTS * 1e3
    core_leakage_fast_ma = core_leakage_ma * current_factor_fast
    core_leakage_bound_ma = core_leakage_ma * current_factor
    fast_core_mw = fast["power_mw"] - fast["pad_power_mw"]
    fast_current_ma = fast_core_mw / FAST_VOLTS
    estimate_ma = fast_current_ma + core_leakage_fast_ma

    # Room left for leakage
    allowance_ma = 0.25 * fast_current_ma
    em_ratio = worst_em_ratio(args.fast_em_report)
    em_room_ma = fast_current_ma * (1.0 / em_ratio - 1.0)
    drop_pct = fast["ir_drop_pct"]
    ir_room_ma = fast_current_ma * (1.6 / drop_pct - 1.0)

    lines = [
        f"Leakage at 125 C junction from {args.slow_run}, the largest core current from {args.fast_run}",
        "",
        f"Slow corner (1.08 V, 125 C), peak workload: total {slow['power_mw']:.2f} mW, leakage {slow['leakage_power_mw']:.3f} mW",
        "kind            leakage mW   current mA at 1.08 V",
    ]
    for name, label in (("std", "standard cells"), ("sram", "SRAMs"), ("pad", "pads")):
        lines.append(f"{label:15s} {leakage[name] * 1e3:10.3f}   {leakage[name] / SLOW_VOLTS * 1e3:10.4f}")
    lines += [
        "",
        f"Standard cells' leakage by cell_leakage_power, over the {sum(std_cells.values())} standard-cell instances:",
        f"  1.08 V view {sum_low * 1e3:.3f} mW, 1.35 V view {sum_high * 1e3:.3f} mW, power factor {power_factor:.3f}",
        f"  current factor {current_factor:.3f} to 1.35 V, {current_factor_fast:.3f} to 1.32 V (logarithmic between the views)",
        "",
        f"Core leakage (standard cells and SRAMs) at 125 C: {core_leakage_ma:.3f} mA at 1.08 V,"
        f" {core_leakage_fast_ma:.3f} mA at 1.32 V ({core_leakage_bound_ma:.3f} mA with the 1.35 V factor)",
        f"Fast corner (1.32 V, -40 C), peak workload: {fast['power_mw']:.2f} mW, {fast_core_mw:.2f} mW without the pads,"
        f" {fast_current_ma:.2f} mA",
        f"Largest core current at 125 C, estimated: {fast_current_ma:.2f} + {core_leakage_fast_ma:.3f} = {estimate_ma:.2f} mA"
        f" ({estimate_ma / fast_current_ma:.4f} times the fast run's)",
        "",
        "Room for leakage on top of the fast run's current:",
        f"  1.25 times the current, which the IR target allows for: {allowance_ma:.2f} mA,"
        f" {allowance_ma / core_leakage_fast_ma:.0f} times the leakage estimated",
        f"  supply EM, worst ratio {em_ratio:.3f} at the fast run: {em_room_ma:.2f} mA,"
        f" {em_room_ma / core_leakage_fast_ma:.0f} times the leakage estimated",
        f"  IR limit itself, {drop_pct:.4f} % drop against 1.6 %: {ir_room_ma:.1f} mA",
        "",
    ]
    verdicts = [
        ("ir_allowance", core_leakage_fast_ma <= allowance_ma,
         f"{core_leakage_fast_ma:.3f} mA of leakage within the 1.25x allowance of {allowance_ma:.2f} mA"),
        ("supply_em", core_leakage_fast_ma <= em_room_ma,
         f"worst EM ratio {em_ratio * estimate_ma / fast_current_ma:.3f} with the leakage added"),
    ]
    for name, passed, text in verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed = sum(1 for _, passed, _ in verdicts if not passed)
    lines.append(f"leakage_125c: {len(verdicts) - failed} passed, {failed} failed")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
