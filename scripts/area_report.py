#!/usr/bin/env python3
"""Standard-cell area of one release by cause, from the cell tables of scripts/area_classes.tcl."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict


class Refused(Exception):
    pass


# Rows of the table, in order. Trees of the five synchronized resets and any other hold group
# found are put in where their kind stands.
FIXED_ROWS = [
    ("synthesized", "Synthesized logic, at synthesized masters"),
    ("setup buffer", "Setup repair: buffers (rebuffer)"),
    ("setup remap", "Setup repair: rebuilt gates (remap)"),
    ("resized", "Repair: resizing of synthesized cells"),
    ("electrical", "Electrical repair: buffers"),
    ("hold scan_en", "Hold: scan_en"),
    ("hold test_mode", "Hold: test_mode"),
    ("hold rst_n", "Hold: rst_n"),
    ("hold reset", "Hold: synchronized resets"),
    ("hold clock", "Hold: clocks"),
    ("hold data", "Hold: data"),
    ("tree clk", "Tree: clk"),
    ("tree tdm_bclk", "Tree: tdm_bclk"),
    ("tree spi_sclk", "Tree: spi_sclk"),
    ("tree reset", None),
    ("tree scan_en", "Tree: scan_en"),
    ("tree test_mode", "Tree: test_mode"),
    ("tree rst_n", "Tree: rst_n"),
    ("root delay", "Root delay: scan_en and rst_n"),
    ("leaf balancing", "Clock leaf balancing: delay cells"),
    ("spare", "Spares"),
    ("tie", "Ties"),
    ("antenna", "Antenna diodes"),
]
APART = [("decap", "Decap cells"), ("fill", "Fill cells")]
KNOWN = {key for key, _ in FIXED_ROWS} | {key for key, _ in APART}
FLOW_CLASSES = KNOWN - {"synthesized", "resized", "tie", "antenna"}


def read_netlist(path):
    """Flat instance names and masters of a synthesized netlist, hierarchy joined with '/'."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused(f"synthesized netlist: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S):
        cells = {}
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|assign|supply[01])\b", statement):
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not found:
                raise Refused(f"synthesized netlist: unparsed statement in {match.group(1)}: {statement[:60]}")
            cells[found.group(2).lstrip("\\")] = found.group(1)
        modules[match.group(1)] = cells
    if "algieba" not in modules:
        raise Refused(f"synthesized netlist {path}: no module algieba")

    flat = {}

    def descend(module, prefix):
        for name, master in modules[module].items():
            if master in modules:
                descend(master, f"{prefix}{name}/")
            else:
                flat[prefix + name] = master

    descend("algieba", "")
    if not flat:
        raise Refused(f"synthesized netlist {path}: no cells")
    return flat


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Refused(str(error))
    if not lines or lines[0].split("\t") != columns:
        raise Refused(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Refused(f"{path}:{number}: unparsed line: {line[:60]}")
        rows.append(fields)
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


def plain(name):
    return name.replace("\\", "")


def scan_twin(master):
    # The scan swap stage replaces every flop sg13g2_dfX by sg13g2_sdfX of the same drive.
    return "sg13g2_s" + master[len("sg13g2_"):] if master.startswith("sg13g2_df") else master


def classify(path, netlist, master_area):
    """Cells and area by row key for one database."""
    cells = Counter()
    area = defaultdict(float)
    unknown = []
    seen = set()
    for name, master, size, kind in read_table(path, ["instance", "master", "area_um2", "class"]):
        try:
            size = float(size)
        except ValueError:
            raise Refused(f"{path}: unparsed area {size} of {name}")
        key = plain(name)
        seen.add(key)
        if kind not in KNOWN and not kind.startswith("tree reset "):
            unknown.append(f"{name} ({master}): {kind}")
            continue
        row = kind
        if row == "synthesized":
            if key not in netlist:
                unknown.append(f"{name} ({master}): not in the synthesized netlist and named by no step")
                continue
            base = scan_twin(netlist[key])
            if base not in master_area:
                raise Refused(f"{path}: no area for master {base} of {name}")
            if base != master:
                cells["resized"] += 1
                area["resized"] += size - master_area[base]
                size = master_area[base]
        elif row in FLOW_CLASSES or row.startswith("tree reset "):
            if key in netlist:
                unknown.append(f"{name} ({master}): named as {row}, yet in the synthesized netlist")
                continue
        cells[row] += 1
        area[row] += size
    if unknown:
        raise Refused(f"{path}: cells in no class: {len(unknown)}, first " + "; ".join(unknown[:5]))
    return cells, area, seen


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same commit")
    parser.add_argument("--masters", required=True)
    parser.add_argument("--database", action="append", required=True,
                        help="NAME=CELLS.tsv, or NAME=none:REASON for a database that the release lacks")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off placement run on the last database")
    parser.add_argument("--recorded", help="the release run's cell_area_um2, as runs/signoff.csv holds it")
    parser.add_argument("--def", dest="def_file", help="the last database's DEF, whose SHA-256 is printed")
    parser.add_argument("--release-sha256", help="SHA-256 of the release run's own DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        masters = read_table(args.masters, ["master", "type", "area_um2"])
        master_area = {name: float(size) for name, _, size in masters}
        master_type = {name: kind for name, kind, _ in masters}
        missing = sorted({master for master in netlist.values()} - set(master_type)
                         | {scan_twin(master) for master in netlist.values()} - set(master_type))
        if missing:
            raise Refused(f"no master {missing[0]} for the synthesized netlist in {args.masters}")
        netlist = {name: master for name, master in netlist.items() if master_type[master].startswith("CORE")}

        databases = []
        for entry in args.database:
            name, _, source = entry.partition("=")
            if source.startswith("none:"):
                databases.append((name, None, source[5:]))
            else:
                databases.append((name, classify(source, netlist, master_area), None))
        present = [entry for entry in databases if entry[1]]
        if not present or databases[-1][1] is None:
            raise Refused("the last database is missing")
        first, last = present[0], present[-1]

        try:
            figures = json.load(open(args.signoff))["figures"]
            signed = float(figures["cell_area_um2"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Refused(f"no cell_area_um2 in {args.signoff}: {error!r}")

        rows = []
        resets = sorted({key for entry in present for key in entry[1][0] if key.startswith("tree reset ")})
        for key, label in FIXED_ROWS:
            if key == "tree reset":
                rows += [(reset, "Tree: " + reset[len("tree "):].replace("u_core.", "")) for reset in resets]
            elif key in ("hold clock", "hold test_mode") and not any(entry[1][0][key] for entry in present):
                continue
            else:
                rows.append((key, label))

        width = max(len(label) for _, label in rows + APART + [("", "Total")]) + 2
        columns = [name for name, _, _ in databases] + [f"{last[0]} - {first[0]}"]
        lines = [args.title, ""]
        lines.append(" " * width + "".join(f"{name:>22}" for name in columns))
        lines.append(" " * width + "".join(f"{'cells':>10}{'area um2':>12}" for _ in columns))

        def cell_text(cells, area, key):
            count = cells[key]
            if key == "resized":
                return f"{'(' + number(count) + ')':>10}{number(area[key]):>12}"
            if not count:
                return f"{'-':>10}{'-':>12}"
            return f"{number(count):>10}{number(area[key]):>12}"

        def line_for(key, label):
            text = f"{label:<{width}}"
            for _, result, _ in databases:
                text += f"{'n/a':>10}{'n/a':>12}" if result is None else cell_text(result[0], result[1], key)
            change_cells = last[1][0][key] - first[1][0][key]
            change_area = last[1][1][key] - first[1][1][key]
            text += f"{'' if key == 'resized' else f'{change_cells:+,}':>10}{change_area:>+12,.0f}"
            return text

        totals = []
        for key, label in rows:
            lines.append(line_for(key, label))
        text = f"{'Total':<{width}}"
        for _, result, _ in databases:
            if result is None:
                text += f"{'n/a':>10}{'n/a':>12}"
                totals.append(None)
                continue
            count = sum(result[0][key] for key, _ in rows if key != "resized")
            area = sum(result[1][key] for key, _ in rows)
            totals.append((count, area))
            text += f"{number(count):>10}{number(area):>12}"
        valid = [total for total in totals if total]
        text += f"{valid[-1][0] - valid[0][0]:>+10,}{valid[-1][1] - valid[0][1]:>+12,.0f}"
        lines.append(text)
        for key, label in APART:
            lines.append(line_for(key, label + " (not in the total)"))
        lines.append("")

        for name, result, reason in databases:
            if result is None:
                lines.append(f"No {name} database: {reason}.")
        gone = [name for name in netlist if name not in last[1][2]]
        synthesized_area = sum(master_area[scan_twin(master)] for master in netlist.values())
        lines.append(f"Synthesized netlist: {number(len(netlist))} cells, {number(synthesized_area)} um2 with the flops at "
                     f"their scan twins. {number(len(gone))} of them are not in the {last[0]} database.")

        total = totals[-1][1]
        verdict = "equal" if abs(total - signed) < 0.01 else "DIFFERENT"
        lines.append(f"{last[0]} total {number(total, 4)} um2, sign-off placement run's cell_area_um2 "
                     f"{number(signed, 4)} um2: {verdict}")
        if args.recorded is not None:
            try:
                recorded = float(args.recorded)
            except ValueError:
                raise Refused(f"unparsed recorded cell_area_um2 '{args.recorded}'")
            lines.append(f"cell_area_um2 recorded by the release run: {number(recorded)} um2")
        if args.def_file:
            try:
                digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
            except OSError as error:
                raise Refused(str(error))
            text = f"SHA-256 of the {last[0]} DEF: {digest}"
            if args.release_sha256:
                text += (", the same bytes as the release run's" if digest == args.release_sha256
                         else f", not the release run's ({args.release_sha256[:12]}...)")
            lines.append(text)
        if verdict != "equal":
            raise Refused(f"the {last[0]} total {total:.4f} um2 is not the sign-off run's cell_area_um2 {signed:.4f} um2")
    except Refused as error:
        print(f"area report: FAIL, {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
