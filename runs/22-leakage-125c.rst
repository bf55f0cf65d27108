Power and current at 125 C
==========================

The part runs at up to 125 C junction, but the sign-off power is computed at the typical corner
and the largest current at the fast corner (-40 C). ``slow-1`` ran the power and ir checks of
``signoff/algieba_slow.toml`` (``make power-slow``) on the ECO layout of release 1.0, the peak
workload at 1.08 V and 125 C over the sign-off window, then the IR report and supply EM on its
currents. ``make leakage-125c`` then estimated the largest core current at 125 C from it and from
``fast-2``.

============================  ===========  ===========  ===========
Figure                        typical      fast         slow, 125 C
============================  ===========  ===========  ===========
Run                           full-7       fast-2       slow-1
Power                         42.53 mW     53.78 mW     35.22 mW
Leakage                       0.010 mW     0.023 mW     0.049 mW
Core current (without pads)   34.6 mA      39.9 mA      31.9 mA
IR drop, VDD / VSS            0.104/0.085  0.105/0.086  0.107/0.088 %
Supply EM, worst ratio        0.53         0.62         0.50
============================  ===========  ===========  ===========

The leakage at 125 C is small in this kit. From the run's power per instance::

    kind            leakage mW   current mA at 1.08 V
    standard cells       0.035       0.0326
    SRAMs                0.013       0.0121
    pads                 0.000       0.0003

The standard cells' ``cell_leakage_power``, summed over the layout's 124,539 cell instances,
grows from 0.036 mW in the 1.08 V view to 0.057 mW in the 1.35 V view, both at 125 C: 1.585
times in power and 1.268 times in current. Taken to 1.32 V on a logarithmic scale it is 1.235
times. The SRAMs have no 1.35 V view and are scaled alike. The core's leakage at 125 C and 1.32 V
is then 0.055 mA (0.057 mA with the 1.35 V factor), and with the fast run's 39.86 mA the largest
core current is about 39.92 mA, 0.14% more. The report ends::

    Room for leakage on top of the fast run's current:
      1.25 times the current, which the IR target allows for: 9.97 mA, 181 times the leakage estimated
      supply EM, worst ratio 0.617 at the fast run: 24.74 mA, 448 times the leakage estimated
      IR limit itself, 0.1048 % drop against 1.6 %: 568.9 mA

    PASS ir_allowance: 0.055 mA of leakage within the 1.25x allowance of 9.97 mA
    PASS supply_em: worst EM ratio 0.618 with the leakage added
    leakage_125c: 2 passed, 0 failed

The kit has no fast-process view at 125 C, so the estimate leaves out the higher leakage of fast
silicon when hot. It would have to be 181 times the estimate to use up the IR target's 1.25
times, and 448 times to bring the worst EM ratio to 1, with the leakage spread like the
workload's current. ``make leakage-125c-bad-input`` scales every instance's leakage by 1,000,
and the check then fails both items (55.2 mA against 9.97 mA, EM ratio 1.47).

The IR report now also bounds the pads' own core-side power, which the solve leaves out: 0.127
mW in ``full-7`` and 0.101 mW in ``slow-1``, which leaves the drop at 1.25 times within 0.001
points of the figures above. AC current limits were not checked, because the technology LEF
gives only ``DCCURRENTDENSITY AVERAGE``.

Not run: a fast-process corner at 125 C, which the kit does not have, and leakage of the pads on
IOVDD, which no check covers.
