Release 1.0 sign-off (full-7)
=============================

Release 1.0 is commit 7f84364. ``make signoff`` ran once more in a fresh clone of that commit
placed beside the checkout, so that the lock was compared, with an empty build folder and
without ``--record``. It rebuilt the layout of run 16 from synthesis (the ECO DEF equal, byte for
byte, to that of ``full-6``), ran the whole sign-off at 8 threads, then the own checks and the
hand-off views::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

Against ``full-6``, the record check now also passed, with all 22 figures of ``runs/signoff.csv``
within 2%. Its figures equal those of ``full-6``: setup +0.543 ns (slow corner), hold +0.097 ns
(fast corner), 42.53 mW, IR drop 0.104%, clock-pin slew 60 ps, 0 DRC markers, LVS 27 of 27.
Electrical is open on the pending pad capacitance row alone (13 pins at 10.29 pF). The release
is therefore not signed off.

The own checks that ``make signoff`` ran on the same layout::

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
    timing model typical: PASS, 14 pad paths, worst difference 0.002 ns on exact paths (tolerance 0.025 ns)
    timing model fast: PASS, 14 pad paths, worst difference 0.005 ns on exact paths (tolerance 0.025 ns)
    lef abstract: PASS, 36 ports and supply nets, 56 pins on 56 bond pads, 2384.000 x 2384.000 um, obstructions on 7 layers
    netlists: PASS, 124605 cells, 249332 supply connections to IOVDD, IOVSS, VDD, VSS; names, masters and signal connections match
    parasitics: PASS, the three corners agree below the header, capacitance scaled 1.12 and 0.88 at slow and fast
    gds: PASS, the view is build/algieba/eco/algieba.gds of run build/signoff/algieba, whose DRC and LVS passed

The views built into ``build/algieba/views``: ``algieba.gds``, ``algieba.lef``,
``algieba_slow.lib``, ``algieba_typical.lib``, ``algieba_fast.lib``, ``algieba.v``,
``algieba_pg.v``, ``algieba_slow.spef``, ``algieba_typical.spef``, ``algieba_fast.spef``,
``func.sdc``, ``shift.sdc`` and ``mbist.sdc``.

``make supply-em-bist`` (``bist-4``) and ``make power-fast`` (``fast-2``) ran in the same clone
alongside it and gave the figures of records 17 and 18 again: 18.96 mW and 0.058% at BIST
pass 0, 53.78 mW and 0.105% at the fast corner, supply EM 754,975 passed in each with worst
ratios 0.30 and 0.62. The fast case's comparison with the typical run was run again after the
whole run, as the checks page describes.
