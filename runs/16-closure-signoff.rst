Whole sign-off of the 53% core (full-6)
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 0cebe59 placed beside the
checkout, so that the lock was compared, with an empty build folder. It built the layout from
synthesis to GDS (the same ECO DEF, byte for byte, as run 16), ran the whole sign-off at 8
threads in about 64 minutes, then the project's own checks and the hand-off views. The sign-off
command's verdict::

    SIGNOFF OPEN algieba (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv`` (``--record``);
the file from this run is committed with this record. Electrical has only the pending row of
the pad capacitance (13 pins at 10.29 pF against tables that end at 10 pF, record 14). Every
other check passed: lock, design, size, structure, placement, antenna, equiv, crossings, grid,
parasitics, slack (63 of 63), corners, bench (15 of 15), coverage, clocks, constrained,
exceptions, sdc, routing, macros, gatesim, power, rtl, ir, mutants, LVS (27 of 27), DRC (863
rules and density, 0 markers) and goals (the die area among them). ``make signoff`` exits 1,
as it must for any verdict but PASS.

The own checks that ``make signoff`` ran on the ECO layout all passed::

    equivalence of build/algieba/netlists/eco/algieba.v: exit 0
    netlists_eco_algieba: RESET XCHECK PASS: 19 output pads known over 416 samples
    SCAN SIM PASS
    scan report: PASS
    bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone
    PASS floorplan_utilization    53.01% of a 1622.88 x 1621.62 um core at the floorplan (53% within 0.12 points, one row)
    check_floorplan: 13 passed, 0 failed
    clock_trunk_width: 6869 passed, 0 failed, 3454 pin stubs left out
    supply_em: 754975 passed, 0 failed
    ir_report: 5 passed, 0 failed
    timing model slow: PASS, 14 pad paths, worst difference 0.005 ns on exact paths (tolerance 0.025 ns)
    lef abstract: PASS, 36 ports and supply nets, 56 pins on 56 bond pads, 2384.000 x 2384.000 um, obstructions on 7 layers
    netlists: PASS, 124605 cells, 249332 supply connections to IOVDD, IOVSS, VDD, VSS; names, masters and signal connections match
    parasitics: PASS, the three corners agree below the header, capacitance scaled 1.12 and 0.88 at slow and fast
    gds: PASS, the view is build/algieba/eco/algieba.gds of run build/signoff/algieba, whose DRC and LVS passed

``make supply-em-bist`` (``bist-3``) and ``make power-fast`` (``fast-1``) ran in the same clone on
the same layout, alongside the whole run. The fast case's IR report first failed on its
comparison with the typical run, whose report did not exist yet, and passed when run again
after it.

======================================  ==================  ==================
figure                                  full-5              full-6
======================================  ==================  ==================
core                                    1,641.12 x          1,622.88 x
                                        1,640.52 um         1,621.62 um
die area                                5,769,604 um2       5,683,456 um2
setup, slow corner                      +0.214 ns           +0.543 ns
hold, fast corner                       +0.097 ns           +0.097 ns
clock-pin slew, typical                 70 ps               60 ps
power, typical corner                   41.50 mW            42.53 mW
static IR drop, worse rail              0.081%              0.104%
standard-cell area                      596,725 um2         615,503 um2
signal wire length                      3,330,271 um        3,396,436 um
capacitance pins over, each mode and    25                  13
corner
======================================  ==================  ==================

What each part of the closure work did:

* Core at 53%: the floorplan starts at 53.01% on a 1,622.88 x 1,621.62 um core with a 53.92 um
  clock channel and a 2,384 um die, under the locked die area (record 15). The floorplan check
  fails the old outline at 51.82%.
* Board edge: every pad input takes the board driver's 1.1 to 2.0 ns edge instead of a driving
  cell. The buf_4 part of the capacitance row is gone, and the row stays pending for the pads'
  characterization range, which no bidirectional or tri-state pad of the kit covers (record 14).
* Figures that say what they judged: the trunk report gives per clock the judged segments and
  the stubs left out (record 19), the README's IR row gives both targets and the power's
  corner, and ``test=tdm`` clears its flags after a frame sync (verification document).

Not run in this record: AC current limits of the grid, and the pads' own current in IR.
