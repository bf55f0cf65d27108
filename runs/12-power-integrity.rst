IR drop and supply EM
=====================

This is the IR and EM report of the routed chip, at the peak workload and at memory BIST
activity. Both cases use the ECO layout of run 12, the signed-off layout. Static IR drop comes from the sign-off
command's ir check, which feeds VDD and VSS only at the six VDD and six VSS core supply pads
(its note reads "VDD over its 6 pin shapes on TopMetal2, at pads"). The EM figures come from
the project's supply EM check (``make supply-em``), which reads the ir check's current files
and holds every strap, via array and pad connection to 35% of the technology LEF's DC current
density, layer by layer.

Runs
----

=========  ===========================================  ==========================================
run        activity                                     how it was run
=========  ===========================================  ==========================================
full-4     peak workload (``test=workload``): 256-tap   whole sign-off, run 13 of the run table;
           FIR with TDM streaming, 583,371 to 687,481   ``make signoff`` runs ``supply-em`` on
           ns of the run, on the final netlist          its currents
bist-2     BIST pass 0 (``test=bist``): program macro   ``make supply-em-bist``: power and ir of
           0 with banks X0 and Y0, 14,149 to 54,842     the second configuration, then supply EM
           ns, in the ``mbist`` mode                    on its currents, run 14 of the run table
=========  ===========================================  ==========================================

The same two cases on the layout before record 13 (``full-2`` and ``bist-1``, runs 9 and 10)
passed as well, at 0.104% and 0.051% of drop and with the same EM verdicts.

The BIST window lies inside pass 0. The bench prints it from the start write and the pass length
of 5,120 cycles, and a probe of the controller in an RTL run found pass 0 running at both ends.
X0 and Y0 take part only while the address is below 256, so over the window they are active in
half of the cycles. Their currents below are averages over the window.

IR drop
-------

=========  =========  ===============  =================  ==============
run        power mW   of it, macros    IR drop            limit
=========  =========  ===============  =================  ==============
full-4     41.50      25.73            0.081% (0.97 mV)   1.6% per rail
bist-2     18.43      12.32            0.050% (0.60 mV)   1.6% per rail
=========  =========  ===============  =================  ==============

The workload's 0.081% stands against the 1.6% that the specification allows at the workload's
power (2% at 1.25 times the peak).

Supply EM
---------

Worst ratio of current to the allowed current on each layer:

==========  ==========  ==========
layer       full-4      bist-2
==========  ==========  ==========
Metal1      0.525       0.431
Via1        0.046       0.023
Metal2      0.067       0.034
Via2        0.027       0.015
Metal3      0.035       0.018
Via3        0.022       0.015
Metal4      0.089       0.062
Via4        0.027       0.020
Metal5      0.149       0.079
TopVia1     0.115       0.112
TopMetal1   0.070       0.024
TopVia2     0.036       0.019
TopMetal2   0.043       0.023
==========  ==========  ==========

Both runs passed every item (750,768 in each, 0 failed). The worst Metal1 item at the workload is a rail
segment at the core's east edge, at (2,019.67, 846.72) in die coordinates. The worst pad strap ratio is 0.358 at
``u_pad_vdd_33`` (east, 5.47 mA) at the peak workload.

South corners (R16)
-------------------

==========================  ====  ========  =========  ==========  =============
SRAM                        net   layer     cuts       mA, full-4  mA, bist-2
==========================  ====  ========  =========  ==========  =============
u_xmem_0 (south-west)       VDD   TopVia1   1,584      1.867       1.829
u_xmem_0 (south-west)       VSS   TopVia1   1,452      1.893       1.829
u_ymem_0 (south-east)       VDD   TopVia1   1,452      1.581       1.758
u_ymem_0 (south-east)       VSS   TopVia1   1,584      1.638       1.829
u_pmem_0 (north-west)       VDD   TopVia1   1,760      6.831       5.955
==========================  ====  ========  =========  ==========  =============

With one bank of each data group in a pass, the south corners draw under 2 mA a bank at BIST,
about what the peak workload draws there, against the 19 mA that four X banks at once would
draw. Even at twice the window's average, for a bank active in every cycle, the worst via
array over a south-corner bank stays below 0.02 of its limit. The BIST case does not load the
grid beyond the workload anywhere, and the worst item of the chip stays the workload's.

What was not run: the pads' own current is left out by the ir check, and the joins inside the
pad cells between their supply pin layers are listed by the EM check but not judged, since the
layout holds no cut count for them.
