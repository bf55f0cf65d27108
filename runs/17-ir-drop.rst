Static IR drop for hand-off
===========================

The static drop of each core rail, fed only from the twelve core supply pads (six VDD, six VSS,
on TopMetal2 at the pads), from the IR solves of three sign-off runs on the layout of run 16:
the peak workload at the typical corner (``full-6``, whose power figure the sign-off command
computes at the typical corner), the same workload at the fast corner (``fast-1``, 1.32 V and
-40 C, which draws the most current), and memory BIST pass 0 (``bist-3``). The reports are
``make ir-report`` on each run, and the specification's target is 2% per rail at 1.25 times the
peak workload's power. Static drop is linear in the current, so the 1.25 times figures are 1.25
times the solved drop. The locked limit is 1.6% at the workload's power.

Peak workload, typical corner (``full-6``), 42.53 mW at 1.20 V, 35.4 mA::

    Worst node per rail: lowest VDD, highest VSS
    rail  node                                     layer        x um      y um  drop mV       %  limit  at 1.25x mV       %  limit
    VDD   clkbuf_2_0__f__00529_/VDD                Metal1    1068.44   1603.17    1.244  0.1037    1.6        1.555  0.1296    2.0
    VSS   clkbuf_4_1__f__00529_/VSS                Metal1     830.64   1236.45    1.019  0.0849    1.6        1.274  0.1061    2.0

Peak workload, fast corner (``fast-1``), 53.78 mW at 1.32 V, 40.7 mA. The report names the typical
run by its build folder, and that run, ``full-6`` at commit 0cebe59, is named in its place below::

    Worst node per rail: lowest VDD, highest VSS
    rail  node                                     layer        x um      y um  drop mV       %  limit  at 1.25x mV       %  limit
    VDD   clkbuf_2_0__f__00529_/VDD                Metal1    1068.44   1603.17    1.383  0.1048    1.6        1.729  0.1310    2.0
    VSS   clkbuf_4_1__f__00529_/VSS                Metal1     830.64   1236.45    1.137  0.0861    1.6        1.421  0.1077    2.0
    The fast_1p32V_m40C power, 53.78 mW, is 1.265 times the typ_1p20V_25C power of 42.53 mW
    (run full-6). 1.25 times the latter, 53.16 mW, falls short of it by 0.62 mW (1.1%).
    In current (power over supply), which sets the drop, the corners draw 40.74 mA at 1.32 V and
    35.44 mA at 1.20 V, 1.150 times, so 1.25 times the typical current covers it.

Memory BIST pass 0 (``bist-3``), 18.96 mW at the typical corner::

    Worst node per rail: lowest VDD, highest VSS
    rail  node                                     layer        x um      y um  drop mV       %  limit  at 1.25x mV       %  limit
    VDD   clkbuf_2_0__f__00529_/VDD                Metal1    1068.44   1603.17    0.700  0.0583    1.6        0.875  0.0729    2.0
    VSS   clkbuf_4_1__f__00529_/VSS                Metal1     830.64   1236.45    0.684  0.0570    1.6        0.855  0.0713    2.0

Both worst nodes are supply pins of clock buffers inside the datapath band (die coordinates
above), the part of the core furthest from the pads along the grid. At 1.25 times the peak power the worst rail drops 0.13%, against
2%. The fast corner's power is 1.265 times the typical one, slightly above the 1.25 times of the
target, but its current is 1.150 times, and its own drop is 0.105%, so the margin is the same.

Not included: the pads' own current, the drop inside the SRAM arrays (the grid ends at their
supply pins), and AC or dynamic drop. Power rests on the SRAMs' Liberty energies, which makes
these figures estimates for the 25.7 mW that the SRAMs draw.
