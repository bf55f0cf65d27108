# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns), timed for sign-off at 125 C junction.

![Layout of the routed chip](doc/images/layout.png)

![Spare cell clusters (red, with their 200 um reach in orange) over the standard cells (grey) and SRAMs (blue)](doc/images/spares.png)

## Release 1.1

Release 1.1 is commit 031c5cf. Its release run `full-9` (run 29 of
[runs/runs.rst](runs/runs.rst)), `make signoff` with `--record` in a fresh clone of that commit
with an empty build folder, ends:

    SIGNOFF OPEN algieba (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

**Release 1.1 is not signed off.** The one open row is the pad capacitance of the gpio and
spi_miso pads (see Status), as in every earlier release. Every own check of `make signoff`
passed on the same layout, and the hand-off views were built and checked. The run wrote
`runs/signoff.csv`, since the area, wire and power figures moved with the new cells.

Changed since release 1.0.1 (commit 83ffcee), with the RTL, the constraints, the outline, the
macro placement and the pad ring unchanged:

- spare cells: 49 clusters of 18 cells (882 cells, 2.2 % of the standard cells) placed after
  global placement for metal-only fixes, every design cell within 200 um of a complete cluster
  (worst 174.7 um), two clusters within 200 um of the TDM transmitter's centre, inputs tied low,
  outputs open, out of the scan chains, the clock trees and every repair (record 24 and the
  floorplan document)
- decap cells: 71,453 sg13g2_decap_8 and sg13g2_decap_4 in the free sites, placed before
  detailed routing so that the router sees them, with plain fill only in gaps of one to three
  sites; DRC with density stays clean
- the ECO repairs setup to 0.5 ns; the worst setup slack is +0.364 ns (+0.543 ns in 1.0.1) and
  the worst hold slack +0.082 ns (+0.097 ns)
- reports: the clock trees per clock, mode and corner (integration notes), the ten worst setup
  and hold endpoints of each mode with their limits, and the test_mode path from a make target
  (release record 25)
- own checks: the spare-cell check with its bad input (also in CI), the scan simulation's spare
  flops, the decap capacitance from the kit's device models, and the spare picture

The views, written into `build/algieba/views/` by `make views` and `make signoff`:

- GDS with seal ring and fill (`algieba.gds`), the stream that the run's DRC and LVS judged clean
- LEF abstract (`algieba.lef`): die outline, a pin at each of the 56 bond pads, obstructions
- timing models of the func mode at the slow, typical and fast corners (`algieba_slow.lib`,
  `algieba_typical.lib`, `algieba_fast.lib`), within 5 ps of flat timing at 14 pad paths
- final netlist without and with supply pins (`algieba.v`, `algieba_pg.v`), the first proved
  equal to the RTL; both hold the spare, decap and fill cells
- parasitics of each corner (`algieba_slow.spef`, `algieba_typical.spef`, `algieba_fast.spef`)
- constraints of each mode as the sign-off run read them, with their units (`func.sdc`,
  `shift.sdc`, `mbist.sdc`)

The integration notes ([doc/integration.rst](doc/integration.rst)) and the pad list
([doc/pad_list.rst](doc/pad_list.rst)) go with them, and records 17 to 25 hold the IR, supply
EM, clock trunk, memory BIST, 125 C, spare, decap and release reports. Release 1.0.1 was commit
83ffcee (run `full-8`) and release 1.0 commit 7f84364 (`full-7`). The repository holds no
release tags, so releases are named by their commits. Release 1.0.1 still builds from its
commit: `make eco` in a fresh clone of 83ffcee gave the ECO DEF of `full-8` byte for byte.

## Targets and results

Figures are from the whole sign-off run `full-9` (run 29 of [runs/runs.rst](runs/runs.rst)),
made by `make signoff` in a fresh clone of commit 031c5cf with an empty build folder, from
synthesis to GDS, and from the project's own checks that `make signoff` ran on the same ECO
layout, unless the run column says otherwise. `slow-3`, `fast-4` and `bist-6` are the power and
IR runs at the slow corner, at the fast corner and at memory BIST activity, all in the same
clone on that layout (runs 30 to 32), and `make leakage-125c` ran there after them. The same
layout, whose ECO DEF is byte for byte that of run 28 (`sp-1`), gave the same figures there.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns | +0.364 ns worst (func and mbist), +0.799 ns in shift | full-9 (slack PASS, 63 of 63 items) |
| Hold, slow and fast corners, all modes | >= 0 ns | +0.082 ns worst | full-9 (slack PASS) |
| Static IR drop per rail at the peak workload, fed only from the twelve core supply pads | specification: 2 % per rail at 1.25 x the workload's power; locked: 1.6 % at the workload's power | typical corner (the sign-off power corner), 41.78 mW at 1.20 V: VDD 0.088 % (1.06 mV), VSS 0.081 % (0.97 mV); at 1.25 x the power VDD 0.110 %, VSS 0.101 % | full-9 (ir PASS), own check `make ir-report` |
| Static IR drop at the fast corner (1.32 V, -40 C), the largest current | as above | 53.00 mW at 1.32 V: VDD 0.089 %, VSS 0.082 %; at 1.25 x VDD 0.112 % | fast-4 (ir PASS), `make power-fast` |
| Static IR drop at the slow corner (1.08 V, 125 C) | as above | 34.57 mW at 1.08 V: VDD 0.090 %, VSS 0.083 %; at 1.25 x VDD 0.113 % | slow-3 (ir PASS), `make power-slow` |
| Pads' own core-side power, which the IR solve leaves out | drop with it within 2 % at 1.25 x | at most 0.130 mW (0.108 mA); VDD at 1.25 x stays 0.111 % | own check `make ir-report` on full-9 |
| Leakage at 125 C, and the largest core current | leakage within the room of the IR target's 1.25 x and of the EM margin | 0.060 mW at 1.08 V (cells with decaps 0.047, SRAMs 0.013); 0.097 mA at 1.32 V, so 39.37 mA at most against 39.27 mA at the fast corner; room 9.82 mA (IR) and 30.9 mA (EM) | slow-3 and fast-4, own check `make leakage-125c` |
| Decap cells' leakage, counted in every power run | counted | 0.054 mW at the typical corner, 0.199 mW at the fast corner, 0.013 mW at the slow corner, 0.054 mW at BIST pass 0, of 71,453 cells | the runs' `power/instances.tsv` |
| Static IR drop at memory BIST pass 0 (R16) | as above | 18.74 mW: VDD 0.047 %, VSS 0.043 % | bist-6 (ir PASS), `make supply-em-bist` |
| Supply EM, 35 % of the LEF DC limit, every layer, via, pad connection and SRAM via array | ratio < 1 | 1,538,256 pass, 0 fail; worst 0.53 (a 0.5 um piece of Metal1 in the supply pin of a clock buffer, sg13g2_buf_8, at (1215.1, 1066.0) in die coordinates), pad connections 0.31, SRAM TopVia1 arrays 0.15 | own check `make supply-em` on full-9's currents |
| Supply EM at the fast and slow corners and at memory BIST pass 0 | ratio < 1 | 1,538,256 pass in each; worst 0.56 at the fast corner (the same piece, judged at the 125 C limits), 0.50 at the slow corner, 0.42 at BIST pass 0 (inside a decap cell's own Metal1 supply shape, which joins the rail and carries part of its current; 0.30 in release 1.0.1) | fast-4, slow-3 and bist-6 |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 6,598 judged segments, none narrow (clk 5,720, tdm_bclk 669, spi_sclk 209); 3,380 pin stubs left out, the longest 4.29 um | own check, clock trunk width report |
| Spare cells for metal-only fixes | every design cell within 200 um of a complete cluster | 49 complete clusters, 882 cells (2.22 %); worst 174.7 um; 2 clusters within 200 um of the TDM transmitter's centre, 6 of its cells; every spare in its placed place and size at the ECO | own check `make check-spares` |
| Scan chains balanced | within 5 % | 718 to 719 flops, 0.14 %; the 98 spare flops outside | own check, scan report |
| Scan shift and capture on the ECO netlist | every chain | 6 chains, 4,704 bits compared, capture cycle passes, spare flops in reset outside the chains | own check `make scan-sim` |
| No control output unknown after reset | 19 output pads known | RTL, synthesized and ECO netlists pass | own check `make reset-xcheck` |
| test_mode changed while rst_n is low | every flop stays in reset, no SRAM access | 4,409 flops (4,311 and the 98 spares) compared after each of 28 changes, with both sets of cell models, on the ECO netlist; the same changes with rst_n high fail | own check `make test-mode-reset` |
| test_mode to its last reset pin, behind the 40 ns rule | within 40 ns less the 20 ns of rst_n | 11.84 ns at the slow corner, 12.43 ns with the 5 % derate | own report `make test-mode-path` |
| Single-cycle races of the interface document | the document's outcome | 4 of 4 at the deciding module's ports in both simulators; 6 of 6 mutants fail their race | own checks `make race-tests`, `race-mutants` (CI) |
| Cells (planned 31,000) | about 31,000 | 30,496 at synthesis, NUM_DREGS = 24; 27,458 without buffers and ties | synthesis log; full-9 (size PASS) |
| 256-tap FIR output | <= 136 cycles | 134 | full-9 (goals PASS) |
| Accumulator issue to readable | <= 5 cycles | 3 | full-9 (goals PASS) |
| Line and branch coverage of the RTL | >= 90 % | 99.7 % lines, 99.6 % branches | full-9 (coverage PASS) |
| Memory BIST on the final netlist, all ten SRAMs | passes, and fails on a stuck bit | passes from three random starts and all ones; with bit 17 of Y bank 2 held at 0 it reads BIST_PASS 2ff | full-9 (gatesim PASS); own check `make bist-fault` |
| Core at start | square, 53 % | 1,622.88 x 1,621.62 um, 53.01 % at the floorplan, 54.8 % placed with the spares | own floorplan check |
| Die area | <= 5,693,000 um2 | 2,384 x 2,384 um, 5,683,456 um2 | full-9 (goals PASS) |
| DRC with seal ring and fill | clean | 0 markers (863 rules and density), with the decap cells | full-9 (drc PASS) |
| LVS | clean | clean, 27 of 27 items | full-9 (lvs PASS) |
| Pad capacitance, every pad pin | within Liberty's range | 13 pins at 10.29 pF against tables ending at 10 pF (gpio, spi_miso) | full-9 (electrical OPEN, pending) |

## Status

The chip is **not signed off**: `full-9` ends SIGNOFF OPEN with 28 checks passing and one open,
the pad capacitance below, which stands in `signoff/pending` with its figure. `make signoff` therefore
exits with an error, since only SIGNOFF PASS is a sign-off.

Closed: function (bench, coverage, mutants), gate-level simulation of every run on the
synthesized and final netlists, equivalence of the final netlist with the RTL, crossings,
timing in all three modes at all three corners, clocks, port budgets and constraints,
placement, macros, the power grid, routing, antennas, power, static IR drop, DRC, LVS, the
goals (the die area among them) and the lock. The record check had nothing to compare, since
this run wrote the figures that later runs are compared with. The own checks that `make signoff`
runs all passed on the same layout, the spare-cell check and the core at 53 % among them.

Open, the one pending row:

- Capacitance at the gpio and spi_miso pads (`algieba:electrical:capacitance/*`). The board's
  10 pF, the pad's own 0.24 to 0.27 pF and a few fF of wire give 10.29 pF at the pad pin of
  sg13g2_IOPadInOut16mA (gpio[11:0]) and sg13g2_IOPadTriOut16mA (spi_miso), and the delay tables
  of every bidirectional and tri-state pad of the kit end at 10 pF at every corner (record 14).
  So the timing at these 13 pads rests on delays extrapolated about 3 % past the kit's
  characterized load. Output-only pads would pass but would cut function that the reused board
  may rely on, so the pads stay. The row's cause is the kit's characterization range, not the
  sign-off command.

Also listed:

- The spares have not yet served a fix. Their reach rests on the 175 um plan radius of the spare
  stage, and the worst design cell lies 174.7 um from a complete cluster, 25 um inside the bound.
  A fix far from a cluster may need two clusters' cells or a longer wire.
- The decap capacitance (2.40 nF in all) is our own simulation with the kit's typical models,
  since the kit gives no figure, and it leaves out the cells' series resistance.
- The worst setup group (clk, into the data banks' A_DIN and the AGU address registers) is limited
  by cell delay on long nets that the repair left on chains of the smallest buffers; release
  record 25 gives the ten worst endpoints of each mode and the next step.

- The transmit rule of the interface document is now the RTL's: an action that finds the FIFO
  empty waits at its lane while the stale word at the FIFO's read side is late, and a word
  pushed into an empty FIFO inside its window is sent only on a lane two or three past the
  waiting one. `test=tx_underrun` checks it in both simulators. The pointer crossing can take
  one bit clock edge more in silicon than in simulation, which the tests do not cover.
- The testbench's weak points listed in the verification document: the spi_miso turn-on
  multicycle rests on the SPI host's assertion, the rst_n release is tested at the bench's
  timing only, the race benches stand in for the SPI slave and the core's read multiplexer,
  the interface document gives no outcome for a core write of MBOX_OUT one cycle before the
  host's take (the RTL keeps MBOX_OUT_FULL set), and the test-mode simulation has zero delay and keeps spi_cs_n high (a fall of spi_cs_n in
  reset gives a zero-width clear pulse on 155 SPI frame flops, which changes no Q).

RTL freeze is declared at the sources of commit e287f29 (`NUM_DREGS` = 24), with the core and
die outline derived in the specification (core 1,622.88 x 1,621.62 um at 53 %, die 2,384 um
square). From here on an RTL change needs a reason from a report, a review finding or a failing
test. The design is flat (one level), so flat timing across a hierarchy does not apply.

Not run: a metal-only fix with the spare cells, which is the next job, the AC (RMS and peak)
current limits of the grid, because the technology LEF gives only DC limits
(`DCCURRENTDENSITY AVERAGE`), and leakage of fast silicon at 125 C, for which the kit has no
view. The largest current at 125 C is an estimate (the fast corner's current plus the slow
corner's leakage scaled to 1.32 V), and the pads' own core-side current enters the IR check as
an upper bound only.

## Hand-off

`make views` (and `make signoff`) writes the hand-off views into `build/algieba/views/`, and
the integration notes list them with their checks:

- `algieba.gds`: the layout with seal ring and fill, the GDS that the sign-off run's DRC and LVS judged
- `algieba.lef`: abstract with the die outline, a pin at every bond pad and obstructions
- `algieba_slow.lib`, `algieba_typical.lib`, `algieba_fast.lib`: timing models of the func mode, one per corner
- `algieba.v` and `algieba_pg.v`: the final netlist without and with supply pins
- `algieba_slow.spef`, `algieba_typical.spef`, `algieba_fast.spef`: parasitics per corner
- `func.sdc`, `shift.sdc`, `mbist.sdc`: the constraints of each mode as the sign-off run read them,
  with a first line `set_units -time ns -capacitance fF -resistance kOhm` that gives their units

The pad list ([doc/pad_list.rst](doc/pad_list.rst)) is generated from the layout by
`make pad-list`, and the package and board owners' notes are in
[doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs from a fresh clone through `.ci/run`:

    make ci

It runs the sign-off command's function checks on the sources (lock, design, bench, coverage
and mutants) and lock, design and bench on the release 1.2 ECO's patched copy of the sources,
the race benches with their mutants in both simulators, the flow through detailed placement,
equivalence of the placed netlist with the RTL, the four-state reset and scan simulations, the
scan balance report, the early sign-off run on the placed layout, the floorplan check, and the
spare-cell check with its bad input. Its last line counts the steps that passed and failed.

Other targets: `make place` (synthesis to placed timing), `make eco` (clock tree, routing,
final database, ECO and GDS of release 1.1), `make tx_underrun` (release 1.2: the metal-only
ECO on release 1.1's layout, into `build/algieba/tx_underrun/`), `make eco-sources` and `make
eco-synth` (the patched copy of the sources and its reference netlist), `make signoff`
(everything from synthesis to both layouts, the sign-off of release 1.1 and of the ECO side by
side, then the own checks on the ECO's layout: equivalence, reset and scan simulations, scan
balance, the memory BIST fault case, the test-mode change in reset, floorplan, clock trunk
width, the spare cells with the ECO's list, supply EM, the IR report, the clock tree report,
the worst paths, the test_mode path, the decap capacitance, the spare picture, the mask list,
the ECO's guard, wires, picture, bench and race runs, and the hand-off views with their
checks), `make supply-em-bist` (power, IR and supply EM at memory BIST activity), `make
power-fast` and `make power-slow` (the same at the fast and slow corners), `make leakage-125c`
(the largest current at 125 C, after both), `make views` and `make pad-list`. The own checks
and views read the layout folder that `LAYOUT` names (default `build/algieba/tx_underrun`;
`LAYOUT=build/algieba/eco` gives release 1.1's). Build results go to `build/`.

Make runs can start together. The first make in a build folder takes a lock (`make.lock` in
that folder) before it reads any target, and another make in the same folder waits for it and
then finds the finished stages up to date. Makes started by a recipe share their parent's lock,
other build folders do not wait, and `make -n` takes no lock. `make signoff` and the corner runs
give the lock back once their layouts are built, so that their sign-off runs can overlap. The
tools that run each step, with their versions, are listed in [tools/README.rst](tools/README.rst).

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in tools/, OpenROAD, KLayout,
Verilator and Yosys, and the IHP SG13G2 PDK with its OpenROAD flow platform.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the structure, clocks and modes, the outline and the board
- [doc/isa.rst](doc/isa.rst): instruction set, pipeline and latencies
- [doc/interface.rst](doc/interface.rst): ports, resets, SPI, registers, TDM, BIST and test mode
- [doc/floorplan.rst](doc/floorplan.rst): die, regions, pad ring and power grid, with their sizes
- [doc/integration.rst](doc/integration.rst): integration notes for the package and board owners
- [doc/pad_list.rst](doc/pad_list.rst): the pad list, generated from the layout
- [doc/design_review.rst](doc/design_review.rst): plan review findings and what covers them
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off
- [runs/](runs/): the run table and the records of runs that decided something
