# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns), timed for sign-off at 125 C junction.

![Layout of the routed chip](doc/images/layout.png)

![Spare cell clusters (red, with their 200 um reach in orange) over the standard cells (grey) and SRAMs (blue)](doc/images/spares.png)

## Release 1.4

Release 1.4 is commit c2cae2a, a base-layer revision of release 1.3 that keeps its RTL,
constraints, die, core outline, macro placement, pad ring and 53 % starting utilization. Its
release run `full-15` (run 48 of [runs/runs.rst](runs/runs.rst)), `make signoff` in a fresh clone
of that commit with an empty build folder, built the layout from synthesis and ran the whole
sign-off on it:

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

**Release 1.4 is not signed off.** The one open check is the pad capacitance of the gpio and
spi_miso pads, a row of `signoff/pending` in every release, which the kit's characterization range
sets. The gate-level row of release 1.3 is gone: `test=gpio` passes on the final netlist. Every
own check of `make signoff` passed on the same layout. One own target is missed: clk's skew at the
fast corner is 0.199 ns against 0.15 ns (see Status).

Changed since release 1.3 (commit 10fbdb3):

- crosstalk on the static nets: the five reset trees are built of strong cells (buf_8, buf_16,
  inv_8, inv_16) with no wire over 160 um, and scan_en, test_mode and rst_n, which repair had
  buffered as chains of single-strength cells, get trees of the same cells from their pads. All
  are kept as built. The router's crosstalk count at the ECO went from 6 nets to none.
- a crosstalk estimate of our own, `make noise-report`, on every reset, clock, test_mode and
  scan_en net, against thresholds simulated in ngspice with the kit's models. Sign-off checks no
  noise; this estimate stands in for it. On the release layout no covered net reaches its threshold (worst 0.30 of it; release 1.3 0.69).
- the gate-level check of `test=gpio`: both pulls and samples of the test-mode check fall within
  one clk high phase, so a chain end that changes at a clk edge no longer reads as a floating pin.
  `make gpio-netlist-check` shows the mended test passing on release 1.3's final netlist, where
  the old one failed.
- the ECO runs in two rounds, the second on the first one's extracted result.
- the clock leaf balancing judges func and shift at both corners, puts delay on a test clock
  mux's clk leg where its sinks are earliest, and asks the noise estimate before it weakens a
  leaf.
- the wire values fitted to extraction are fitted again on release 1.3's final database.

Record 28 gives the crosstalk cause with release 1.3's worst nets, the fix and every attempt, the
noise figures before and after, the router's count at each stage and the held figures. Release
1.3 was commit 10fbdb3 (run `full-13`), release 1.2 commit 75f0aa3 (`full-11`), release 1.1
commit 031c5cf (`full-9`), release 1.0.1 commit 83ffcee (`full-8`) and release 1.0 commit 7f84364
(`full-7`). The repository holds no release tags, so releases are named by their commits.
Release 1.3 still builds from its commit: `make gpio-netlist-check` rebuilt it from 10fbdb3 inside
the release run's build folder and gave its ECO DEF byte for byte (SHA-256 0317928511fb...).

![The chip reset's tree in release 1.3, each net coloured by the crosstalk estimate against its threshold, with the net that the router named](doc/images/reset_tree_release13.png)

![The same tree in release 1.4, of strong cells, coloured on the same scale](doc/images/reset_tree.png)

![clk's buffers, clock gates and test clock muxes, coloured by insertion delay at the slow corner](doc/images/clock_tree.png)

## Targets and results

Figures are from release 1.4's release run `full-15` (run 48 of [runs/runs.rst](runs/runs.rst)),
made by `make signoff` in a fresh clone of commit c2cae2a with an empty build folder, and from the
project's own checks that `make signoff` ran on the same layout, unless the run column says
otherwise. `slow-6`, `fast-7` and `bist-9` are the power and IR runs at the slow corner, at the
fast corner and at memory BIST activity on that layout (runs 49 to 51), in a second clone of the
same commit on a copy of its build folder, and `make leakage-125c` ran there after them. Where
release 1.3's figure differs, its row follows in italics, from `full-13` and its corner runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns; release goals >= +0.85 ns (func, mbist) and >= +0.78 ns (shift) | +0.989 ns (func and mbist), +0.834 ns in shift | full-15 (slack PASS, 63 of 63 items; goals PASS) |
| *Setup, release 1.3* | | *+0.998 ns (func and mbist), +0.826 ns in shift* | *full-13* |
| Hold, slow and fast corners, all modes | >= 0 ns; release goal >= +0.08 ns | +0.101 ns worst | full-15 (slack PASS, goals PASS) |
| Power at the peak workload, typical corner | release goal <= 43.0 mW | 41.97 mW, of which the clock networks 4.64 mW | full-15 (power PASS, goals PASS), own check `make clock-tree-report` |
| *Power, release 1.3* | | *41.97 mW, clock networks 4.81 mW* | *full-13* |
| Crosstalk glitch on every reset, clock, test_mode and scan_en net (own estimate; sign-off checks no noise) | under the receiving pins' threshold, simulated with the kit's models | 0 of 5,883 nets over; worst 0.30 of its threshold (a core reset leaf net on a buf_1, and a scan_en leaf behind a hold delay cell), reset 0.30, clock 0.25, test_mode 0.06, scan_en 0.30 | own check `make noise-report` on full-15's parasitics |
| *Crosstalk glitch, release 1.3* | | *0 of 3,726 nets over; worst 0.69 (scan_en net on a buf_1 into clock gates), reset 0.37, clock 0.18, test_mode 0.31* | *`make noise-report` on full-13's parasitics* |
| The router's count of crosstalk-prone nets ahead of set or reset pins, ECO stage | none | 0 (clock tree stage 0, global route 28 at worst 0.83 of the supply on estimated routes, both ECO rounds 0) | full-15's stage logs, `make crosstalk-warnings` |
| *The router's count, release 1.3* | | *6 at worst 0.81 (clock tree stage 13, global route 18)* | *full-13* |
| clk skew, global, func / mbist / shift | <= 0.35 ns slow, <= 0.15 ns fast | 0.331 ns slow; **0.199 ns fast, missed** (see Status) | own check `make clock-tree-report`, `make clock-branch-report` |
| *clk skew, release 1.3* | | *0.251 ns slow, 0.143 ns fast* | *full-13* |
| tdm_bclk and spi_sclk skew, slow corner | <= 0.130 and <= 0.057 ns | 0.084 and 0.052 ns | own check `make clock-tree-report` |
| *tdm_bclk and spi_sclk skew, release 1.3* | | *0.078 and 0.050 ns* | *full-13* |
| Largest clk insertion, slow corner | <= 2.721 ns | 2.632 ns (2.301 to 2.632 ns) | own check `make clock-tree-report` |
| *Largest clk insertion, release 1.3* | | *2.513 ns* | *full-13* |
| clk network power, typical corner, peak workload | <= 4.94 mW | 4.563 mW (release 1.3: 4.726 mW) | own check `make clock-tree-report` on full-15 |
| Static IR drop per rail at the peak workload, fed only from the twelve core supply pads | specification: 2 % per rail at 1.25 x the workload's power; locked: 1.6 % at the workload's power | typical corner (the sign-off power corner), 41.97 mW at 1.20 V: VDD 0.130 % (1.56 mV), VSS 0.090 % (1.08 mV); at 1.25 x the power VDD 0.162 %, VSS 0.112 % | full-15 (ir PASS), own check `make ir-report` |
| *Static IR drop, release 1.3* | | *41.97 mW: VDD 0.107 %, VSS 0.095 %* | *full-13* |
| Static IR drop at the fast corner (1.32 V, -40 C), the largest current | as above | 53.28 mW at 1.32 V: VDD 0.133 %, VSS 0.091 %; at 1.25 x VDD 0.166 % | fast-7 (ir PASS), `make power-fast` |
| Static IR drop at the slow corner (1.08 V, 125 C) | as above | 34.71 mW at 1.08 V: VDD 0.133 %, VSS 0.092 %; at 1.25 x VDD 0.166 % | slow-6 (ir PASS), `make power-slow` |
| Static IR drop at memory BIST pass 0 (R16) | as above | 18.97 mW: VDD 0.052 %, VSS 0.058 % | bist-9 (ir PASS), `make supply-em-bist` |
| Leakage at 125 C, and the largest core current | leakage within the room of the IR target's 1.25 x and of the EM margin | 0.069 mW at 1.08 V (standard cells with decaps 0.055, SRAMs 0.013); 0.104 mA at 1.32 V, so 39.59 mA at most against 39.49 mA at the fast corner; room 9.87 mA (IR) and 19.7 mA (EM) | slow-6 and fast-7, own check `make leakage-125c` |
| Supply EM at the fast and slow corners and at memory BIST pass 0 | ratio < 1 | 1,526,617 pass in each; worst 0.67 at the fast corner (the same piece of Metal1), 0.53 at the slow corner, 0.38 at BIST pass 0; pad connections 0.27 at the fast corner | fast-7, slow-6 and bist-9 |
| Pads' own core-side power, which the IR solve leaves out | drop with it within 2 % at 1.25 x | at most 0.128 mW (0.106 mA) at the peak workload | own check `make ir-report` on full-15 |
| Decap cells' leakage, counted in every power run | counted | 0.049 mW at the typical corner, of 65,427 cells (release 1.3: 69,861) | full-15's `power/instances.tsv` |
| Supply EM, 35 % of the LEF DC limit, every layer, via, pad connection and SRAM via array | ratio < 1 | 1,526,617 pass, 0 fail; worst 0.57 (Metal1 at (2000.8, 846.7) in die coordinates, where the strap from the east VDD pad 33 meets the core's edge), pad connections 0.24 | own check `make supply-em` on full-15's currents |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 6,918 judged segments, none narrow (clk 5,916, tdm_bclk 727, spi_sclk 275); 3,442 pin stubs left out, the longest 4.34 um | own check, clock trunk width report |
| Spare cells for metal-only fixes | every design cell within 200 um of a complete cluster; two complete clusters within 200 um of the TDM transmitter's centre | 52 complete clusters of 20 cells, 1,040 cells, one antenna diode each; worst 177.6 um; 4 clusters within 200 um of the transmitter's centre | own check `make check-spares` |
| Scan chains balanced | within 5 % | 718 to 719 flops, 0.14 %; the 104 spare flops outside | own check, scan report |
| Scan shift and capture on the final netlist | every chain | 6 chains, 4,704 bits compared, capture cycle passes, spare flops in reset outside the chains | own check `make scan-sim` |
| No control output unknown after reset | 19 output pads known | RTL, synthesized and final netlists pass | own check `make reset-xcheck` |
| test_mode changed while rst_n is low | every flop stays in reset, no SRAM access | 4,415 flops (4,311 and the 104 spares) compared after each of 28 changes, with both sets of cell models, on the final netlist | own check `make test-mode-reset` |
| test_mode to its last reset pin, behind the 40 ns rule | within 40 ns less the 20 ns of rst_n | 10.11 ns at the slow corner, 10.62 ns with the 5 % derate (release 1.3: 12.27 and 12.89 ns) | own report `make test-mode-path` |
| Single-cycle races of the interface document | the document's outcome | 4 of 4 at the deciding module's ports in both simulators; 6 of 6 mutants fail their race | own checks `make race-tests`, `race-mutants` |
| Transmit rule at an empty FIFO (review S6), in the sources | the interface document's rule | `test=tx_underrun` passes plain and with the synchronizer stage held for one edge, and release 1.1's lane step fails the held run; that lane step and an undriven gpio[9] in test mode are faults of the sign-off configuration that `bench` caught | full-15 (bench PASS, 16 of 16; faults PASS, 2 of 2), own checks `make tx-underrun-bench` and `tx-underrun-bench-bad-input` |
| Gate-level simulation, synthesized and final netlists | every test passes | 22 of 22 | full-15 (gatesim PASS) |
| *Gate-level simulation, release 1.3* | | *21 of 22: `test=gpio` on the final netlist failed its test-mode check* | *full-13* |
| test=gpio's mended test-mode check on release 1.3's final netlist, rebuilt from 10fbdb3 | passes; fails with a gpio pad's output enable forced off | the mended test passes; with gpio[7]'s output enable forced off it fails on gpio[7] alone; release 1.3's own test fails there as in its sign-off run | own check `make gpio-netlist-check` |
| Cells (planned 31,000) | about 31,000 | 30,487 in the reference netlist, 27,530 without buffers and ties | full-15 (size PASS) |
| Standard-cell area | | 687,453 um2 (release 1.3: 631,400 um2), the trees of strong cells for the resets, scan_en, test_mode and rst_n among them | full-15 |
| 256-tap FIR output | <= 136 cycles | 134 | full-15 (goals PASS) |
| Accumulator issue to readable | <= 5 cycles | 3 | full-15 (goals PASS) |
| Line and branch coverage of the RTL | >= 90 % | 99.7 % lines, 99.6 % branches; mutants 30 of 30 and 20 of 20 | full-15 (coverage PASS, mutants PASS) |
| Memory BIST on the final netlist, all ten SRAMs | passes, and fails on a stuck bit | passes from three random starts and all ones; with bit 17 of Y bank 2 held at 0 it reads BIST_PASS 2ff | full-15 (gatesim, test=bist PASS); own check `make bist-fault` |
| Core at start | square, 53 % | 1,622.88 x 1,621.62 um, 53.02 % at the floorplan, 59.1 % placed with the spares, trees and repair | own floorplan check; full-15 |
| Die area | <= 5,693,000 um2 | 2,384 x 2,384 um, 5,683,456 um2 | full-15 (goals PASS) |
| DRC with seal ring and fill | clean | 0 markers, with the decap cells and the antenna diodes | full-15 (drc PASS) |
| LVS | clean | clean, 27 of 27 items | full-15 (lvs PASS) |
| Pad capacitance, every pad pin | within Liberty's range | 13 pins at 10.29 pF against tables ending at 10 pF (gpio, spi_miso) | full-15 (electrical OPEN, pending) |

## Status

The chip is **not signed off**: `full-15` ends SIGNOFF OPEN with one check open, on a row of
`signoff/pending` with its figure and cause. `make signoff` therefore exits with an error, since
only SIGNOFF PASS is a sign-off.

Closed on release 1.4's layout: function (bench, coverage, mutants, and the faults of release
1.1's transmit rule and of an undriven gpio[9] in test mode), gate-level simulation on the
synthesized and the final netlist (22 of 22), equivalence, crossings, timing in all three modes
at all three corners, clocks, port budgets and constraints, placement, macros, the power grid,
routing, antennas, power, static IR drop, DRC, LVS, the goals (the die area and the five release
goals among them) and the lock. The own checks that `make signoff` runs all passed on the same
layout, the crosstalk estimate among them.

Open, the pending row:

- Capacitance at the gpio and spi_miso pads (`algieba:electrical:capacitance/*`). The board's
  10 pF, the pad's own 0.24 to 0.27 pF and a few fF of wire give 10.29 pF at the pad pin of
  sg13g2_IOPadInOut16mA (gpio[11:0]) and sg13g2_IOPadTriOut16mA (spi_miso), and the delay tables
  of every bidirectional and tri-state pad of the kit end at 10 pF at every corner (record 14).
  So the timing at these 13 pads rests on delays extrapolated about 3 % past the kit's
  characterized load. Output-only pads would pass but would cut function that the reused board
  may rely on, so the pads stay. The row's cause is the kit's characterization range, not the
  sign-off command.

Missed, an own target:

- clk's global skew at the fast corner is 0.199 ns against 0.15 ns in every mode (release 1.3:
  0.143 ns); at the slow corner it is 0.331 ns, within 0.35 ns. The latest sinks are the host
  capture gate's 128 registers, spread over most of the core: the router dropped the trunk rule of
  that gate's first net to ease its congestion, and the branch came 0.16 ns later than in the
  first run of these sources (`full-14`, 0.148 ns). The leaf balancing only delays early sinks and
  took the spread from 0.219 to 0.195 ns in 48 rounds. Record 28 lists the attempts; protecting
  that trunk's rule or speeding up the late branch was not tried.

Also listed:

- The crosstalk estimate is ours, a lumped bound with every neighbour switching at once; it leaves
  out timing windows, the neighbours' real activity, delay noise and couplings under 0.1 fF, and
  its thresholds are steady levels from our own ngspice runs. The router's own count is a
  cross-check only: at global route it still flags 28 nets (worst 0.83 of the supply) on
  estimated routes, and none at the ECO.
- The worst nets of the estimate are leaves that repair left open: scan_en leaves behind hold
  delay cells and core reset leaves on single-strength buffers, at 0.30 of their threshold.
- Standard-cell area is 687,453 um2 against 631,400 um2 in release 1.3; the trees of strong cells
  are among the added cells, and the growth was not split by cause.
- The wire values are fitted again on release 1.3's final database and were not fitted on release
  1.4's; there they leave 22.5 % RMS error per net (`make wire-fit` in the release run). Coupling,
  38 % of the capacitance, is what per-layer values cannot follow.
- The decap capacitance (2.19 nF in all) is our own simulation with the kit's typical models,
  since the kit gives no figure, and it leaves out the cells' series resistance.
- The testbench's weak points listed in the verification document: the spi_miso turn-on
  multicycle rests on the SPI host's assertion, the rst_n release is tested at the bench's
  timing only, the race benches stand in for the SPI slave and the core's read multiplexer,
  the interface document gives no outcome for a core write of MBOX_OUT one cycle before the
  host's take (the RTL keeps MBOX_OUT_FULL set), the test-mode simulation has zero delay
  and keeps spi_cs_n high (a fall of spi_cs_n in reset gives a zero-width clear pulse on 155 SPI
  frame flops, which changes no Q), and the gpio test's test-mode check assumes that the chain
  ends change only at clk edges and settle within 1.06 ns, which the zero-delay gate-level runs
  hold.

RTL freeze is declared at the sources of commit e287f29 (`NUM_DREGS` = 24), with the core and
die outline derived in the specification (core 1,622.88 x 1,621.62 um at 53 %, die 2,384 um
square). The frozen sources are now release 1.1's with release 1.2's transmit rule taken in
(`rtl/tdm_tx.sv`, the testbench's transmit model and `test=tx_underrun`, and
`tests/tx_crossing_hold.sv`), for the plan review finding S6 that release 1.2 answered with a
metal-only ECO; release 1.1's rule stays as a fault of the sign-off configuration. The design is flat (one
level), so flat timing across a hierarchy does not apply.

Not run: the AC (RMS and peak) current limits of the grid, because the technology LEF gives only
DC limits (`DCCURRENTDENSITY AVERAGE`), and leakage of fast silicon at 125 C, for which the kit
has no view. The largest current at 125 C is an estimate (the fast corner's current plus the
slow corner's leakage scaled to 1.32 V), and the pads' own core-side current enters the IR
check as an upper bound only.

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
and mutants), the transmit rule's test on the RTL with its held synchronizer stage and its bad
input, the race benches with their mutants in both simulators, the flow through detailed placement,
equivalence of the placed netlist with the RTL, the four-state reset and scan simulations, the
scan balance report, the early sign-off run on the placed layout, the floorplan check, and the
spare-cell check with its bad input. Its last line counts the steps that passed and failed.

Other targets: `make place` (synthesis to placed timing), `make eco` (clock tree, routing,
final database, the clock leaf balancing, the timing ECO and GDS), `make signoff` (everything from synthesis to the
layout, the sign-off run, then the own checks on the layout: equivalence, reset and scan
simulations, scan balance, the memory BIST fault case, the test-mode change in reset, floorplan,
clock trunk width, the spare cells, supply EM, the IR report, the clock tree report, the worst
paths, the clock branch report, the clock tree picture, the test_mode path, the decap capacitance, the spare picture, the transmit rule's held
run, the race benches, the hand-off views with their checks, the crosstalk estimate `make noise-report`, the reset tree picture,
the clock leaf balancing's bad inputs, the wire value fit `make wire-fit`, the stage figures, and `make gpio-netlist-check`, which
rebuilds release 1.3 from its commit and runs the gpio test on its final netlist; each with its bad inputs), `make supply-em-bist` (power,
IR and supply EM at memory BIST activity), `make power-fast` and `make power-slow` (the same at
the fast and slow corners), `make leakage-125c` (the largest current at 125 C, after both),
`make views`, `make pad-list`, `make clock-branch-report` and `make clock-tree-picture` (each
also run by `make signoff`), and `make stage-figures` (each stage's timing and power against
the release goals, after a sign-off run). The own checks and views read the layout folder that `LAYOUT`
names (default `build/algieba/eco`). Build results go to `build/`.

Make runs can start together. The first make in a build folder takes a lock (`make.lock` in
that folder) before it reads any target, and another make in the same folder waits for it and
then finds the finished stages up to date. Makes started by a recipe share their parent's lock,
other build folders do not wait, and `make -n` takes no lock. `make signoff` and the corner runs
give the lock back once their layouts are built, so that their sign-off runs can overlap. The
tools that run each step, with their versions, are listed in [tools/README.rst](tools/README.rst).

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in tools/, OpenROAD, KLayout,
Verilator, Yosys and ngspice, and the IHP SG13G2 PDK with its OpenROAD flow platform.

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
