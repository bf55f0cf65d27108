Pad load range and the board edge
=================================

The electrical check's capacitance rows (``algieba:electrical:capacitance/*``) failed in every
whole run so far with 25 pins over at each mode and corner. They had two causes. Twelve of the
pins were the gpio ports themselves, where the constraints' ``set_driving_cell`` put an
sg13g2_buf_4 in front of the pad as the board's driver, and that cell saw the board's 10 pF
against its own 1.2 pF limit. The other thirteen were the pad pins of ``gpio[11:0]``
(sg13g2_IOPadInOut16mA) and ``spi_miso`` (sg13g2_IOPadTriOut16mA) at 10.29 pF.

Board edge in place of a driving cell
-------------------------------------

The board's driver is now given as an edge at each input instead of a cell, from the
specification's Board section: a 3.3 V CMOS output of 50 to 90 ohms into the 10 pF gives
1.1 to 2.0 ns (10-90%), set with ``set_input_transition -min 1.1`` and ``-max 2.0`` on every
input. The input pads' tables end at 3.5 ns, so the edge stays inside them.

A partial sign-off run (``--only sdc,electrical``, ``probe-sdc``) on the layout of run 12 with
the new board constraints:

====================================  ==================  ==================
capacitance rows, each mode/corner    full-5              probe-sdc
====================================  ==================  ==================
pins over                             25                  13
worst                                 gpio[0], 10.29 pF   u_pad_gpio_0.u_cell/pad, 10.29 pF
                                      (at most 1.2 pF)    (at most 10 pF)
====================================  ==================  ==================

::

    OPEN  electrical   19 of 28 items passed, 217 s
          fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_pad_gpio_0.u_cell/pad
          1.029e+04 fF (at most 1e+04), u_pad_gpio_1.u_cell/pad 1.029e+04 fF (at most 1e+04)

The driver part of the row is gone. The sdc check passed all 31 items, among them the driver
item of each mode, so the edge stands in for the driving cell. The electrical check's slew,
fanout and port buffer items passed.

The kit's bidirectional and tri-state pads
------------------------------------------

The remaining 13 pins are held to the range of their delay tables. The table below lists every
bidirectional and tri-state pad of the kit's I/O library at each of its Liberty corners: its
own pad capacitance, its Liberty max_capacitance, the largest output load of the delay and
transition tables into the pad pin, and whether those tables reach the board's 10 pF plus the
pad's own capacitance. It was written by ``scripts/pad_load_range.py`` over the kit's
sg13g2_io Liberty files (the dummy file, which has no timing, left out); the script stops on a
file without such pads, as it did when given the standard-cell library.

====================  ======================  ======  ==================  =============  ===========  =======
Corner                Pad cell                Own pF  max_capacitance pF  Tables end pF  10 pF + own  Covered
====================  ======================  ======  ==================  =============  ===========  =======
fast_1p32V_3p6V_m40C  sg13g2_IOPadInOut16mA   0.260   6.473               10.000         10.260       no     
fast_1p32V_3p6V_m40C  sg13g2_IOPadInOut30mA   0.345   9.999               10.000         10.345       no     
fast_1p32V_3p6V_m40C  sg13g2_IOPadInOut4mA    0.187   1.651               10.000         10.187       no     
fast_1p32V_3p6V_m40C  sg13g2_IOPadTriOut16mA  0.235   6.496               10.000         10.235       no     
fast_1p32V_3p6V_m40C  sg13g2_IOPadTriOut30mA  0.321   10.076              10.000         10.321       no     
fast_1p32V_3p6V_m40C  sg13g2_IOPadTriOut4mA   0.160   1.689               10.000         10.160       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadInOut16mA   0.260   6.472               10.000         10.260       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadInOut30mA   0.345   10.002              10.000         10.345       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadInOut4mA    0.187   1.651               10.000         10.187       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadTriOut16mA  0.235   6.493               10.000         10.235       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadTriOut30mA  0.321   10.050              10.000         10.321       no     
fast_1p65V_3p6V_m40C  sg13g2_IOPadTriOut4mA   0.160   1.689               10.000         10.160       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadInOut16mA   0.272   2.191               10.000         10.272       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadInOut30mA   0.366   0.669               10.000         10.366       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadInOut4mA    0.190   0.600               10.000         10.190       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadTriOut16mA  0.249   2.215               10.000         10.249       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadTriOut30mA  0.345   0.699               10.000         10.345       no     
slow_1p08V_3p0V_125C  sg13g2_IOPadTriOut4mA   0.166   0.661               10.000         10.166       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadInOut16mA   0.272   2.122               10.000         10.272       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadInOut30mA   0.366   0.455               10.000         10.366       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadInOut4mA    0.191   0.635               10.000         10.191       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadTriOut16mA  0.249   2.153               10.000         10.249       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadTriOut30mA  0.345   0.371               10.000         10.345       no     
slow_1p35V_3p0V_125C  sg13g2_IOPadTriOut4mA   0.166   0.661               10.000         10.166       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadInOut16mA   0.265   4.200               10.000         10.265       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadInOut30mA   0.354   4.835               10.000         10.354       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadInOut4mA    0.189   1.076               10.000         10.189       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadTriOut16mA  0.241   4.214               10.000         10.241       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadTriOut30mA  0.332   4.863               10.000         10.332       no     
typ_1p2V_3p3V_25C     sg13g2_IOPadTriOut4mA   0.163   1.112               10.000         10.163       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadInOut16mA   0.265   4.203               10.000         10.265       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadInOut30mA   0.354   4.702               10.000         10.354       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadInOut4mA    0.189   1.076               10.000         10.189       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadTriOut16mA  0.241   4.214               10.000         10.241       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadTriOut30mA  0.332   4.714               10.000         10.332       no     
typ_1p5V_3p3V_25C     sg13g2_IOPadTriOut4mA   0.163   1.112               10.000         10.163       no     
====================  ======================  ======  ==================  =============  ===========  =======

No pad reaches 10 pF plus its own capacitance at any corner, and the three corners that the
sign-off uses (slow 1.08 V, typical 1.2 V, fast 1.32 V) give the same 10 pF end for every
drive strength. The row therefore stays pending with its figure, 10.29 pF against 10 pF at
13 pins. The cause is the kit's characterization range, not the sign-off command. Output-only
pads would pass but would remove the GPIO inputs and the release of ``spi_miso``, which a reused
board may rely on, so the pads stay as specified.

Not run: a whole sign-off run on this layout with the new edge. The next whole run judges it.
