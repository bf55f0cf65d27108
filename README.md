# Algieba-DSP

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built as one flat chip in
IHP SG13G2: a 128-bit bundle with two MAC slots, an ALU/shift slot, two load/store units and a
zero-overhead-loop sequencer, 24-bit fractional data with 56-bit accumulators, ten kit SRAMs,
four-lane TDM8 audio in and out, an SPI slave for boot and control, and twelve GPIO pins, in a
56-pad ring. The core runs at 118 MHz (8.474 ns), timed for sign-off at 125 C junction.

![Layout of the routed chip (run full-20, commit 63283f3, ECO database)](doc/images/layout.png)

![Spare cell clusters (red, with their 200 um reach in orange) over the standard cells (grey) and SRAMs (blue)](doc/images/spares.png)

## Release 1.6.1

Release 1.6.1 is commit 63283f3, release 1.6's layout with the power grid stage mended and a
check of our own on the pad row. Its release run `full-20` (run 66 of [runs/runs.rst](runs/runs.rst)),
`make signoff` in a fresh clone of that commit with an empty build folder, built the layout from
synthesis and ran the whole sign-off on it:

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

**Release 1.6.1 is not signed off**, for the same one open check as every release, the pad
capacitance row of `signoff/pending`. The first whole run of the same layout, `full-19` at commit
dd181b9 (run 62), before the DRC's pending row, gave the same verdict and the same ECO DEF byte
for byte; the corner runs `slow-9`, `fast-10` and `bist-12` (runs 63 to 65) were made on its
layout.

Changed since release 1.6 (commit bc2bbec):

- the power grid stage draws no via over the pads, corners, pad fillers and bond pads. Release
  1.6's GDS has 264 via arrays of ours there, on the cells' supply rails and the supply bond pads,
  over the cells' own TopVia1 and TopVia2 cuts, and breaks the kit's rules TV1.a, TV1.b, TV2.a and
  TV2.b (and the recommended Pad.kR and Pad.gR) along the pad row: 205,847 markers of the kit's
  decks, which sign-off's DRC, taking those cells as black boxes, does not see.
- `make pad-row-drc`, a check of our own, runs the kit's main and extra rules on the pad row cut
  out of the GDS and counts every marker of ours there: none on this layout. Its bad input is
  counted. It stands in for the part of the DRC that sign-off leaves out.
- `signoff/pending` has a `tool:` row on the DRC's rule items that says what sign-off leaves out
  and names `make pad-row-drc`; the DRC passes, so every run notes that nothing fails under it.

The placement and the signal routing are release 1.6's (the ECO DEF's components and nets are
byte for byte the same), so every timing, power, noise, clock and area figure below is release
1.6's; the IR drop and supply EM figures are from this layout. Record 31 gives the fault, the fix,
the check and the figures.

## Release 1.6

Release 1.6 is commit bc2bbec, a new layout of release 1.5 with two faults of the TDM transmitter
mended in the RTL. Its release run `full-18` (run 61 of [runs/runs.rst](runs/runs.rst)), `make
signoff` in a fresh clone of that commit with an empty build folder, built the layout from
synthesis and ran the whole sign-off on it:

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

**Release 1.6 is not signed off.** The one open check is the pad capacitance of the gpio and
spi_miso pads, the row of `signoff/pending` that every release has, which the kit's
characterization range sets. The first whole run of the same sources, `full-17` at commit
35d2a5a (run 57), gave the same verdict and the same ECO DEF byte for byte (SHA-256
3e350ea83188...); its own check `clock-leaves-bad-input` failed, because this layout needs no
leaf move and the balancing never read the threshold table that the bad input takes away, and
bc2bbec makes the balancing refuse a missing table up front. The corner runs `slow-8`, `fast-9`
and `bist-11` (runs 58 to 60) were made on full-17's layout. One own target is missed: the
router's crosstalk count at the ECO is 1 net, not 0 (see Status).

Changed since release 1.5 (commit ef6302e):

- the transmitter fixes each word's window when the FIFO counts it (the window of its slot among
  the next four, else late), so a word that waits can no longer look early again. After a pause
  of a forwarding program or a core reset the FIFO could fill with such words and the stream stayed
  broken; now every word leaves within 160 bit clocks of its count, and the interface document
  states that the stream is whole again 288 bit clocks after the last push out of order or time.
- TDM_RESET reaches the bit clock side through a two-flop synchronizer (`rtl/reset_request_sync.sv`)
  and acts at the second tdm_bclk edge, so it can no longer clear the transmitter between the
  captures of one edge; the core side follows the bit clock side into and out of reset, and the
  core sees the FIFOs held from the write on. The crossing list and the clk to tdm_bclk exception
  give the crossings as they now are.
- new tests: `test=tdm` pauses a forwarding program at ten phases of a frame and `test=resets`
  resets it at ten, each slot held to its own word; `test=resets` also times TDM_RESET against a
  slot's fetch; `make tdm-reset-edge` checks that the transmitter's reset changes only at tdm_bclk
  edges. Release 1.5's transmit rule and its asynchronous TDM reset are faults of the sign-off
  configuration, which the bench catches.
- the output pad waiver gives the pads' own capacitance limits (2.1 to 2.2 pF slow, 4.2 pF
  typical, 6.5 pF fast); the interface, instruction-set and integration documents give limits and
  outcomes that were missing (core_run's timing, register bit positions, SPI wrap and errors,
  the MBOX_OUT span, zero-count DO, clk's lower bound, spi_cs_n timing).
- the clock tree stage sizes the gate and buffers that form each reset synchronizer's input and
  keeps them, which took the router's count at the ECO from 14 to 1 on the new RTL.

The synthesized area grew by 1,341 um2, so the 53 % core is one site (0.48 um) wider than release
1.5's and the die is unchanged. Record 30 gives the faults, the fixes, the trials and the figures.
Release 1.5 was commit ef6302e (run `full-16`), release 1.4 commit c2cae2a (`full-15`), release
1.3 commit 10fbdb3 (`full-13`), release 1.2 commit 75f0aa3 (`full-11`), release 1.1 commit
031c5cf (`full-9`), release 1.0.1 commit 83ffcee (`full-8`) and release 1.0 commit 7f84364
(`full-7`). The repository holds no release tags, so releases are named by their commits.
`make area-report` rebuilt release 1.4 from c2cae2a inside the release run's build folder and gave
its ECO DEF byte for byte (SHA-256 45afabcc52ee...), as it did release 1.3's from 10fbdb3.

![The chip reset's tree, each net coloured by the crosstalk estimate against its threshold](doc/images/reset_tree.png)

![scan_en's tree from its pad to the SCE pins of flops and clock gates, coloured the same way](doc/images/scan_en_tree.png)

![clk's buffers, clock gates and test clock muxes, coloured by insertion delay at the slow corner](doc/images/clock_tree.png)

## Targets and results

Figures are from release 1.6's layout: the whole sign-off run `full-17` (run 57 of
[runs/runs.rst](runs/runs.rst)) and the project's own checks that its `make signoff` ran on the same
layout, made in a fresh clone of commit 35d2a5a with an empty build folder, unless the run column
says otherwise. The release run `full-18` at bc2bbec built the same ECO DEF byte for byte and gave
the same sign-off figures. `slow-8`, `fast-9` and `bist-11` are the power and IR runs at the slow
corner, at the fast corner and at memory BIST activity on that layout (runs 58 to 60), in a second
clone of 35d2a5a on a copy of its build folder, and `make leakage-125c` ran there after them. The
static IR drop, supply EM, leakage room and DRC rows are release 1.6.1's, whose layout differs
from release 1.6's only in the supply vias: the whole run `full-19` at dd181b9 and the corner runs
`slow-9`, `fast-10` and `bist-12` on its layout, with `make leakage-125c` after them (runs 62 to
65), and the release run `full-20` at 63283f3. Where release 1.5's or release 1.6's figure
differs, its row follows in italics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), func / mbist / shift | >= 0 ns; release goals >= +0.85 ns (func, mbist) and >= +0.78 ns (shift) | +0.907 ns (func and mbist), +0.907 ns in shift | full-17 and full-18 (slack PASS, 63 of 63 items; goals PASS) |
| *Setup, release 1.5* | | *+1.003 ns (func and mbist), +0.823 ns in shift* | *full-16* |
| Hold, slow and fast corners, all modes | >= 0 ns; release goal >= +0.08 ns | +0.105 ns worst | full-17 (slack PASS, goals PASS) |
| Recovery and removal of every synchronized reset, all modes, both corners | >= 0 ns | met, the TDM reset's bit clock side now from its synchronizer's flop | full-17 (slack PASS) |
| Power at the peak workload, typical corner | release goal <= 43.0 mW | 41.69 mW, of which the clock networks 4.49 mW | full-17 (power PASS, goals PASS), own check `make clock-tree-report` |
| *Power, release 1.5* | | *41.81 mW, clock networks 4.58 mW* | *full-16* |
| Standard-cell area | release goal <= 631,400 um2 (release 1.3's) | 626,097 um2, synthesized logic 497,978 um2 (release 1.5: 494,025), no hold cell on a scan_en or rst_n leaf | full-17 (goals PASS), own check `make area-report` |
| *Standard-cell area, release 1.5* | | *626,980 um2* | *full-16* |
| Crosstalk glitch on every reset, clock, test_mode and scan_en net, scan_en and test_mode held low and high (own estimate; sign-off checks no noise) | at most 0.5 of the receiving pins' threshold, simulated with the kit's models | 0 of 3,661 nets over 0.5; worst 0.32 (a core reset leaf on a buf_1 that repair put there, held 1), reset 0.32, clock 0.16, test_mode 0.09, scan_en 0.12 | own check `make noise-report` on full-17's parasitics |
| *Crosstalk glitch, release 1.5* | | *0 of 3,644 nets over 0.5; reset 0.30, clock 0.13, test_mode 0.06, scan_en 0.10* | *`make noise-report` on full-16's parasitics* |
| The router's count of crosstalk-prone nets ahead of set or reset pins, ECO | none | **1, missed** (0.63 of the supply, rst_n's complement leaf into the core reset's input gate, on an inv_16); clock tree stage 25, global route 86 (see Status) | full-17, `make crosstalk-warnings` |
| *The router's count, release 1.5* | | *5 at the ECO (0.74); clock tree stage 37, global route 93* | *full-16* |
| Clock trunk nets that lose their rule in global routing | none | 0 in global route, detailed route and both ECO rounds | full-17, `make trunk-rule-drops` |
| clk skew, global, func / mbist / shift | <= 0.35 ns slow, <= 0.15 ns fast | 0.267 ns slow, 0.114 ns fast | own checks `make clock-tree-report`, `make clock-branch-report` |
| *clk skew, release 1.5* | | *0.214 ns slow, 0.137 ns fast* | *full-16* |
| tdm_bclk and spi_sclk skew, both corners | <= 0.130 and <= 0.057 ns | tdm_bclk 0.069 ns slow, 0.026 ns fast; spi_sclk 0.039 ns slow, 0.028 ns fast | own check `make clock-tree-report` |
| *tdm_bclk and spi_sclk skew, release 1.5* | | *0.079 and 0.060 ns (missed) at the slow corner* | *full-16* |
| Largest clk insertion, slow corner | <= 2.721 ns | 2.561 ns (2.294 to 2.561 ns) | own check `make clock-tree-report` |
| *Largest clk insertion, release 1.5* | | *2.464 ns* | *full-16* |
| clk network power, typical corner, peak workload | <= 4.94 mW | 4.410 mW (release 1.5: 4.507 mW) | own check `make clock-tree-report` on full-17 |
| Static IR drop per rail at the peak workload, fed only from the twelve core supply pads | specification: 2 % per rail at 1.25 x the workload's power; locked: 1.6 % at the workload's power | typical corner (the sign-off power corner), 40.7 mW on the grid at 1.20 V: VDD 0.109 % (1.31 mV), VSS 0.073 %; at 1.25 x the power VDD 0.136 % | full-19 (ir PASS), own check `make ir-report` |
| *Static IR drop, release 1.6* | | *VDD 0.113 % (1.36 mV), VSS 0.074 % (0.89 mV); at 1.25 x VDD 0.141 %* | *full-17* |
| *Static IR drop, release 1.5* | | *40.8 mW: VDD 0.091 %, VSS 0.102 %* | *full-16* |
| Static IR drop at the fast corner (1.32 V, -40 C), the largest current | as above | 52.94 mW at 1.32 V: VDD 0.110 %, VSS 0.076 % (release 1.6: VDD 0.114 %, VSS 0.077 %; release 1.5: 53.10 mW, VDD 0.093 %) | fast-10 (ir PASS), `make power-fast` |
| Static IR drop at the slow corner (1.08 V, 125 C) | as above | 34.46 mW at 1.08 V: VDD 0.112 %, VSS 0.075 % (release 1.6: VDD 0.116 %, VSS 0.076 %; release 1.5: 34.57 mW, VDD 0.094 %) | slow-9 (ir PASS), `make power-slow` |
| Static IR drop at memory BIST pass 0 (R16) | as above | 18.87 mW: VDD 0.087 %, VSS 0.043 % (release 1.6: VDD 0.089 %, VSS 0.044 %; release 1.5: 18.92 mW) | bist-12 (ir PASS), `make supply-em-bist` |
| Leakage at 125 C, and the largest core current | leakage within the room of the IR target's 1.25 x and of the EM margin | 0.062 mW at 1.08 V (release 1.5: 0.062 mW); 0.098 mA at 1.32 V (release 1.5: 0.099 mA), so 39.33 mA at most against 39.23 mA at the fast corner; room 9.81 mA (IR) and 31.7 mA (EM; release 1.6: 28.4 mA) | slow-9 and fast-10, own check `make leakage-125c` |
| Supply EM at the fast and slow corners and at memory BIST pass 0 | ratio < 1 | 1,475,615 pass in each; worst 0.55 at the fast corner (Metal1), 0.44 at the slow corner, 0.31 at BIST pass 0 (release 1.6: 0.58, 0.46, 0.31; release 1.5: 0.64, 0.51, 0.36) | fast-10, slow-9 and bist-12 |
| Pads' own core-side power, which the IR solve leaves out | drop with it within 2 % at 1.25 x | at most 0.128 mW (0.106 mA) at the peak workload (full-17), which leaves the 1.25 x drop at 0.137 % (VDD) | own check `make ir-report` on full-17 and full-19 |
| Decap cells | counted in every power run | 2.351 nF in 70,458 cells before detailed routing | own check `make decap-capacitance` on full-17 |
| Supply EM, 35 % of the LEF DC limit, every layer, via, pad connection and SRAM via array | ratio < 1 | 1,475,615 pass, 0 fail; worst 0.48 (Metal1 at (1996.0, 891.4) in die coordinates, at the east VDD pad 33's strap; release 1.6: 1,539,656 items, 0.50); pad connections 0.29 | own check `make supply-em` on full-19's currents |
| Clock trunks from pad to the level above the leaves | >= 2 x minimum width | 6,635 judged segments, none narrow (clk 5,710, tdm_bclk 632, spi_sclk 293); pin stubs left out, the longest 4.30 um | own check, clock trunk width report |
| Spare cells for metal-only fixes | every design cell within 200 um of a complete cluster; two complete clusters within 200 um of the TDM transmitter's centre | 51 complete clusters of 20 cells, 1,020 cells, one antenna diode each; worst 175.3 um; 2 clusters within 200 um of the transmitter's centre (release 1.5: 4) | own check `make check-spares` |
| Scan chains balanced | within 5 % | 720 to 721 flops, 0.14 %; the 102 spare flops outside | own check, scan report |
| Scan shift and capture on the final netlist | every chain | 6 chains, 4,716 bits compared, capture cycle passes, spare flops in reset outside the chains | own check `make scan-sim` |
| No control output unknown after reset | 19 output pads known | RTL, synthesized and final netlists pass | own check `make reset-xcheck` |
| test_mode changed while rst_n is low | every flop stays in reset, no SRAM access | 4,426 flops (4,324 and the 102 spares) compared after each of 28 changes, with both sets of cell models, on the final netlist | own check `make test-mode-reset` |
| test_mode to its last reset pin, behind the 40 ns rule | within 40 ns less the 20 ns of rst_n | 11.93 ns at the slow corner, 12.53 ns with the 5 % derate (release 1.5: 9.94 and 10.44 ns) | own report `make test-mode-path` |
| Single-cycle races of the interface document | the document's outcome | 4 of 4 at the deciding module's ports in both simulators; 6 of 6 mutants fail their race | own checks `make race-tests`, `race-mutants` |
| Transmit rule (review S5, S6), in the sources | the interface document's rule | `test=tx_underrun` passes plain and with the synchronizer stage held for one edge; `test=tdm` and `test=resets` hold every slot to its own word after ten pauses and ten core resets of a forwarding program; release 1.1's lane step, release 1.5's channel rule and asynchronous TDM reset, and an undriven gpio[9] in test mode are faults of the sign-off configuration that `bench` caught | full-17 (bench PASS, 16 of 16; faults PASS, 4 of 4), own checks `make tx-underrun-bench` and its bad input |
| TDM_RESET into the bit clock side (review R12) | changes only at tdm_bclk edges | 44 changes of the transmitter's reset on `test=resets`, all at edges; release 1.5's asynchronous assertion gives 22 off an edge | own checks `make tdm-reset-edge` and `tdm-reset-edge-bad-input` |
| Gate-level simulation, synthesized and final netlists | every test passes | 22 of 22 | full-17 (gatesim PASS) |
| test=gpio's mended test-mode check on release 1.3's final netlist, rebuilt from 10fbdb3 | passes; fails with a gpio pad's output enable forced off | the mended test passes; with gpio[7]'s output enable forced off it fails on gpio[7] alone; release 1.3's own test fails there as in its sign-off run | own check `make gpio-netlist-check` |
| Cells (planned 31,000) | about 31,000 | 30,605 in the reference netlist, 27,831 without buffers and ties | full-17 (size PASS) |
| 256-tap FIR output | <= 136 cycles | 134 | full-17 (goals PASS) |
| Accumulator issue to readable | <= 5 cycles | 3 | full-17 (goals PASS) |
| Line and branch coverage of the RTL | >= 90 % | 99.7 % lines, 99.6 % branches; mutants 30 of 30 and 19 of 20 (one proved equivalent) | full-17 (coverage PASS, mutants PASS) |
| Memory BIST on the final netlist, all ten SRAMs | passes, and fails on a stuck bit | passes from three random starts and all ones; with bit 17 of Y bank 2 held at 0 it reads BIST_PASS 2ff | full-17 (gatesim, test=bist PASS); own check `make bist-fault` |
| Core at start | square, 53 % | 1,623.36 x 1,621.62 um, 53.05 % at the floorplan (release 1.5: 1,622.88 um wide, 53.02 %) | own floorplan check; full-17 |
| Die area | <= 5,693,000 um2 | 2,384 x 2,384 um, 5,683,456 um2 | full-17 (goals PASS) |
| DRC with seal ring and fill | clean | 0 markers, with the decap cells and the antenna diodes; the kit's pads, bond pads and SRAMs are black boxes to it (pending `tool:` row) | full-19 and full-20 (drc PASS) |
| The kit's main and extra rules on the pad row, cut out of the GDS (own check, standing in where sign-off's DRC sees black boxes) | no marker of ours | 0 (release 1.6: 205,847, TV1.a, TV1.b, TV2.a, TV2.b, Pad.kR and Pad.gR); the kit's cells alone make Pad.fR, Pad.kR and Pad.d1R markers, listed apart | own check `make pad-row-drc` on full-19 and full-20, and its bad input |
| LVS | clean | clean, 27 of 27 items | full-17 to full-20 (lvs PASS) |
| Pad capacitance, every pad pin | within Liberty's range | 13 pins at 10.29 pF against tables ending at 10 pF (gpio, spi_miso) | full-17 to full-20 (electrical OPEN, pending) |

## Status

The chip is **not signed off**: `full-20` ends SIGNOFF OPEN with one check open, on a row of
`signoff/pending` with its figure and cause. `make signoff` therefore exits with an error, since
only SIGNOFF PASS is a sign-off.

Closed on release 1.6.1's layout (release 1.6's placement and routing): function (bench, coverage, mutants, and the faults of release
1.1's transmit rule, of release 1.5's channel rule and asynchronous TDM reset, and of an undriven
gpio[9] in test mode), gate-level simulation on the
synthesized and the final netlist (22 of 22), equivalence, crossings, timing in all three modes
at all three corners, clocks, port budgets and constraints, placement, macros, the power grid,
routing, antennas, power, static IR drop, DRC as far as sign-off's deck sees (below), LVS, the goals (the die area, the cell area and the
five release goals among them) and the lock. The own checks that `make signoff` runs all passed
on the same layout in `full-17`, the crosstalk estimate, the area report and `make
tdm-reset-edge` among them, except `clock-leaves-bad-input`, which bc2bbec mends (it passed at
bc2bbec on full-17's build folder, and in `full-18`). Every own check passed in `full-19` and again in
`full-20`, `make pad-row-drc` and its bad input among them.

Open, the pending rows:

- The DRC inside the kit's pads, corners, pad fillers, bond pads and SRAMs
  (`algieba:drc:rule/*`, a `tool:` row). Sign-off's DRC takes those cells as black boxes: it
  compares their pins and checks spacing to their metal, but does not run the kit's rules where
  our shapes meet the cuts inside them, as its note on every run says, and it passed on release
  1.6's via arrays over the pad row. `make pad-row-drc` stands in for the pad row: it runs the
  kit's main and extra decks on each side of the pad row cut out of the GDS and finds no marker of
  ours. Nothing stands in for the SRAMs: a probe outside the repository cut one of the ten (X
  bank 0) out and ran both decks on it, with no marker of ours apart from the cut's edges.
  The DRC passes, so sign-off notes that nothing fails under the row; the row stays because the
  gap is the command's.
- Capacitance at the gpio and spi_miso pads (`algieba:electrical:capacitance/*`). The board's
  10 pF, the pad's own 0.24 to 0.27 pF and a few fF of wire give 10.29 pF at the pad pin of
  sg13g2_IOPadInOut16mA (gpio[11:0]) and sg13g2_IOPadTriOut16mA (spi_miso), and the delay tables
  of every bidirectional and tri-state pad of the kit end at 10 pF at every corner (record 14).
  So the timing at these 13 pads rests on delays extrapolated about 3 % past the kit's
  characterized load. Output-only pads would pass but would cut function that the reused board
  may rely on, so the pads stay. The row's cause is the kit's characterization range, not the
  sign-off command.

Missed, own target (record 30):

- The router's count of crosstalk-prone nets at the ECO is 1 (0.63 of the supply) against 0. The
  net is rst_n's complement leaf into the gate that forms the core reset synchronizer's input; its
  leaf driver is already an inv_16 and the tree above it at size 8 or more, so the tree driver
  loop has nothing left to grow. On the new RTL the count was 14 until the clock tree stage sized
  that gate and its buffers (release 1.5: 5). Our estimate does not cover the net, since it walks
  back from reset pins through buffers and inverters only.

Also listed:

- In the pad row the kit's cells alone, placed as the pad list places them, break recommended
  rules of the extra deck, which `make pad-row-drc` lists apart and does not count: Pad.fR where
  each bond pad meets its I/O cell (174 to 227 a side, which sign-off notes too), the bond pad's
  own Pad.kR (144 a side) and Pad.d1R, the bond pad's opening 8.1 um from its I/O cell's Activ
  against a recommended 11.2 um (one marker each on the west, east and south sides, 18 at the
  north IOVss pad). Moving every bond pad 3.1 um out was not tried.
- The IR drop fell by 2 to 4 % of itself on every corner when the pad row's vias were taken
  away; the cause was not traced.
- The crosstalk estimate is ours, a lumped bound with every neighbour switching at once; it leaves
  out timing windows, the neighbours' real activity, delay noise and couplings under 0.1 fF, its
  thresholds are steady levels from our own ngspice runs, and it walks back from reset pins
  through buffers and inverters only. The router's own count is a cross-check whose model differs
  from ours by far: at global route it flags 93 nets on estimated routes.
- The worst net of the estimate (0.32 of its threshold) is a buf_1 that repair put on a core reset
  leaf, which the trees leave open to repair.
- The static tree rule comes from release 1.4's nets and was not derived again on release 1.6's;
  the wire values were fitted on release 1.3's final database and leave 22.7 % RMS error per net on
  release 1.6's (`make wire-fit` in full-17; a fit there would leave 24.6 %, so they stay).
- `excepted_endpoints` rose from 4,890 to 6,166. Synthesis now builds the SPI frame reset with
  rst_n on one input of an a21o, so static timing finds paths from rst_n to the reset pins of
  the 155 SPI frame flops in func and mbist (312 endpoints from rst_n in func against 157 on
  release 1.5's ECO netlist); they lie under rst_n's 20 ns bound. The clk to tdm_bclk crossing
  gained 7 endpoints (the transmitter's window bits).
- The pause and core reset cases that lock release 1.5's rule depend on where the test program
  stands in the frame (3 of 10 pauses and 2 of 10 releases lock it); an edit earlier in those
  tests can lose them, which the faults check would show.
- The stream's recovery bound (288 bit clocks after the last push out of order or time) comes from
  the rule's worst case worked out by hand and from a throwaway model of the rule, outside the
  repository, with random programs (worst seen 251); the bench checks it from an upper bound on that push, which its program gives.
- The decap capacitance (2.35 nF in all) is our own simulation with the kit's typical models,
  since the kit gives no figure, and it leaves out the cells' series resistance.
- In the project's own simulator `test=bist` reports the SRAM wrappers' `bist_enable_guard`
  assertion failed at 230 ns on every data macro while the run passes; the sign-off bench
  (Verilator) and gate-level runs do not report it. It was seen on release 1.5's sources too and
  has not been traced (a start-of-run `$past` value after the guard arms is the likely cause, not
  checked).
- The testbench's weak points listed in the verification document: the spi_miso turn-on
  multicycle rests on the SPI host's assertion, the rst_n release is tested at the bench's
  timing only, the race benches stand in for the SPI slave and the core's read multiplexer,
  the race bench checks a core write of MBOX_OUT one cycle before the host's take only for the
  words read and the flag after it, the test-mode simulation has zero delay
  and keeps spi_cs_n high (a fall of spi_cs_n in reset gives a zero-width clear pulse on 155 SPI
  frame flops, which changes no Q), and the gpio test's test-mode check assumes that the chain
  ends change only at clk edges and settle within 1.06 ns, which the zero-delay gate-level runs
  hold.

RTL freeze was declared at the sources of commit e287f29 (`NUM_DREGS` = 24), with the core and
die outline derived in the specification (core 1,622.88 x 1,621.62 um at 53 %, die 2,384 um
square). The sources since differ from it in the transmitter: release 1.2's rule for an empty
FIFO, first a metal-only ECO (plan review S6), and release 1.6's window fixed at the count and
synchronized TDM reset, which made the core one site wider (1,623.36 um) on the same die. The
earlier rules stay as faults of the sign-off configuration. The design is flat (one level), so
flat timing across a hierarchy does not apply.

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
input, the check that the TDM reset reaches the transmitter only at tdm_bclk edges
(`make tdm-reset-edge`) with its bad input, the race benches with their mutants in both simulators, the flow through detailed placement,
equivalence of the placed netlist with the RTL, the four-state reset and scan simulations, the
scan balance report, the early sign-off run on the placed layout, the floorplan check, and the
spare-cell check with its bad input. Its last line counts the steps that passed and failed.

Other targets: `make place` (synthesis to placed timing), `make eco` (clock tree, routing,
final database, the clock leaf balancing, the timing ECO and GDS), `make signoff` (everything from synthesis to the
layout, the sign-off run, then the own checks on the layout: equivalence, reset and scan
simulations, scan balance, the memory BIST fault case, the test-mode change in reset, floorplan,
clock trunk width, the spare cells, supply EM, the IR report, the clock tree report, the worst
paths, the clock branch report, the clock tree picture, the test_mode path, the decap capacitance, the spare picture, the transmit rule's held
run, `make tdm-reset-edge`, the race benches, the hand-off views with their checks, the crosstalk estimate `make noise-report`, the reset tree picture,
the scan_en tree picture, the layout picture, the dropped trunk rules, the clock leaf balancing's
bad inputs, the wire value fit `make wire-fit`, the stage figures, `make gpio-netlist-check`, which
rebuilds release 1.3 from its commit and runs the gpio test on its final netlist, the static tree
rule `make static-tree-rule` and the tree drivers list's bad inputs, and `make area-report`, which
rebuilds release 1.4 from its commit too, and `make pad-row-drc`, the kit's main and extra rules
on the pad row cut out of the GDS; each with its bad inputs), `make supply-em-bist` (power,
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
