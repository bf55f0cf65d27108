Release 1.0.1 sign-off (full-8)
===============================

Release 1.0.1 is commit 83ffcee. Since release 1.0 (commit 7f84364) the RTL, the constraints and
the layout scripts are unchanged. What changed is the testbench (the transmit model of the RTL's
rule, ``test=tx_underrun``, queue scripts built whole), the unit benches of the four races with
their mutants, the test-mode simulation on the final netlist, the slow-corner configuration and
the leakage estimate, the IR report's bound on the pads' own power, the units line of the SDC
views with its check, and the documents.

``make signoff`` ran in a fresh clone of the release commit placed beside the checkout, so that
the lock was compared, with an empty build folder and without ``--record``. It rebuilt the
layout from synthesis, ran the whole sign-off at 8 threads, then the own checks and the views::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The ECO DEF is byte for byte that of ``full-7`` (SHA-256 1fdf235b8fd5...), so the layout is the
one of release 1.0. The record check passed 22 of 22 against ``runs/signoff.csv``. The figures
equal those of ``full-7``: setup +0.543 ns (slow corner), hold +0.097 ns (fast corner), 42.53 mW,
IR drop 0.104%, 0 DRC markers, LVS 27 of 27. The bench passed 16 of 16 items with the eleventh
run ``test=tx_underrun``, gate-level simulation 22 of 22, coverage 99.7% of lines and 99.6% of
branches, mutants 30 of 30 and 20 of 20. Electrical is open on the pending pad capacitance row
alone (13 pins at 10.29 pF), so the release is not signed off.

The own checks that ``make signoff`` ran on the same layout::

    equivalence of build/algieba/netlists/eco/algieba.v: exit 0
    netlists_eco_algieba: RESET XCHECK PASS: 19 output pads known over 416 samples
    SCAN SIM PASS
    scan report: PASS
    bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone
    liberty_models: TEST MODE RESET PASS: 4311 flops in their reset state after each of 28 changes of test_mode, 10 SRAMs not accessed
    kit_models: TEST MODE RESET PASS: 4311 flops in their reset state after each of 28 changes of test_mode, 10 SRAMs not accessed
    PASS floorplan_utilization    53.01% of a 1622.88 x 1621.62 um core at the floorplan (53% within 0.12 points, one row)
    clock_trunk_width: 6869 passed, 0 failed, 3454 pin stubs left out
    supply_em: 754975 passed, 0 failed
    ir_report: 6 passed, 0 failed
    timing model slow: PASS, 14 pad paths, worst difference 0.005 ns on exact paths (tolerance 0.025 ns)
    lef abstract: PASS, 36 ports and supply nets, 56 pins on 56 bond pads, 2384.000 x 2384.000 um, obstructions on 7 layers
    netlists: PASS, 124605 cells, 249332 supply connections to IOVDD, IOVSS, VDD, VSS; names, masters and signal connections match
    parasitics: PASS, the three corners agree below the header, capacitance scaled 1.12 and 0.88 at slow and fast
    sdc view func.sdc: PASS, 19 outputs at 10 pF within 1%, read in set_units -time ns -capacitance fF -resistance kOhm
    sdc view shift.sdc: PASS, 19 outputs at 10 pF within 1%, read in set_units -time ns -capacitance fF -resistance kOhm
    sdc view mbist.sdc: PASS, 19 outputs at 10 pF within 1%, read in set_units -time ns -capacitance fF -resistance kOhm
    gds: PASS, the view is build/algieba/eco/algieba.gds of run build/signoff/algieba, whose DRC and LVS passed

The floorplan check passed its 13 items on the placed layout, and the typical and fast timing
models passed like the slow one (0.002 and 0.005 ns).

In the same clone, ``make power-slow`` (``slow-2``), ``make power-fast`` (``fast-3``) and ``make
supply-em-bist`` (``bist-5``) ran alongside the whole run at 4 threads, and ``make leakage-125c``
after it. The IR reports of the slow and fast runs were made again once the whole run's
``report.json`` existed, as the checks page describes. Each gave the figures of ``slow-1``,
``fast-2`` and ``bist-4`` again:

=====================  ========  ========  ===============  =====================
case                   power     leakage   IR drop, VDD     supply EM, worst
=====================  ========  ========  ===============  =====================
peak, typical          42.53 mW  0.010 mW  0.104%           0.531
peak, fast corner      53.78 mW  0.023 mW  0.105%           0.617
peak, slow, 125 C      35.22 mW  0.049 mW  0.107%           0.496
BIST pass 0            18.96 mW  0.010 mW  0.058%           0.302
=====================  ========  ========  ===============  =====================

``leakage_125c: 2 passed, 0 failed``, with 39.92 mA as the largest core current at 125 C. The
bad inputs of the leakage estimate (1,000 times the leakage: ``0 passed, 2 failed``) and of the
test-mode simulation (changes with ``rst_n`` high: 190,317 faults) were rejected in the same
clone. ``make ci`` passed 11 of 11 steps in a fresh clone of commit b9e2be1, whose sources equal
the release's.

Not run here: ``make views-bad-inputs``, which was run on a copy of the release 1.0 build when
the SDC case was added, and a fast-process corner at 125 C, which the kit does not have.
