# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns), timed for sign-off at 125 C junction.

![Layout of the routed chip (run full-16, commit ef6302e, ECO database)](doc/images/layout.png)

![Spare cell clusters (red, with their 200 um reach in orange) over the standard cells (grey) and SRAMs (blue)](doc/images/spares.png)

## Release 1.5

Release 1.5 is commit ef6302e, a base-layer revision of release 1.4 that keeps its RTL,
constraints, die, core outline, macro placement, pad ring and 53 % starting utilization. Its
release run `full-16` (run 53 of [runs/runs.rst](runs/runs.rst)), `make signoff` in a fresh clone
of that commit with an empty build folder, built the layout from synthesis and ran the whole
sign-off on it:

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

**Release 1.5 is not signed off.** The one open check is the pad capacitance of the gpio and
spi_miso pads, the row of `signoff/pending` that every release has, which the kit's
characterization range sets. The standard-cell area is back under release 1.3's, 626,980 um2
against 631,400 um2 (release 1.4: 687,453 um2), now a goal of the sign-off configuration, and
clk's skew at the fast corner is 0.137 ns against 0.15 ns again. Two own targets are missed: the
router's crosstalk count at the ECO is 5 nets, not 0, and spi_sclk's skew at the slow corner is
0.060 ns against 0.057 ns (see Status).

Changed since release 1.4 (commit c2cae2a):

- `make area-report` classes every standard cell of the final, first-ECO and ECO databases by
  cause (each tree, hold cells by the nets they serve, setup and electrical repair, the leaf
  balancing, spares, ties, diodes and synthesized logic), on release 1.3 and release 1.4 rebuilt
  from their commits and on this layout, each total held against sign-off's `cell_area_um2`.
  Release 1.4's 56,053 um2 came from hold cells on scan_en (30,859 um2) and the trees of scan_en,
  test_mode and rst_n (20,820 um2) for the most part.
- scan_en's and rst_n's hold in shift is met by a chain of delay cells at each tree's root, on
  the pad side, grown at the clock tree stage to 0.3 ns of hold from the pad; the trees, the
  chains and their leaf nets are kept as built, and no hold cell stands on a scan_en or rst_n
  leaf (release 1.4: 2,147).
- the static trees are sized by need: a rule derived from release 1.4's extracted tree nets
  (`make static-tree-rule`) gives each tree cell a size for its net's length and load, and the
  first ECO round enlarges the tree drivers of nets over half their threshold and those on the
  path of each net that the router's crosstalk check names.
- `make noise-report` judges scan_en and test_mode held high as well as low.
- clk's host capture branch: its first net is routed at its planned length again (Metal3 held back
  less at global route, trunk nets routed first), and no trunk net loses its rule
  (`make trunk-rule-drops`, in `tools/`).
- the clock leaf balancing also balances spi_sclk, in a session of its own.
- pictures name the run, the commit and the stage; `make layout-picture` and
  `make scan-en-tree-picture` are new.

Record 29 gives the area tables before and after, each fix with its figures, every attempt and
the stage figures. It also corrects record 28: the router dropped the trunk rule of the host
capture gate's first net in run full-14, not in the release run full-15, whose late branch came
from that net's longer route. Release 1.4 still builds from its commit: `make area-report`
rebuilt it from c2cae2a inside the release run's build folder and gave its ECO DEF byte for byte
(SHA-256 45afabcc52ee...), as it did release 1.3's from 10fbdb3 (0317928511fb...). Release 1.4
was commit c2cae2a (run `full-15`), release 1.3 commit 10fbdb3 (`full-13`), release 1.2 commit
75f0aa3 (`full-11`), release 1.1 commit 031c5cf (`full-9`), release 1.0.1 commit 83ffcee
(`full-8`) and release 1.0 commit 7f84364 (`full-7`). The repository holds no release tags, so
releases are named by their commits.

![The chip reset's tree, each net coloured by the crosstalk estimate against its threshold](doc/images/reset_tree.png)

![scan_en's tree from its pad to the SCE pins of flops and clock gates, coloured the same way](doc/images/scan_en_tree.png)

![clk's buffers, clock gates and test clock muxes, coloured by insertion delay at the slow corner](doc/images/clock_tree.png)

## Targets and results

Figures are from release 1.5's release run `full-16` (run 53 of [runs/runs.rst](runs/runs.rst)),
made by `make signoff` in a fresh clone of commit ef6302e with an empty build folder, and from the
project's own checks that `make signoff` ran on the same layout, unless the run column says
otherwise. `slow-7`, `fast-8` and `bist-10` are the power and IR runs at the slow corner, at the
fast corner and at memory BIST activity on that layout (runs 54 to 56), in a second clone of the
same commit on a copy of its build folder, and `make leakage-125c` ran there after them. Where
release 1.4's figure differs, its row follows in italics, from `full-15` and its corner runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns; release goals >= +0.85 ns (func, mbist) and >= +0.78 ns (shift) | +1.003 ns (func and mbist), +0.823 ns in shift | full-16 (slack PASS, 63 of 63 items; goals PASS) |
| *Setup, release 1.4* | | *+0.989 ns (func and mbist), +0.834 ns in shift* | *full-15* |
| Hold, slow and fast corners, all modes | >= 0 ns; release goal >= +0.08 ns | +0.102 ns worst | full-16 (slack PASS, goals PASS) |
| Recovery and removal of every synchronized reset, all modes, both corners | >= 0 ns | met | full-16 (slack PASS) |
| Power at the peak workload, typical corner | release goal <= 43.0 mW | 41.81 mW, of which the clock networks 4.58 mW | full-16 (power PASS, goals PASS), own check `make clock-tree-report` |
| *Power, release 1.4* | | *41.97 mW, clock networks 4.64 mW* | *full-15* |
| Standard-cell area | release goal <= 631,400 um2 (release 1.3's) | 626,980 um2: no hold cell on a scan_en or rst_n leaf, the static trees 19,812 um2 | full-16 (goals PASS), own check `make area-report` |
| *Standard-cell area, release 1.4* | | *687,453 um2: hold cells on scan_en 31,037 um2 and rst_n 1,989 um2, the static trees 36,852 um2* | *full-15, `make area-report` on its rebuild* |
| Crosstalk glitch on every reset, clock, test_mode and scan_en net, scan_en and test_mode held low and high (own estimate; sign-off checks no noise) | at most 0.5 of the receiving pins' threshold, simulated with the kit's models | 0 of 3,644 nets over 0.5; worst 0.30 (a core reset leaf on a buf_1 that repair put there, held 1), reset 0.30, clock 0.13, test_mode 0.06, scan_en 0.10 | own check `make noise-report` on full-16's parasitics |
| *Crosstalk glitch, release 1.4* | | *0 of 5,883 nets over 0.5; reset 0.30, clock 0.25, test_mode 0.07, scan_en 0.31 (a leaf behind a hold delay cell), by this release's estimate* | *`make noise-report` on full-15's parasitics* |
| The router's count of crosstalk-prone nets ahead of set or reset pins, ECO | none | **5, missed** (worst 0.74 of the supply, rst_n's complement leaf); clock tree stage 37, global route 93 (see Status) | full-16, `make crosstalk-warnings` |
| *The router's count, release 1.4* | | *0 at the ECO; clock tree stage 1, global route 28* | *full-15* |
| Clock trunk nets that lose their rule in global routing | none | 0 in global route, detailed route and both ECO rounds | full-16, `make trunk-rule-drops` |
| *Dropped trunk rules, release 1.4* | | *0 in full-15; 1 (clk's host capture branch) in the first run of its sources, full-14* | *full-15, full-14* |
| clk skew, global, func / mbist / shift | <= 0.35 ns slow, <= 0.15 ns fast | 0.214 ns slow, 0.137 ns fast | own checks `make clock-tree-report`, `make clock-branch-report` |
| *clk skew, release 1.4* | | *0.331 ns slow, 0.199 ns fast (missed)* | *full-15* |
| tdm_bclk and spi_sclk skew, both corners | <= 0.130 and <= 0.057 ns | tdm_bclk 0.079 ns slow, 0.041 ns fast; spi_sclk **0.060 ns slow, missed**, 0.052 ns fast (see Status) | own check `make clock-tree-report` |
| *tdm_bclk and spi_sclk skew, release 1.4* | | *0.084 and 0.052 ns at the slow corner* | *full-15* |
| Largest clk insertion, slow corner | <= 2.721 ns | 2.464 ns (2.250 to 2.464 ns) | own check `make clock-tree-report` |
| *Largest clk insertion, release 1.4* | | *2.632 ns* | *full-15* |
| clk network power, typical corner, peak workload | <= 4.94 mW | 4.507 mW (release 1.4: 4.563 mW) | own check `make clock-tree-report` on full-16 |
| Static IR drop per rail at the peak workload, fed only from the twelve core supply pads | specification: 2 % per rail at 1.25 x the workload's power; locked: 1.6 % at the workload's power | typical corner (the sign-off power corner), 40.8 mW on the grid at 1.20 V: VDD 0.091 % (1.09 mV), VSS 0.102 % (1.22 mV); at 1.25 x the power VDD 0.114 %, VSS 0.127 % | full-16 (ir PASS), own check `make ir-report` |
| *Static IR drop, release 1.4* | | *41.97 mW: VDD 0.130 %, VSS 0.090 %* | *full-15* |
| Static IR drop at the fast corner (1.32 V, -40 C), the largest current | as above | 53.10 mW at 1.32 V: VDD 0.093 %, VSS 0.101 %; at 1.25 x VDD 0.116 % (release 1.4: 53.28 mW, VDD 0.133 %) | fast-8 (ir PASS), `make power-fast` |
| Static IR drop at the slow corner (1.08 V, 125 C) | as above | 34.57 mW at 1.08 V: VDD 0.094 %, VSS 0.106 %; at 1.25 x VDD 0.118 % (release 1.4: 34.71 mW, VDD 0.133 %) | slow-7 (ir PASS), `make power-slow` |
| Static IR drop at memory BIST pass 0 (R16) | as above | 18.92 mW: VDD 0.051 %, VSS 0.064 % (release 1.4: 18.97 mW) | bist-10 (ir PASS), `make supply-em-bist` |
| Leakage at 125 C, and the largest core current | leakage within the room of the IR target's 1.25 x and of the EM margin | 0.062 mW at 1.08 V (standard cells with decaps 0.049, SRAMs 0.013; release 1.4: 0.069 mW); 0.099 mA at 1.32 V (release 1.4: 0.104 mA), so 39.44 mA at most against 39.35 mA at the fast corner; room 9.84 mA (IR) and 22.0 mA (EM) | slow-7 and fast-8, own check `make leakage-125c` |
| Supply EM at the fast and slow corners and at memory BIST pass 0 | ratio < 1 | 1,546,390 pass in each; worst 0.64 at the fast corner (the same piece of Metal1), 0.51 at the slow corner, 0.36 at BIST pass 0; pad connections 0.44 at the fast corner (release 1.4: 0.67, 0.53, 0.38) | fast-8, slow-7 and bist-10 |
| Pads' own core-side power, which the IR solve leaves out | drop with it within 2 % at 1.25 x | at most 0.127 mW (0.106 mA) at the peak workload | own check `make ir-report` on full-16 |
| Decap cells' leakage, counted in every power run | counted | 0.052 mW at the typical corner, of 70,400 cells (release 1.4: 0.049 mW, 65,427) | full-16's `power/instances.tsv` |
| Supply EM, 35 % of the LEF DC limit, every layer, via, pad connection and SRAM via array | ratio < 1 | 1,546,390 pass, 0 fail; worst 0.55 (Metal1 at (2002.9, 846.7) in die coordinates, where the strap from the east VDD pad 33 meets the core's edge) | own check `make supply-em` on full-16's currents |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 6,572 judged segments, none narrow (clk 5,576, tdm_bclk 709, spi_sclk 287); 3,347 pin stubs left out, the longest 4.34 um | own check, clock trunk width report |
| Spare cells for metal-only fixes | every design cell within 200 um of a complete cluster; two complete clusters within 200 um of the TDM transmitter's centre | 52 complete clusters of 20 cells, 1,040 cells, one antenna diode each; worst 173.9 um; 4 clusters within 200 um of the transmitter's centre | own check `make check-spares` |
| Scan chains balanced | within 5 % | 718 to 719 flops, 0.14 %; the 104 spare flops outside | own check, scan report |
| Scan shift and capture on the final netlist | every chain | 6 chains, 4,704 bits compared, capture cycle passes, spare flops in reset outside the chains | own check `make scan-sim` |
| No control output unknown after reset | 19 output pads known | RTL, synthesized and final netlists pass | own check `make reset-xcheck` |
| test_mode changed while rst_n is low | every flop stays in reset, no SRAM access | 4,415 flops (4,311 and the 104 spares) compared after each of 28 changes, with both sets of cell models, on the final netlist | own check `make test-mode-reset` |
| test_mode to its last reset pin, behind the 40 ns rule | within 40 ns less the 20 ns of rst_n | 9.94 ns at the slow corner, 10.44 ns with the 5 % derate (release 1.4: 10.11 and 10.62 ns) | own report `make test-mode-path` |
| Single-cycle races of the interface document | the document's outcome | 4 of 4 at the deciding module's ports in both simulators; 6 of 6 mutants fail their race | own checks `make race-tests`, `race-mutants` |
| Transmit rule at an empty FIFO (review S6), in the sources | the interface document's rule | `test=tx_underrun` passes plain and with the synchronizer stage held for one edge, and release 1.1's lane step fails the held run; that lane step and an undriven gpio[9] in test mode are faults of the sign-off configuration that `bench` caught | full-16 (bench PASS, 16 of 16; faults PASS, 2 of 2), own checks `make tx-underrun-bench` and `tx-underrun-bench-bad-input` |
| Gate-level simulation, synthesized and final netlists | every test passes | 22 of 22 | full-16 (gatesim PASS) |
| test=gpio's mended test-mode check on release 1.3's final netlist, rebuilt from 10fbdb3 | passes; fails with a gpio pad's output enable forced off | the mended test passes; with gpio[7]'s output enable forced off it fails on gpio[7] alone; release 1.3's own test fails there as in its sign-off run | own check `make gpio-netlist-check` |
| Cells (planned 31,000) | about 31,000 | 30,487 in the reference netlist, 27,530 without buffers and ties | full-16 (size PASS) |
| 256-tap FIR output | <= 136 cycles | 134 | full-16 (goals PASS) |
| Accumulator issue to readable | <= 5 cycles | 3 | full-16 (goals PASS) |
| Line and branch coverage of the RTL | >= 90 % | 99.7 % lines, 99.6 % branches; mutants 30 of 30 and 20 of 20 | full-16 (coverage PASS, mutants PASS) |
| Memory BIST on the final netlist, all ten SRAMs | passes, and fails on a stuck bit | passes from three random starts and all ones; with bit 17 of Y bank 2 held at 0 it reads BIST_PASS 2ff | full-16 (gatesim, test=bist PASS); own check `make bist-fault` |
| Core at start | square, 53 % | 1,622.88 x 1,621.62 um, 53.02 % at the floorplan, 56.8 % placed with the spares, trees and repair (release 1.4: 59.1 %) | own floorplan check; full-16 |
| Die area | <= 5,693,000 um2 | 2,384 x 2,384 um, 5,683,456 um2 | full-16 (goals PASS) |
| DRC with seal ring and fill | clean | 0 markers, with the decap cells and the antenna diodes | full-16 (drc PASS) |
| LVS | clean | clean, 27 of 27 items | full-16 (lvs PASS) |
| Pad capacitance, every pad pin | within Liberty's range | 13 pins at 10.29 pF against tables ending at 10 pF (gpio, spi_miso) | full-16 (electrical OPEN, pending) |

## Status

The chip is **not signed off**: `full-16` ends SIGNOFF OPEN with one check open, on a row of
`signoff/pending` with its figure and cause. `make signoff` therefore exits with an error, since
only SIGNOFF PASS is a sign-off.

Closed on release 1.5's layout: function (bench, coverage, mutants, and the faults of release
1.1's transmit rule and of an undriven gpio[9] in test mode), gate-level simulation on the
synthesized and the final netlist (22 of 22), equivalence, crossings, timing in all three modes
at all three corners, clocks, port budgets and constraints, placement, macros, the power grid,
routing, antennas, power, static IR drop, DRC, LVS, the goals (the die area, the cell area and the
five release goals among them) and the lock. The own checks that `make signoff` runs all passed
on the same layout, the crosstalk estimate and the area report among them.

Open, the pending row:

- Capacitance at the gpio and spi_miso pads (`algieba:electrical:capacitance/*`). The board's
  10 pF, the pad's own 0.24 to 0.27 pF and a few fF of wire give 10.29 pF at the pad pin of
  sg13g2_IOPadInOut16mA (gpio[11:0]) and sg13g2_IOPadTriOut16mA (spi_miso), and the delay tables
  of every bidirectional and tri-state pad of the kit end at 10 pF at every corner (record 14).
  So the timing at these 13 pads rests on delays extrapolated about 3 % past the kit's
  characterized load. Output-only pads would pass but would cut function that the reused board
  may rely on, so the pads stay. The row's cause is the kit's characterization range, not the
  sign-off command.

Missed, own targets (record 29 gives the attempts):

- The router's count of crosstalk-prone nets at the ECO is 5 (worst 0.74 of the supply) against
  0. It names one net a check and gives no figures; sizing each named net's path took its count
  from 39 to 5, and the last net's path is at its largest sizes. Trees of size 8 throughout
  would bring it to 3 for about 20,000 um2, past the area goal. Our estimate puts every net it
  covers at 0.30 of its threshold or less, but does not cover that net, which reaches a reset pin
  through a logic gate.
- spi_sclk's skew at the slow corner is 0.060 ns against 0.057 ns (0.052 ns at the fast corner).
  The spi_sclk session of the clock leaf balancing took it from 0.065 ns; the earliest sinks need
  less delay than the kit's smallest delay cell gives.

Also listed:

- The crosstalk estimate is ours, a lumped bound with every neighbour switching at once; it leaves
  out timing windows, the neighbours' real activity, delay noise and couplings under 0.1 fF, its
  thresholds are steady levels from our own ngspice runs, and it walks back from reset pins
  through buffers and inverters only. The router's own count is a cross-check whose model differs
  from ours by far: at global route it flags 93 nets on estimated routes.
- The worst net of the estimate (0.30 of its threshold) is a buf_1 that repair put on a core reset
  leaf, which the trees leave open to repair.
- The static tree rule comes from release 1.4's nets and was not derived again on release 1.5's;
  the wire values were fitted on release 1.3's final database and leave 23.1 % RMS error per net on
  release 1.5's (`make wire-fit` in full-16; a fit there would leave 23.7 %, so they stay).
- The decap capacitance (2.35 nF in all) is our own simulation with the kit's typical models,
  since the kit gives no figure, and it leaves out the cells' series resistance.
- The testbench's weak points listed in the verification document: the spi_miso turn-on
  multicycle rests on the SPI host's assertion, the rst_n release is tested at the bench's
  timing only, the race benches stand in for the SPI slave and the core's read multiplexer,
  the race bench checks a core write of MBOX_OUT one cycle before the host's take only for the
  words read and the flag after it, the test-mode simulation has zero delay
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
the scan_en tree picture, the layout picture, the dropped trunk rules, the clock leaf balancing's
bad inputs, the wire value fit `make wire-fit`, the stage figures, `make gpio-netlist-check`, which
rebuilds release 1.3 from its commit and runs the gpio test on its final netlist, the static tree
rule `make static-tree-rule` and the tree drivers list's bad inputs, and `make area-report`, which
rebuilds release 1.4 from its commit too; each with its bad inputs), `make supply-em-bist` (power,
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
