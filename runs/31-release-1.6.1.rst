Release 1.6.1: no via arrays of ours in the pad row (full-19, full-20)
======================================================================

Release 1.6.1 is commit 63283f3, release 1.6's layout with the power grid stage mended, a check of
our own on the pad row and a ``tool:`` row for the DRC in ``signoff/pending``. The RTL,
the constraints, the floorplan, the placement and the signal routing are release 1.6's: the ECO
DEF's COMPONENTS and NETS sections are byte for byte those of release 1.6 (commit bc2bbec), and
only its SPECIALNETS section lost 264 via arrays.

The fault
---------

The power grid stage runs the grid generator twice: once for the rings, the mesh and the SRAM
grids, and once over the existing shapes, to put vias where the straps of our own (the pad straps
and the extra south straps) meet the grid. The second pass also took the core supply pins of every
pad, corner and pad filler, which lie on VDD and VSS as well, and the bond pads of the supply pads,
and drew via arrays between their Metal5, TopMetal1 and TopMetal2 shapes: 135 on VDD and 129 on
VSS, 80 x 18 um over each cell's supply rail and 70 x 70 um over the bond pads. Those cells carry
TopVia1 and TopVia2 cuts of their own there, at another pitch (the bond pad's TopVia1 cuts stand
at a 2.13 um pitch, the generator's at 0.84 um), and in the merged GDS the two sets of cuts overlap
and crowd each other.

Sign-off's DRC takes the kit's pads, corners, pad fillers, bond pads and SRAMs as black boxes. Its
note on the release run::

    note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ..., sg13g2_IOPadVss (the kit's)
    note: not counted: 805 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

It compares their pins and our shapes' spacing to their metal, but our arrays alone are regular,
so it passed on every release. The kit's decks on the pad row, cut out of release 1.6's GDS and
judged by the new ``make pad-row-drc`` (below), count 205,847 markers of ours:

=======  ========  ========  ========  ========  ========  ========
side     TV1.a     TV1.b     TV2.a     TV2.b     Pad.kR    Pad.gR
=======  ========  ========  ========  ========  ========  ========
west     22,704    32,068    1,528     3,880     2,389     140
east     22,704    28,452    1,528     3,880     2,389     140
south    15,008    8,136     0         0         0         0
north    22,704    30,260    1,528     3,880     2,389     140
=======  ========  ========  ========  ========  ========  ========

TV1.a and TV2.a are the cut width rules (0.42 and 0.9 um), TV1.b and TV2.b the cut spacing rules
(0.42 and 1.06 um); Pad.kR (no TopVia2 under a pad opening) and Pad.gR (TopMetal1 enclosure of
TopVia2 within a pad) are recommended rules of the extra deck, broken by the arrays over the bond
pads. The south side has no supply pad, so only the rail arrays are there. Of the places named for
these rules, (73.390, 599.390) um lies in the bond pad of the west VSS pad ``u_pad_vss_12``,
(612.050, 295.150) on the supply rail of the south pad ``u_pad_tdm_dout_0`` and (1747.830,
2095.000) on the rail of the north pad ``u_pad_gpio_9``.

The fix
-------

The stage now removes, after the second pass, every via of VDD and VSS that overlaps a pad row
cell or a bond pad (``flow/power_grid.tcl``, "Pad row"). No via of ours is needed there: each pad
strap meets its pad's pin on the pin's own layer, and every via of a strap lies between the pad row
and the core. The power grid check still finds every shape of both nets connected.

The check
---------

``make pad-row-drc`` cuts each side of the pad row out of the GDS, from the die edge to 8 um past
the row's inner edge, with the kit's cells and the seal ring whole and everything else clipped,
and once more with the kit's cells alone; the kit's main and extra rules run on all eight cuts
(without the density rules), and ``scripts/pad_row_drc.py`` counts every marker of ours that meets
the pad row. ``doc/checks.rst`` (Pad row DRC) describes it. Its bad input, one TopVia1 array of the
generator's kind over a west pad's own cuts, is counted (518 TV1.a, 1,828 TV1.b).

On the mended layout it counts none. It lists apart what the kit's cells make alone, the same on
both layouts: on each side the bond pads against their I/O cells (Pad.fR, 174 to 227 markers a
side, which sign-off notes too), the bond pad's own Pad.kR (144 a side, TopVia2 under its own
opening) and Pad.d1R, the bond pad's opening 8.1 um from its I/O cell's Activ against a
recommended 11.2 um (one marker each on the west, east and south sides, reported in the bond pad
cell, and 18 on the north side, at the IOVss pad ``u_pad_iovss_48``). The kit's cells
make them alone, placed as they are; Pad.d1R would go with the bond pads 3.1 um further out, which
was not tried, since it moves every bond pad of the pad list.

A probe of the same kind around one SRAM (X bank 0, a 256x48 macro, cut 10 um around it, with and
without the rest of the chip; outside the repository) found no marker of ours apart from those that
the cut makes at its edges; the kit's SRAM alone gives 768 ``metal1_pin_Offgrid`` markers of its
own. The other nine SRAMs were not cut out, and ``make pad-row-drc`` does not cut SRAMs.

Whole runs
----------

``full-19`` (run 62), the first whole run of the mended layout, is ``make signoff SIGNOFF_ARGS=--record THREADS=8 RUN_NAME=full-19`` in a
fresh clone of dd181b9 with an empty build folder::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

Every own check of ``make signoff`` passed on the same layout, ``make pad-row-drc`` and its bad
input among them. ``runs/signoff.csv``, which the run's ``--record`` wrote, is release 1.6's byte
for byte (setup +0.907 ns, hold +0.105 ns, 41.69 mW, cell area 626,097 um2, excepted_endpoints
6,166), and so are the ECO DEF's components and nets: the sign-off's timing, power and area and the
own checks on timing, clocks, noise, area and spares give release 1.6's figures, which the README
keeps. The corner runs ``slow-9``, ``fast-10`` and ``bist-12`` and ``make leakage-125c`` (runs 63
to 65) ran in a second clone of dd181b9 on a copy of full-19's build folder.

Sign-off's DRC passed again, with 863 rules of the main and extra decks and the density rules, and
the same 805 Pad.fR markers noted and not counted. The figures that the supply vias move:

============================================  ===================  ======================  ======================
figure                                        bound                release 1.6             release 1.6.1
============================================  ===================  ======================  ======================
kit's decks in the pad row, markers of ours   none                 205,847                 0
IR worst rail, typical (VDD; VSS)             <= 1.6 %             0.113 %; 0.074 %        0.109 %; 0.073 %
IR worst rail, fast / slow / BIST (VDD)       <= 1.6 %             0.114 / 0.116 / 0.089   0.110 / 0.112 / 0.087
IR at 1.25 x the typical power (VDD)          <= 2.0 %             0.141 %                 0.136 %
supply EM typical / fast / slow / BIST        < 1                  0.50 / 0.58 / 0.46 /    0.48 / 0.55 / 0.44 /
                                                                   0.31                    0.31
supply EM items judged                                             1,539,656               1,475,615
VDD pad currents, typical                                          4.978 to 6.295 mA       4.892 to 6.674 mA
leakage room to the fast run's EM limit                              28.4 mA                 31.7 mA
============================================  ===================  ======================  ======================

The worst nodes are where they were (VDD at the clk leaf buffer at (637.7, 1391.6) um, Metal1 EM
at (1996.0, 891.4) um at the east VDD pad 33's strap). The supply EM check judges 64,041 fewer
items. The drop fell by 2 to 4 % of itself on every corner while vias were taken away; the cause
was not traced (sign-off's IR check feeds each rail at its six pads' TopMetal2 pin shapes, as its
note says).

The pending row
---------------

Sign-off's pending list takes rows only under its own checks: a row keyed on the own check,
``algieba:pad-row-drc``, ends the run at once with ``SIGNOFF ERROR: signoff/pending:
algieba:pad-row-drc must name one check of this configuration``. A row for the DRC's rule items,
``algieba:drc:rule/*`` with a reason starting ``tool:``, says what sign-off's DRC leaves out and
names ``make pad-row-drc`` as the check that stands in for the pad row; it leaves binding the
DRC's check that the GDS is the database's. A trial run of sign-off's design check with such a row
under it printed::

    note: nothing fails under the pending row algieba:design in signoff 1.6d: remove the row if its fault is mended

and the row on the DRC gets the same note, since the DRC passes. The row is kept: what it covers
is missing from the command, not mended in the layout.

The release run ``full-20`` (run 66) is ``make signoff SIGNOFF_ARGS=--record THREADS=8
RUN_NAME=full-20`` in a fresh clone of 63283f3, which differs from dd181b9 only in that row, with
an empty build folder::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

It built the same ECO DEF byte for byte (SHA-256 71a01f98145945f942fdcb11...), and its
``--record`` wrote the same ``runs/signoff.csv``. Its DRC passed again in 2,016 s, with the same
black boxes and 805 Pad.fR markers noted, and with::

    note: nothing fails under the pending row algieba:drc:rule/* in signoff 1.6d: remove the row if its fault is mended

Every own check of ``make signoff`` passed on its layout, ``make pad-row-drc`` among them (0
markers of ours on the four sides; its bad input counted 518 TV1.a and 1,828 TV1.b). Its IR drop
is full-19's (VDD 0.109 %, 1.31 mV), and its supply EM check judged the same 1,475,615 items, none
failing.

Not done
--------

``make pad-row-drc`` covers the pad row only: the SRAMs, which sign-off's DRC takes as black boxes
too, were probed around one of ten macros, outside the repository. Pad.d1R at every bond pad and
the bond pad's own Pad.kR, both recommended rules, stay as the kit's cells make them. The router's
crosstalk count at the ECO (1 net) and the other items listed with release 1.6 are unchanged.
