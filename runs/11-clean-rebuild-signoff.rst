Whole sign-off from a clean checkout
====================================

Run 9 rebuilt the chip with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 9c988c2 with an empty build folder: synthesis, floorplan, scan, power grid,
placement, clock tree, routing, final database, ECO, GDS with seal ring and fill, then the whole
sign-off run ``full-2`` in every mode at every corner, and the project's own checks on the ECO
layout. The flow took about 12 minutes at 8 threads and the sign-off run about an hour, 3,993 s of it in
DRC. The layout came out the same as run 8 (setup +0.100 ns, hold +0.092 ns in the flow's own
timing), so the flow repeats exactly at a fixed thread count.

The run ended SIGNOFF FAIL, but only on pending rows that no longer failed and on the pad
capacitance that stands open:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3993 s
           fail pending/*: nothing fails under the pending row algieba:drc:*: remove the row
   FAIL  clocks       21 of 22 items passed, 562 s
           fail pending/slew/*: nothing fails under the pending row algieba:clocks:slew/*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row algieba:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   OPEN  electrical   19 of 28 items passed, 364 s
   SIGNOFF FAIL algieba (not signed off): 25 passed; failed: drc, clocks, record; open: electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The DRC ran 863 rules of the main and extra decks with density and found no counted marker
(805 Pad.fR markers inside the kit's bond pad and I/O cell pairs are noted and not counted).
The worst clock pin slew was 64 ps. The lock check had nothing to compare in the clone, since
the clone stood outside the project's usual folder; run 11 compared it.

The own checks that ``make signoff`` runs after the sign-off command all passed on the ECO layout:

=====================================  ==============================================================
check                                  result
=====================================  ==============================================================
equivalence, ECO netlist with the RTL  equivalent
four-state reset simulation            19 output pads known over 416 samples on the RTL, the
                                       synthesized and the ECO netlist
scan shift and capture, ECO netlist    chains of 718 and 719 flops, 4,704 bits compared, capture
                                       cycle with 1,793 flops clocked
scan balance                           6 chains, 4,311 of 4,311 scan flops, 0.14%
floorplan check                        13 of 13, utilization 53.4% of the core after placement
clock trunk width                      9,776 segments passed, 0 failed
supply EM on full-2's currents         753,981 passed, 0 failed
=====================================  ==============================================================

The pending rows for DRC, clock slew, the record and the BIST-current grid check (record 12)
were then removed, and ``runs/signoff.csv`` from this run was committed, so that later runs
are compared with it.

Run 11 (``full-3``) repeated the whole run on the same layout from the project's checkout at
commit 8a8f381, with the pending list cut down to the pad capacitance. It compared the lock
(2 of 2), passed DRC (3 of 3, 3,660 s), clocks, LVS and 28 checks in all, and left the
capacitance open. The record check compared 19 figures with ``full-2`` and found them within
2%, but failed on the two figures that the bench had gained since (the BIST window of record
12), which ``--record`` had not yet written:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
           bench_bist_pass0_end_ns, bench_bist_pass0_start_ns
   SIGNOFF FAIL algieba (not signed off): 28 passed; failed: record; open: electrical;
   not applicable: frozen, rebuilt, levels, faults

The own checks passed again on this layout, supply EM with 753,981 items.

Run 13 (``full-4``) judged the layout of record 13 the same way as run 9: ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 0020ec2 with an empty build folder,
placed beside the project's checkout so that the lock was compared. It is the run that the
README's figures come from.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   19 of 28 items passed, 406 s
   PASS  slack        63 of 63 items passed, 408 s
   PASS  clocks       21 of 21 items passed, 522 s
   PASS  lvs          27 of 27 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 3720 s
           note: not counted: 805 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN algieba (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.214 ns (func and mbist, slow corner), hold +0.097 ns (fast corner), the
worst clock pin slew 70 ps, power 41.50 mW and the static drop 0.081%. The own checks passed on
its ECO layout: equivalence, the four-state reset on the RTL, the synthesized and the ECO netlist,
scan shift and capture through the six chains, scan balance (0.14%), the floorplan check (13 of
13, 53.0% placed), the clock trunk width check (9,848 segments) and supply EM (750,768 items).
Its ``runs/signoff.csv`` is the committed one.

Run 15 (``full-5``) ran ``make signoff`` in the project's checkout at commit 4acd581, whose
layout inputs are those of run 13, so no stage was rebuilt. It ended SIGNOFF OPEN with 29
checks passing, the record among them (22 of 22 figures within 2% of run 13's), and the same
figures as run 13. The own checks passed again, now with the memory BIST fault case
(``bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone``).
