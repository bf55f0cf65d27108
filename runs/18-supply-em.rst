Supply EM for hand-off
======================

The current of every segment and via of the core grid from the IR solves, against 35% of the
technology LEF's DC limit (``make supply-em``). Three cases on the layout of run 16: the peak
workload at the typical corner (``full-6``), the same at the fast corner (``fast-1``), and memory
BIST pass 0 (``bist-3``), in which program SRAM 0 and the south-corner banks X0 and Y0 run
together. Each report judges 754,975 items and ends ``supply_em: 754975 passed, 0 failed``.

Worst ratio per layer and via class at the peak workload (``full-6``), with its place in die
coordinates::

    layer          items      worst      limit   ratio   worst at
    Metal1        405275      0.186       0.35   0.531   (2000.350 846.720) - (2003.040 846.720)
    Via1           29729     0.0065       0.14   0.046   (2005.680 846.720), 4 cuts
    Metal2         22902    0.04803        0.7   0.069   (2008.140 846.720) - (2010.600 846.720)
    Via2           36013   0.004065       0.14   0.029   (1115.925 1602.720), 4 cuts
    Metal3         29666    0.02568        0.7   0.037   (2010.600 846.720) - (2013.060 846.720)
    Via3           29729   0.004035       0.14   0.029   (1115.925 1602.720), 4 cuts
    Metal4         27238    0.06256        0.7   0.089   (420.025 1822.060) - (420.025 1831.472)
    Via4           39936    0.00531       0.14   0.038   (1115.925 1602.720), 3 cuts
    Metal5         76831     0.1055        0.7   0.151   (139.020 752.220) - (141.500 756.000)
    TopVia1        22594    0.07282       0.49   0.149   (1120.640 1820.060), 1 cuts
    TopMetal1      20402     0.2376       5.25   0.045   (870.640 2000.800) - (870.640 2029.400)
    TopVia2         5336     0.1271        3.5   0.036   (289.000 724.640), 6 cuts
    TopMetal2       9324     0.2694        5.6   0.048   (2016.500 1621.780) - (2022.380 1617.860)

Core supply pads at the peak workload: the current leaving each pad and the worst ratio on its
way from the die edge to the core::

    pad                          net  side     current mA worst ratio   layer      worst at
    u_pad_vdd_04.u_cell          VDD  west          6.068       0.135   Metal5     (139.020 1624.220) - (141.500 1628.000)
    u_pad_vdd_11.u_cell          VDD  west          6.784       0.151   Metal5     (139.020 752.220) - (141.500 756.000)
    u_pad_vdd_33.u_cell          VDD  east          5.402       0.363   Metal1     (2005.680 846.720) - (2008.140 846.720)
    u_pad_vdd_39.u_cell          VDD  east          6.128       0.048   TopMetal2  (2016.500 1621.780) - (2022.380 1617.860)
    u_pad_vdd_47.u_cell          VDD  north         5.132       0.021   TopVia2    (1417.330 2057.400), 15 cuts
    u_pad_vdd_51.u_cell          VDD  north         5.120       0.020   TopVia2    (973.990 2057.400), 15 cuts
    u_pad_vss_05.u_cell          VSS  west          6.031       0.135   Metal5     (139.020 1499.220) - (141.500 1503.000)
    u_pad_vss_12.u_cell          VSS  west          5.791       0.129   Metal5     (139.020 627.220) - (141.500 631.000)
    u_pad_vss_32.u_cell          VSS  east          4.223       0.043   Metal5     (2082.140 752.220) - (2082.980 754.740)
    u_pad_vss_38.u_cell          VSS  east          6.155       0.060   Metal5     (2082.140 1499.220) - (2082.980 1501.740)
    u_pad_vss_46.u_cell          VSS  north         6.139       0.050   Metal5     (1581.940 2074.580) - (1584.460 2074.580)
    u_pad_vss_52.u_cell          VSS  north         6.294       0.045   Metal5     (857.940 2074.580) - (860.460 2074.580)

Worst ratio per case:

=====================  ============  ==============================  ============================
case                   worst ratio   where                           worst pad connection
=====================  ============  ==============================  ============================
peak, typical          0.531         Metal1 rail segment             u_pad_vdd_33 0.363 (Metal1)
peak, fast corner      0.617         Metal1 rail segment             u_pad_vdd_33 0.421 (Metal1)
BIST pass 0            0.302         Metal1 rail segment             u_pad_vdd_33 0.173 (Metal1)
=====================  ============  ==============================  ============================

At the peak workload the worst item, at both corners, is a Metal1 rail segment at the core's
east edge (2,000.35 to 2,003.04, 846.72), where the rows take current from the strap of VDD pad
33: 0.53 of the limit at the typical corner and 0.62 at the fast corner, judged against the
125 C limits. At BIST pass 0 it is a Metal1 rail inside the band (1,103.3, 1,062.2), at 0.30. The SRAM via arrays reach 0.21 at most
(TopVia1 over program SRAM 0 at BIST pass 0).

Not judged: AC (RMS and peak) limits, and the joins inside the pad cells, which the layout
holds without a cut count (the report lists them). The fast case pairs the -40 C currents with
the 125 C limits, which is pessimistic.

