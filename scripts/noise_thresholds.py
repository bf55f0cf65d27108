#!/usr/bin/env python3
"""Static noise thresholds of the receiving pins, simulated from the kit's cell netlists and device models."""

import argparse
import itertools
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from noise_report import CORNERS, CheckError, evaluate, merge_libraries  # noqa: E402

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELL_NETLIST = os.path.join(PDK, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
MODEL_LIBRARY = os.path.join(PDK, "libs.tech/ngspice/models/cornerMOSlv.lib")
OSDI_FILES = [os.path.join(PDK, "libs.tech/ngspice/osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi")]

# Levels per pass: a coarse sweep over the whole swing, then a fine one inside the step that flipped
COARSE_STEPS = 10
FINE_STEPS = 10
OUTPUT_LOAD = "2f"
TIE_CURRENT = 10e-6


def read_subcircuit_pins(path):
    pins = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                pins[words[1]] = words[2:]
    if not pins:
        raise CheckError(f"no subcircuits in {path}")
    return pins


def deck_header(title, corner):
    settings = CORNERS[corner]
    return [f"* {title}", f".lib {MODEL_LIBRARY} {settings['models']}", f".include {CELL_NETLIST}",
            f".temp {settings['temperature']}", f".option temp={settings['temperature']}",
            f"Vsupply vdd 0 DC {settings['vdd']}", ""]


def control(lines, analysis, measures):
    lines.append(".control")
    for osdi in OSDI_FILES:
        lines.append(f"pre_osdi {osdi}")
    lines.append(analysis)
    lines.extend(measures)
    lines.append(".endc")
    lines.append(".end")


def run(deck_path, lines):
    with open(deck_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    folder = os.path.dirname(deck_path)
    try:
        result = subprocess.run(["ngspice", "-b", "-n", os.path.basename(deck_path)], cwd=folder,
                                env=dict(os.environ, OMP_NUM_THREADS="1"),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice did not run {deck_path}: {error}")
    log = deck_path[:-4] + ".log"
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"ngspice exited with {result.returncode} on {deck_path}, see {log}")
    for line in result.stdout.splitlines():
        if re.search(r"\berror\b|fatal|abort|singular|timestep too small", line, re.I):
            raise CheckError(f"ngspice reported: {line.strip()} (see {log})")
    return result.stdout


def instance_line(name, cell, subcircuit_pins, nodes):
    mapping = dict(nodes, VDD="vdd", VSS="0")
    missing = [pin for pin in subcircuit_pins[cell] if pin not in mapping]
    if missing:
        raise CheckError(f"{cell}: no node for pins {missing}")
    return f"X{name} " + " ".join(mapping[pin] for pin in subcircuit_pins[cell]) + f" {cell}"


def combinational_threshold(cell_name, cell, pin, level, corner, folder, subcircuit_pins):
    """DC sweep of the pin from its held level, every sensitizing state of the other inputs."""
    vdd = CORNERS[corner]["vdd"]
    inputs = [name for name, item in cell["pins"].items() if item["direction"] == "input"]
    outputs = [name for name, item in cell["pins"].items() if item["direction"] == "output" and item["function"]]
    others = [name for name in inputs if name != pin]
    cases = []
    for values in itertools.product((0, 1), repeat=len(others)):
        state = dict(zip(others, values))
        for output in outputs:
            function = cell["pins"][output]["function"]
            held = evaluate(function, dict(state, **{pin: level}))
            flipped = evaluate(function, dict(state, **{pin: 1 - level}))
            if held != flipped:
                cases.append((state, output, held))
    if not cases:
        raise CheckError(f"{cell_name}/{pin}: no state of the other inputs lets it change an output")

    lines = deck_header(f"static threshold of {cell_name} {pin} held at {level}, {corner}", corner)
    lines.append(f"Vpin pin 0 DC {vdd * level}")
    for index, (state, output, _) in enumerate(cases):
        nodes = {pin: "pin"}
        for name, value in state.items():
            nodes[name] = "vdd" if value else "0"
        for name in outputs:
            nodes[name] = f"out{index}_{name}"
        lines.append(instance_line(f"case{index}", cell_name, subcircuit_pins, nodes))
        lines.append(f"Cload{index} out{index}_{output} 0 {OUTPUT_LOAD}")
    stop = vdd * (1 - level)
    step = vdd / 1000 * (1 if stop > vdd * level else -1)
    data = os.path.join(folder, f"{cell_name}_{pin}_{level}_{corner}.dc")
    control(lines, f"dc Vpin {vdd * level} {stop} {step}",
            [f"wrdata {os.path.basename(data)} " + " ".join(f"v(out{index}_{output})"
                                                              for index, (_, output, _) in enumerate(cases))])
    deck = os.path.join(folder, f"{cell_name}_{pin}_{level}_{corner}.cir")
    run(deck, lines)

    rows = []
    with open(data, encoding="utf-8") as handle:
        for line in handle:
            values = [float(value) for value in line.split()]
            if len(values) != 2 * len(cases):
                raise CheckError(f"unparsed line in {data}: {line.strip()}")
            rows.append(values)
    if len(rows) < 100:
        raise CheckError(f"{data}: the sweep has {len(rows)} points")
    best = None
    for index, (_, _, held) in enumerate(cases):
        for values in rows:
            output = values[2 * index + 1]
            if (output < vdd / 2) if held else (output > vdd / 2):
                deviation = abs(values[0] - vdd * level)
                best = deviation if best is None else min(best, deviation)
                break
        else:
            raise CheckError(f"{cell_name}/{pin}: output never crosses VDD/2 in {deck}")
    return best, os.path.basename(deck), f"DC sweep, output crosses VDD/2, {len(cases)} input states"


def sequential_cases(cell_name, cell, pin, level):
    """Waveforms of one test: shared pins, the tested pin's timing, what is measured and expected."""
    sequential = cell["sequential"]
    clock_pin = re.sub(r"[!()' ]", "", sequential.get("clocked_on", ""))
    clear = re.sub(r"[!()' ]", "", sequential.get("clear", "") or "")
    preset = re.sub(r"[!()' ]", "", sequential.get("preset", "") or "")
    output = next(name for name, item in cell["pins"].items()
                  if item["direction"] == "output" and item["function"] in ("IQ", "IQN"))
    inverted = cell["pins"][output]["function"] == "IQN"
    data_pins = [name for name, item in cell["pins"].items()
                 if item["direction"] == "input" and name not in (clock_pin, clear, preset)]
    inactive = {name: 1 for name in (clear, preset) if name}
    cases = []

    def q(value):
        return 1 - value if inverted else value

    def pulse(start, end, high=1, low=0):
        return [(0.0, low), (start, low), (start + 0.1, high), (end, high), (end + 0.1, low)]

    if pin in (clear, preset) and level == 1:
        stored = 1 if pin == clear else 0
        for clock_high, later_data in ((False, stored), (True, stored), (False, 1 - stored)):
            shared = {name: [(0.0, value)] for name, value in inactive.items() if name != pin}
            clock = [(0.0, 0), (2.0, 0), (2.1, 1)] + ([] if clock_high else [(4.0, 1), (4.1, 0)])
            shared[clock_pin] = clock
            for name in data_pins:
                scan = name in ("SCE",)
                value = 0 if scan else stored
                shared[name] = [(0.0, value)] if scan or later_data == stored else \
                    [(0.0, value), (5.0, value), (5.1, later_data)]
            cases.append({"shared": shared, "start": 6.0, "end": 16.0, "checks": [(15.0, q(stored)), (24.0, q(stored))],
                          "note": f"{'CLK high' if clock_high else 'CLK low'}, D {'changed' if later_data != stored else 'kept'}"})
    elif pin == clock_pin:
        reset = clear or preset
        if not reset:
            raise CheckError(f"{cell_name}: no asynchronous pin to set the state before the clock test")
        stored = 0 if reset == clear else 1
        shared = {name: [(0.0, 1)] for name in inactive}
        shared[reset] = [(0.0, 1), (0.5, 1), (0.6, 0), (1.5, 0), (1.6, 1)]
        for name in data_pins:
            shared[name] = [(0.0, 0)] if name == "SCE" else [(0.0, 1 - stored)]
        cases.append({"shared": shared, "start": 5.0, "end": 15.0, "checks": [(14.0, q(stored)), (24.0, q(stored))],
                      "note": "state set by its asynchronous pin, D opposite"})
    else:
        # A data, scan or asynchronous pin held at a level that a capture edge can read
        function = sequential.get("next_state", "")
        others = [name for name in data_pins if name != pin]
        for values in itertools.product((0, 1), repeat=len(others)):
            state = dict(zip(others, values))
            if pin in (clear, preset):
                # Held asserted: the capture edge must not load the opposite value
                held_value = 0 if pin == clear else 1
                if int(evaluate(function, state)) == held_value:
                    continue
            else:
                held_value = int(evaluate(function, dict(state, **{pin: level})))
                if int(evaluate(function, dict(state, **{pin: 1 - level}))) == held_value:
                    continue
            shared = {name: [(0.0, value)] for name, value in inactive.items() if name != pin}
            for name, value in state.items():
                shared[name] = [(0.0, value)]
            shared[clock_pin] = pulse(8.0, 11.0)
            cases.append({"shared": shared, "start": 1.0, "end": 20.0, "checks": [(14.0, q(held_value))],
                          "note": "capture edge with the pin at its level"})
            if len(cases) >= 2:
                break
    if not cases:
        raise CheckError(f"{cell_name}/{pin} held at {level}: no test")
    return cases, output


def clock_gate_cases(cell_name, cell, pin, level):
    clock_pin = next(name for name, item in cell["pins"].items() if item["clock"])
    output = next(name for name, item in cell["pins"].items() if item["direction"] == "output")
    enables = [name for name, item in cell["pins"].items() if item["direction"] == "input" and name != clock_pin]
    if pin == clock_pin:
        shared = {name: [(0.0, 1 if name == "GATE" else 0)] for name in enables}
        if level == 0:
            return [{"shared": shared, "start": 5.0, "end": 15.0, "checks": [(14.0, 0)],
                     "note": "enabled, CLK raised to the level"}], output
        return [{"shared": shared, "start": 6.0, "end": 16.0, "checks": [(15.0, 1)], "initial_low": 3.0,
                 "note": "enabled, CLK high lowered to the level"}], output
    shared = {name: [(0.0, 0)] for name in enables if name != pin}
    shared[clock_pin] = [(0.0, 0), (8.0, 0), (8.1, 1), (11.0, 1), (11.1, 0)]
    if level == 1:
        return [{"shared": shared, "start": 1.0, "end": 20.0, "checks": [("max", 1)],
                 "note": "CLK low, other enables off, pin lowered to the level, then a CLK pulse: is the pulse lost"}], output
    return [{"shared": shared, "start": 1.0, "end": 20.0, "checks": [("max", 0)],
             "note": "CLK low, enables off, pin at the level, then a CLK pulse: does the output pulse"}], output


def pwl(points, vdd):
    return "PWL(" + " ".join(f"{time:g}n {value * vdd:g}" for time, value in points) + ")"


def sequential_run(cell_name, cell, pin, level, corner, folder, subcircuit_pins, levels, tag):
    """Flip flags for each deviation in levels, per case."""
    vdd = CORNERS[corner]["vdd"]
    if cell["icg"]:
        cases, output = clock_gate_cases(cell_name, cell, pin, level)
    else:
        cases, output = sequential_cases(cell_name, cell, pin, level)
    lines = deck_header(f"static threshold of {cell_name} {pin} held at {level}, {corner}, {tag} levels", corner)
    measures = []
    for case_index, case in enumerate(cases):
        for name, points in case["shared"].items():
            lines.append(f"V{name}_{case_index} s{case_index}_{name} 0 {pwl(points, vdd)}")
        for level_index, deviation in enumerate(levels):
            target = level - deviation / vdd if level else deviation / vdd
            start, end = case["start"], case["end"]
            points = [(0.0, level)]
            if "initial_low" in case:
                points = [(0.0, 0), (case["initial_low"], 0), (case["initial_low"] + 0.1, 1)]
            points += [(start, level), (start + 0.2, target), (end, target), (end + 0.2, level)]
            tested = f"t{case_index}_{level_index}"
            lines.append(f"V{tested} {tested} 0 {pwl(points, vdd)}")
            nodes = {name: f"s{case_index}_{name}" for name in case["shared"]}
            nodes[pin] = tested
            for name, item in cell["pins"].items():
                if item["direction"] == "output":
                    nodes[name] = f"o{case_index}_{level_index}_{name}"
            lines.append(instance_line(f"{case_index}_{level_index}", cell_name, subcircuit_pins, nodes))
            lines.append(f"C{case_index}_{level_index} o{case_index}_{level_index}_{output} 0 {OUTPUT_LOAD}")
            for check_index, (time, _) in enumerate(case["checks"]):
                name = f"m{case_index}_{level_index}_{check_index}"
                node = f"v(o{case_index}_{level_index}_{output})"
                if time == "max":
                    measures.append(f"meas tran {name} MAX {node} FROM=8n TO=13n")
                else:
                    measures.append(f"meas tran {name} FIND {node} AT={time}n")
                measures.append(f"echo noise_result {case_index} {level_index} {check_index} $&{name}")
    control(lines, "tran 0.05n 25n", measures)
    deck = os.path.join(folder, f"{cell_name}_{pin}_{level}_{corner}_{tag}.cir")
    output_text = run(deck, lines)

    results = {}
    for line in output_text.splitlines():
        if line.startswith("noise_result"):
            words = line.split()
            if len(words) != 5:
                raise CheckError(f"unparsed result in {deck}: {line}")
            results[tuple(int(word) for word in words[1:4])] = float(words[4])
    flips = []
    for level_index in range(len(levels)):
        flipped = False
        for case_index, case in enumerate(cases):
            for check_index, (_, expected) in enumerate(case["checks"]):
                key = (case_index, level_index, check_index)
                if key not in results:
                    raise CheckError(f"{deck}: no result for {key}")
                if abs(results[key] - expected * vdd) > vdd / 2:
                    flipped = True
        flips.append(flipped)
    note = "; ".join(case["note"] for case in cases)
    return flips, os.path.basename(deck), note


def sequential_threshold(cell_name, cell, pin, level, corner, folder, subcircuit_pins):
    vdd = CORNERS[corner]["vdd"]
    coarse = [vdd * (index + 1) / COARSE_STEPS for index in range(COARSE_STEPS)]
    flips, deck, note = sequential_run(cell_name, cell, pin, level, corner, folder, subcircuit_pins, coarse, "coarse")
    if flips[0]:
        raise CheckError(f"{cell_name}/{pin} flips at the smallest step, see {deck}")
    if not any(flips):
        return vdd, deck, f"transient, never flips up to the full swing; {note}"
    first = flips.index(True)
    low, high = coarse[first - 1], coarse[first]
    fine = [low + (high - low) * (index + 1) / (FINE_STEPS + 1) for index in range(FINE_STEPS)]
    fine_flips, fine_deck, _ = sequential_run(cell_name, cell, pin, level, corner, folder, subcircuit_pins, fine,
                                              "fine")
    # The largest deviation seen to hold is the threshold, so it rounds down
    held = low
    for deviation, flipped in zip(fine, fine_flips):
        if flipped:
            break
        held = deviation
    return held, fine_deck, f"transient, stored state or output flips; {note}"


def tie_resistance(cell_name, cell, corner, folder, subcircuit_pins):
    output = next(name for name in cell["pins"] if cell["pins"][name]["direction"] == "output")
    level = int(cell["pins"][output]["function"])
    vdd = CORNERS[corner]["vdd"]
    lines = deck_header(f"output resistance of {cell_name} {output}, {corner}", corner)
    lines.append(instance_line("tie", cell_name, subcircuit_pins, {output: "out"}))
    # A small current pulls the output off its level; the slope gives the hold resistance
    sign = 1 if level else -1
    lines.append(f"Iload out 0 DC 0")
    data = os.path.join(folder, f"{cell_name}_{corner}.dc")
    control(lines, f"dc Iload 0 {sign * TIE_CURRENT} {sign * TIE_CURRENT / 10}",
            [f"wrdata {os.path.basename(data)} v(out)"])
    deck = os.path.join(folder, f"{cell_name}_{corner}.cir")
    run(deck, lines)
    with open(data, encoding="utf-8") as handle:
        rows = [[float(value) for value in line.split()] for line in handle if line.strip()]
    if len(rows) < 5 or abs(rows[0][1] - vdd * level) > 0.05 * vdd:
        raise CheckError(f"{cell_name} at {corner}: the output does not sit at its level, see {deck}")
    return abs(rows[-1][1] - rows[0][1]) / TIE_CURRENT, os.path.basename(deck)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kinds", help="cell, pin and held level per line, from noise_report.py --kinds")
    parser.add_argument("out_dir")
    parser.add_argument("--table", required=True, help="threshold table to write; its rows are reused")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    for path in [MODEL_LIBRARY, CELL_NETLIST] + OSDI_FILES:
        if not os.path.isfile(path):
            raise CheckError(f"kit file not found: {path}")
    subcircuit_pins = read_subcircuit_pins(CELL_NETLIST)
    os.makedirs(arguments.out_dir, exist_ok=True)

    kinds = []
    with open(arguments.kinds, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise CheckError(f"{arguments.kinds}:{number}: unparsed line: {line.strip()}")
            if fields[0] in subcircuit_pins:
                kinds.append((fields[0], fields[1], int(fields[2])))

    cached = {}
    if os.path.isfile(arguments.table):
        with open(arguments.table, encoding="utf-8") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "threshold" and len(fields) == 8:
                    cached[("threshold", fields[1], fields[2], fields[3], fields[4])] = line
                elif fields[0] == "drive" and len(fields) == 6:
                    cached[("drive", fields[1], fields[2], fields[3])] = line

    libraries = {corner: merge_libraries([os.path.join(arguments.liberty_dir,
                                                       f"sg13g2_stdcell_{settings['liberty']}.lib")])
                 for corner, settings in CORNERS.items()}

    jobs = []
    for corner in CORNERS:
        cells = libraries[corner]["cells"]
        for cell_name, pin, level in kinds:
            key = ("threshold", corner, cell_name, pin, str(level))
            if key not in cached:
                jobs.append((key, corner, cell_name, pin, level))
        for cell_name in sorted(name for name in cells if name.startswith("sg13g2_tie")):
            output = next(name for name in cells[cell_name]["pins"]
                          if cells[cell_name]["pins"][name]["direction"] == "output")
            key = ("drive", corner, cell_name, output)
            if key not in cached:
                jobs.append((key, corner, cell_name, output, None))

    def work(job):
        key, corner, cell_name, pin, level = job
        cell = libraries[corner]["cells"][cell_name]
        if key[0] == "drive":
            value, deck = tie_resistance(cell_name, cell, corner, arguments.out_dir, subcircuit_pins)
            return key, f"drive\t{corner}\t{cell_name}\t{pin}\t{value:.1f}\t{deck}\n"
        if cell["sequential"] or cell["icg"]:
            value, deck, test = sequential_threshold(cell_name, cell, pin, level, corner, arguments.out_dir,
                                                     subcircuit_pins)
        else:
            value, deck, test = combinational_threshold(cell_name, cell, pin, level, corner, arguments.out_dir,
                                                        subcircuit_pins)
        return key, f"threshold\t{corner}\t{cell_name}\t{pin}\t{level}\t{value:.4f}\t{deck}\t{test}\n"

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, line in pool.map(work, jobs):
            cached[key] = line
            print(line.rstrip("\n"))

    with open(arguments.table + ".new", "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/noise_thresholds.py from the kit's cell netlists and models\n")
        for key in sorted(cached):
            handle.write(cached[key])
    os.replace(arguments.table + ".new", arguments.table)
    print(f"noise thresholds: {len(jobs)} simulated, {len(cached)} rows in {arguments.table}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"noise thresholds: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
