#!/usr/bin/env python3
"""Capacitance of the kit's decap cells, simulated from its device models, and their total in a DEF."""

import argparse
import os
import re
import subprocess
import sys
import time

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
BIASES = (1.08, 1.20, 1.32)
TEMPERATURES = (-40, 25, 125)
TYPICAL_BIAS = 1.20
TYPICAL_TEMPERATURE = 25
FREQUENCY = 1e6
CORNER = "mos_tt"

# A 10 fF capacitor is driven in the same deck as the cells and must read back within 0.1%.
REFERENCE_FF = 10.0
REFERENCE_TOLERANCE = 1e-3

# A cell is refused outside 2 to 20 fF per um2 of gate. The kit's thin oxide (2 to 3 nm) gives
# at most 11 to 17 fF/um2 in inversion, and a cell cut off from VDD or VSS reads near zero.
GATE_DENSITY_RANGE = (2.0, 20.0)

SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class CheckError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*", text.lower())
    if not match:
        raise CheckError(f"not a SPICE number: {text}")
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def read_subcircuit(spice_text, spice_path, cell):
    """The cell's .subckt block and its gate area in um2."""
    lines = []
    for line in spice_text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    block = None
    for line in lines:
        words = line.split()
        if block is None:
            if len(words) >= 2 and words[0].lower() == ".subckt" and words[1] == cell:
                if words[2:] != ["VDD", "VSS"]:
                    raise CheckError(f"{cell} in {spice_path} has pins {words[2:]}, not VDD VSS")
                block = [line]
            continue
        block.append(line)
        if words and words[0].lower() == ".ends":
            break
    if block is None:
        raise CheckError(f"no subcircuit {cell} in {spice_path}")
    if not block[-1].lower().startswith(".ends"):
        raise CheckError(f"subcircuit {cell} in {spice_path} has no .ends")

    gate_area = 0.0
    for line in block[1:-1]:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
        if not words[0].upper().startswith("X") or "w" not in parameters or "l" not in parameters:
            raise CheckError(f"{cell}: element is not a MOS device with w and l: {line.strip()}")
        multiplier = spice_number(parameters.get("m", "1"))
        gate_area += spice_number(parameters["w"]) * spice_number(parameters["l"]) * multiplier * 1e12
    if gate_area <= 0.0:
        raise CheckError(f"{cell}: no devices in its subcircuit")
    return block, gate_area


def read_cell_size(lef_text, lef_path, cell):
    match = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell) + r"\s*$",
                      lef_text, re.M | re.S)
    if not match:
        raise CheckError(f"no macro {cell} in {lef_path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    if not size:
        raise CheckError(f"macro {cell} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def write_deck(path, subcircuits, model_library, osdi_files):
    lines = ["* decap cell capacitance, small signal between VDD and VSS", ""]
    lines.append(f".lib {model_library} {CORNER}")
    lines.append("")
    for cell in CELLS:
        lines.extend(subcircuits[cell])
        lines.append("")

    # One source per cell, each on its own supply node
    for cell in CELLS:
        lines.append(f"V{cell} vdd_{cell} 0 DC {TYPICAL_BIAS} AC 1")
        lines.append(f"X{cell} vdd_{cell} 0 {cell}")
    lines.append(f"Vreference vdd_reference 0 DC {TYPICAL_BIAS} AC 1")
    lines.append(f"Creference vdd_reference 0 {REFERENCE_FF}f")
    lines.append("")

    sources = list(CELLS) + ["reference"]
    lines.append(".control")
    for osdi in osdi_files:
        lines.append(f"pre_osdi {osdi}")
    lines.append(f"foreach temperature {' '.join(str(t) for t in TEMPERATURES)}")
    lines.append("  option temp=$temperature")
    lines.append(f"  foreach bias {' '.join(f'{v:.2f}' for v in BIASES)}")
    for source in sources:
        lines.append(f"    alter V{source} dc=$bias")
    lines.append(f"    ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    for source in sources:
        lines.append(f"    let bias_{source} = @V{source}[dc]")
        lines.append(f"    let cap_{source} = -imag(i(V{source})) / (2 * pi * real(frequency)) * 1e15")
        lines.append(f"    echo decap_result {source} $temperature $&bias_{source} $&cap_{source}")
    lines.append("  end")
    lines.append("end")
    lines.append(".endc")
    lines.append(".end")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def run_ngspice(ngspice, deck, log):
    # A stray .spiceinit could load other models, so -n skips it and the deck loads its own
    try:
        result = subprocess.run([ngspice, "-b", "-n", os.path.basename(deck)], cwd=os.path.dirname(deck),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not run: {error}")
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"ngspice exited with {result.returncode}, see {log}")
    return result.stdout


def parse_results(output, log):
    """Capacitance in fF by (source, temperature, bias), every expected point exactly once."""
    for line in output.splitlines():
        if re.search(r"error|warning|unknown|fatal|abort", line, re.I):
            raise CheckError(f"ngspice reported: {line.strip()} (see {log})")

    temperatures = [float(value) for value in re.findall(r"^Doing analysis at TEMP = (\S+) ", output, re.M)]
    expected = [float(t) for t in TEMPERATURES for _ in BIASES]
    if temperatures != expected:
        raise CheckError(f"analysis temperatures {temperatures}, expected {expected} (see {log})")

    results = {}
    number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
    pattern = re.compile(rf"decap_result (\S+) ({number}) ({number}) ({number})")
    for line in output.splitlines():
        if not line.startswith("decap_result"):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise CheckError(f"unparsed result line: {line.strip()}")
        source = match.group(1)
        temperature = int(float(match.group(2)))
        bias = round(float(match.group(3)), 3)
        key = (source, temperature, bias)
        if key in results:
            raise CheckError(f"result given twice: {line.strip()}")
        results[key] = float(match.group(4))

    sources = list(CELLS) + ["reference"]
    wanted = {(source, t, round(v, 3)) for source in sources for t in TEMPERATURES for v in BIASES}
    if set(results) != wanted:
        missing = sorted(wanted - set(results))
        extra = sorted(set(results) - wanted)
        raise CheckError(f"results missing {missing[:4]} or unexpected {extra[:4]} (see {log})")
    return results


def count_def_cells(def_path):
    """Instance count of each master in the COMPONENTS section."""
    if not os.path.isfile(def_path):
        raise CheckError(f"DEF not found: {def_path}")
    declared = None
    counts = {}
    listed = 0
    with open(def_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if len(words) >= 2 and words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"unparsed component line in {def_path}: {line.strip()}")
                counts[words[2]] = counts.get(words[2], 0) + 1
                listed += 1
        else:
            raise CheckError(f"no complete COMPONENTS section in {def_path}")
    if listed != declared:
        raise CheckError(f"{def_path} declares {declared} components and lists {listed}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", help="folder for the deck and the simulator's log")
    parser.add_argument("--def", dest="def_path", help="layout whose decap cells are counted")
    parser.add_argument("--report", help="file that receives the report when every check passes")
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--spice", default=os.path.join(pdk, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--ngspice", default=os.environ.get("NGSPICE", "ngspice"))
    arguments = parser.parse_args()

    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    start = time.monotonic()

    model_library = os.path.join(pdk, "libs.tech/ngspice/models/cornerMOSlv.lib")
    # The device subcircuits also define the non-quasi-static PSP model, which must be loaded too
    # or the simulator warns
    osdi_files = [os.path.join(pdk, "libs.tech/ngspice/osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi")]
    for path in [model_library] + osdi_files:
        if not os.path.isfile(path):
            raise CheckError(f"model file not found: {path}")

    spice_text = read_text(arguments.spice, "cell netlist")
    lef_text = read_text(arguments.lef, "cell LEF")
    subcircuits = {}
    gate_areas = {}
    cell_areas = {}
    report = [f"Decap cells between VDD and VSS, small-signal capacitance at {FREQUENCY / 1e6:g} MHz",
              f"Process corner {CORNER} of {model_library}",
              f"Cells from {arguments.spice}",
              "The kit gives no capacitance for these cells, so the figures below are simulated.",
              "",
              f"{'cell':<16}{'size um':>14}{'cell um2':>10}{'gate um2':>10}"]
    for cell in CELLS:
        subcircuits[cell], gate_areas[cell] = read_subcircuit(spice_text, arguments.spice, cell)
        width, height = read_cell_size(lef_text, arguments.lef, cell)
        cell_areas[cell] = width * height
        report.append(f"{cell:<16}{f'{width:g} x {height:g}':>14}{cell_areas[cell]:>10.3f}{gate_areas[cell]:>10.3f}")

    os.makedirs(arguments.out_dir, exist_ok=True)
    deck = os.path.abspath(os.path.join(arguments.out_dir, "decap_capacitance.cir"))
    log = os.path.join(os.path.dirname(deck), "ngspice.log")
    write_deck(deck, subcircuits, model_library, osdi_files)
    results = parse_results(run_ngspice(arguments.ngspice, deck, log), log)

    # Reference and plausibility
    for temperature in TEMPERATURES:
        for bias in BIASES:
            reference = results[("reference", temperature, round(bias, 3))]
            if abs(reference - REFERENCE_FF) > REFERENCE_FF * REFERENCE_TOLERANCE:
                raise CheckError(f"the {REFERENCE_FF:g} fF reference reads {reference:g} fF "
                                 f"at {bias:.2f} V and {temperature} C, so the deck measures wrongly")
            for cell in CELLS:
                density = results[(cell, temperature, round(bias, 3))] / gate_areas[cell]
                low, high = GATE_DENSITY_RANGE
                if not low <= density <= high:
                    raise CheckError(f"{cell} reads {density + 0.0:.3g} fF per um2 of gate at {bias:.2f} V and "
                                     f"{temperature} C, outside {low:g} to {high:g}: is the cell connected?")

    report += ["", f"{'cell':<16}{'bias V':>8}{'temperature C':>15}{'capacitance fF':>16}{'fF/um2':>9}"]
    for cell in CELLS:
        for temperature in TEMPERATURES:
            for bias in BIASES:
                capacitance = results[(cell, temperature, round(bias, 3))]
                report.append(f"{cell:<16}{bias:>8.2f}{temperature:>15d}{capacitance:>16.2f}"
                              f"{capacitance / cell_areas[cell]:>9.3f}")
    report.append(f"The {REFERENCE_FF:g} fF reference capacitor in the same deck read within "
                  f"{REFERENCE_TOLERANCE:.1%} at every point.")

    if arguments.def_path:
        counts = count_def_cells(arguments.def_path)
        if not any(counts.get(cell, 0) for cell in CELLS):
            raise CheckError(f"no decap cells in {arguments.def_path}")
        report += ["", f"Layout {arguments.def_path}",
                   f"{'cell':<16}{'count':>8}{'area mm2':>10}{'capacitance nF':>16}"]
        total_count = 0
        total_area = 0.0
        total_capacitance = 0.0
        for cell in reversed(CELLS):
            count = counts.get(cell, 0)
            area = count * cell_areas[cell] * 1e-6
            capacitance = count * results[(cell, TYPICAL_TEMPERATURE, round(TYPICAL_BIAS, 3))] * 1e-6
            report.append(f"{cell:<16}{count:>8d}{area:>10.4f}{capacitance:>16.3f}")
            total_count += count
            total_area += area
            total_capacitance += capacitance
        report.append(f"{'total':<16}{total_count:>8d}{total_area:>10.4f}{total_capacitance:>16.3f}")
        report.append(f"Capacitance at {TYPICAL_BIAS:.2f} V and {TYPICAL_TEMPERATURE} C.")

    report += ["", f"Run time {time.monotonic() - start:.1f} s."]
    if arguments.def_path:
        report.append(f"decap capacitance: {total_capacitance:.3f} nF in {total_count} cells "
                      f"at {TYPICAL_BIAS:.2f} V and {TYPICAL_TEMPERATURE} C")
    else:
        report.append("decap capacitance: cells simulated, no layout given")

    text = "\n".join(report) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"decap capacitance: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
