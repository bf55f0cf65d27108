# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns) and is signed off at 125 C junction.

![Layout of the routed chip](doc/images/layout.png)

## Targets and results

Figures are from the whole sign-off run `full-5` (run 15 of [runs/runs.rst](runs/runs.rst)),
made by `make signoff` at commit 4acd581 on the layout of commit 0020ec2, and from the project's
own checks that `make signoff` ran on the same ECO layout, unless the run column says
otherwise. That layout was built from synthesis to GDS by `make signoff` in a fresh clone with
an empty build folder (run 13, `full-4`, with the same figures). `bist-2` is the power and IR
run at memory BIST activity on that layout (run 14).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns | +0.214 ns worst (func and mbist), +1.815 ns in shift | full-5 (slack PASS, 63 of 63 items) |
| Hold, slow and fast corners, all modes | >= 0 ns | +0.097 ns worst | full-5 (slack PASS) |
| Static IR drop per rail, fed at the 12 core supply pads | <= 1.6 % at the workload's power | 0.081 % (0.97 mV) at 41.5 mW | full-5 (ir PASS) |
| Static IR drop at memory BIST pass 0 (R16) | <= 1.6 % | 0.050 % at 18.4 mW | bist-2 (ir PASS) |
| Supply EM, 35 % of the LEF DC limit, every strap, via and pad connection | ratio < 1 | 750,768 pass, 0 fail; worst 0.53 (a Metal1 rail segment), pad straps 0.36, SRAM TopVia1 arrays 0.12 | own check `make supply-em` on full-5's currents |
| Supply EM at memory BIST pass 0, south corners (R16) | ratio < 1 | 750,768 pass, 0 fail; X0 and Y0 via arrays 0.007 at most | own check `make supply-em-bist` (bist-2) |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 9,848 segments, none narrow | own check, clock trunk width report |
| Scan chains balanced | within 5 % | 718 to 719 flops, 0.14 % | own check, scan report |
| Scan shift and capture on the ECO netlist | every chain | 6 chains, 4,704 bits compared, capture cycle passes | own check `make scan-sim` |
| No control output unknown after reset | 19 output pads known | RTL, synthesized and ECO netlists pass | own check `make reset-xcheck` |
| Cells (planned 31,000; lock allows 62,000) | about 31,000 | 30,462 synthesized, NUM_DREGS = 24 | full-5 (size PASS) |
| 256-tap FIR output | <= 136 cycles | 134 | full-5 (goals PASS) |
| Accumulator issue to readable | <= 5 cycles | 3 | full-5 (goals PASS) |
| Line and branch coverage of the RTL | >= 90 % | 99.7 % lines, 99.6 % branches | full-5 (coverage PASS) |
| Memory BIST on the final netlist, all ten SRAMs | passes, and fails on a stuck bit | passes from three random starts and all ones; with bit 17 of Y bank 2 held at 0 it reads BIST_PASS 2ff | full-5 (gatesim PASS); own check `make bist-fault` |
| Core at start | square, 53 % | 1,641.12 x 1,640.52 um, 51.8 % at floorplan, 53.0 % placed | floorplan log and floorplan check |
| DRC with seal ring and fill | clean | 0 counted markers (863 rules and density) | full-5 (drc PASS) |
| LVS | clean | clean, 27 of 27 items | full-5 (lvs PASS) |

## Status

The chip is **not signed off**: `full-5` ends SIGNOFF OPEN with 29 checks passing and one open,
the pad capacitance below, which stands in `signoff/pending` with its figure. `make signoff`
therefore exits with an error, since only SIGNOFF PASS is a sign-off.

Closed: function (bench, coverage, mutants at 100 %), gate-level simulation of every run on the
synthesized and final netlists, equivalence of the final netlist with the RTL, crossings,
timing in all three modes at all three corners, clocks, port budgets and constraints,
placement, macros, the power grid, routing, antennas, power, static IR drop, DRC, LVS, the two
goals, the lock and the record (22 figures within 2 % of `runs/signoff.csv`).

Open:

- Capacitance at the gpio and spi_miso pads (`algieba:electrical:capacitance/*`). The locked
  port entry puts 10 pF with an sg13g2_buf_4 board driver on every port. The bidirectional and
  tri-state pads then see 10.29 pF with their own wiring, past the end of their tables (10 pF),
  and the buf_4 driver sees 10 pF on the gpio ports against its own 1.2 pF limit. No pad of the
  kit serves, so the limit as locked misstates what the board needs, and the row stays open.
- Starting utilization: the core stands at 51.8 % at the floorplan, not 53 %, because the two
  program SRAMs and their 72 um clock channel set its least width (1,641 um against the
  1,622 um that 53 % would give). The floorplan check passes at 53.0 % after placement.

RTL freeze is declared at the sources of commit e287f29 (`NUM_DREGS` = 24), with the core and
die outline derived in the specification (core 1,641.12 x 1,640.52 um, set by the program
SRAMs' row, die 2,402 um square). From here on an RTL change needs a reason from a report, a
review finding or a failing test. The design is flat (one level), so flat timing across a
hierarchy does not apply.

Not run: AC (RMS and peak) current limits of the grid, and the pads' own current in the IR
check, which leaves it out.

## Building and testing

The test command, which CI runs from a fresh clone through `.ci/run`:

    make ci

It runs the sign-off command's function checks on the sources (lock, design, bench, coverage
and mutants), the flow through detailed
placement, equivalence of the placed netlist with the RTL, the four-state reset and scan
simulations, the scan balance report, the early sign-off run on the placed layout, and the
floorplan check. Its last line counts the steps that passed and failed.

Other targets: `make place` (synthesis to placed timing), `make eco` (clock tree, routing,
final database, ECO and GDS), `make signoff` (everything from synthesis to GDS, the whole
sign-off on the ECO layout, then the own checks on it: equivalence, reset and scan
simulations, scan balance, the memory BIST fault case, floorplan, clock trunk width and
supply EM) and
`make supply-em-bist` (power, IR and supply EM at memory BIST activity). Build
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
