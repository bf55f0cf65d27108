# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns) and is signed off at 125 C junction.

![Layout of the routed chip](doc/images/layout.png)

## Targets and results

Figures are from the sign-off run `full-1` on the routed and ECO-repaired layout built at
commit a076961 with the clock-tree and repair script edits committed in 5b5e92d, unless the run
column says otherwise (runs are listed in [runs/runs.rst](runs/runs.rst)). `function-1` is a
sign-off run on the sources at commit 92a0cf3, and `mut-2` the mutation and RTL checks at
e287f29. The scan figures come from the placed database of the same build, the clock trunk
report from its ECO layout, and the supply EM figures from full-1's own currents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns | +0.215 ns worst | full-1 (slack PASS, 63 of 63 items) |
| Hold, slow and fast corners, all modes | >= 0 ns | +0.060 ns worst | full-1 (slack PASS) |
| Static IR drop per rail, 1.25 x peak (1.6 % at the workload) | <= 1.6 % | 0.10 % (1.19 mV) at 41.2 mW | full-1 (ir PASS) |
| Supply EM, 35 % of the LEF DC limit | every strap, via and pad connection | 744,825 pass, 0 fail; worst 0.58 of the limit (a Metal1 pin stub), TopVia1 over the SRAMs 0.11, pad straps 0.23 | own check `make supply-em` on full-1's currents |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 8,378 segments, none narrow | own check, clock trunk width report |
| Scan chains balanced | within 5 % | 718 to 719 flops, 0.14 % | own check, scan report |
| Cells (planned 31,000; lock allows 62,000) | about 31,000 | 30,524 synthesized, NUM_DREGS = 24 | full-1 (size PASS) |
| 256-tap FIR output | <= 136 cycles | 134 | function-1 (goal figure) |
| Accumulator issue to readable | <= 5 cycles | 3 | function-1 (goal figure) |
| Memory BIST on the final netlist, all ten SRAMs | passes | passes, from three random starts and all ones | full-1 (gatesim PASS) |
| Core at start | square, 53 % | 1,641 um, 50.0 % at floorplan, 54.4 % placed | full-1 (placement) |
| DRC with seal ring and fill | clean | 4,425 markers: fill spacing and width, 14 pad straps without slits | full-1 (drc FAIL, pending) |
| LVS | clean | clean, 27 of 27 items | full-1 (lvs PASS) |

## Status

The chip is **not signed off**: the whole sign-off run ends SIGNOFF FAIL, and every miss
stands in `signoff/pending` with its figure.

Closed: function (bench, coverage at 99.7 % of lines and 99.6 % of branches, mutants at 30 of
30 and 20 of 20 in run `mut-2`), gate-level simulation of every run on the synthesized and final
netlists, equivalence of the final netlist with the synthesized one and with the RTL (`mut-2`), crossings, timing slack in
all three modes at all three corners, port budgets and constraints, placement, macros, the
power grid, routing, antennas, power, static IR drop, LVS and the two goals.

Open, each with its row in `signoff/pending`:

- Capacitance at the gpio and spi_miso pads: the board's 10 pF plus the pad's wiring
  (10.29 pF) lies past the end of the bidirectional and tri-state pads' tables (10 pF), and the
  locked board driver sees 10 pF against its 1.2 pF limit on the gpio ports. No pad of the kit
  serves, so this stands against the limits as locked.
- One clock pin at 246 ps of slew at the typical corner (150 allowed), left for an ECO.
- DRC: spacing and width markers in the metal fill, and pad straps wider than 30 um without
  slits. The flow now slits the straps and keeps fill tiles apart (commit 5b5e92d), not yet
  judged by a whole run.
- The run record (runs/signoff.csv) is not written, since no run has passed to record from.
- The grid check at March C- write current in the south corners (R16): no BIST power run exists yet.

A later layout (run 8 of runs/runs.rst) passed DRC with no counted marker and the clock slew
check in partial sign-off runs, with setup +0.101 ns and hold +0.092 ns; a whole run has not
judged it, so its pending rows stay.

RTL freeze is not declared yet: the last runs still asked for RTL changes. The design is flat
(one level), so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs from a fresh clone through `.ci/run`:

    make ci

It runs the sign-off command's function checks on the sources (lock, design, bench, coverage
and mutants), the flow through detailed
placement, equivalence of the placed netlist with the RTL, the four-state reset and scan
simulations, the scan balance report, the early sign-off run on the placed layout, and the
floorplan check. Its last line counts the steps that passed and failed.

Other targets: `make place` (synthesis to placed timing), `make eco` (clock tree, routing,
final database, ECO and GDS), `make signoff` (the whole sign-off on the ECO layout). Build
results go to `build/`. The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst).

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in tools/, OpenROAD, KLayout,
Verilator and Yosys, and the IHP SG13G2 PDK with its OpenROAD flow platform.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the structure, clocks and modes
- [doc/isa.rst](doc/isa.rst): instruction set, pipeline and latencies
- [doc/interface.rst](doc/interface.rst): ports, resets, SPI, registers, TDM, BIST and test mode
- [doc/floorplan.rst](doc/floorplan.rst): die, regions, pad ring and power grid, with their sizes
- [doc/design_review.rst](doc/design_review.rst): plan review findings and what covers them
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off
- [runs/](runs/): the run table and the records of runs that decided something
