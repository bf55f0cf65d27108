Floorplan
=========

The chip is one flat level: a square core with the ten SRAMs along its north and south edges,
the logic in a band between them, and the 56-pad ring around it. This page derives the sizes
that the floorplan and power grid scripts use, so that a change of the netlist can be followed
through to the layout. Coordinates are in um from the core's lower left corner unless they are
called die coordinates.

Core and die
------------

The core is sized from the synthesized netlist of the frozen RTL: standard cells, counted at the
area of their scan twins because every flop is swapped before placement, plus the macros, at
53% utilization.

=======================================  ==================================
Item                                     Value
=======================================  ==================================
Standard cells with scan twins           528,065 um2 (30,496 cells, 4,311 flops)
Macros                                   867,004 um2 (2 x 150,100 and 8 x 70,850)
Square core at 53%                       1,622.4 um
Core (3,381 sites by 429 rows)           1,622.88 x 1,621.62 um
Utilization at the floorplan             53.0%
North row: two 512x64 SRAMs              2 x 784.48 = 1,568.96 um
Clock channel                            1,622.88 - 1,568.96 = 53.92 um
=======================================  ==================================

The width is rounded up to the 0.48 um site and the height to the nearest 3.78 um row, so the
core is square to within one row and holds 53.0% at the floorplan (53.01% in the floorplan
check, which allows one row of rounding). The two program SRAMs stand flush with the west and
east edges, and the clock channel between them takes the rest of the width. It carries only the
``clk`` trunk from pad 49 and takes no cells, so the script grows the core only where the channel
would fall below 40 um. An earlier floorplan fixed the channel at 72 um, which set a 1,641 um
core at 51.8%.

Around the core each side has 60 um for the supply rings, 180 um of I/O cells and 140 um for the
bond pads and the seal ring offset, 380 um in all. The die is 1,622.88 + 2 x 380 = 2,382.88 um,
rounded up to an even 2,384 um square (5.68 mm2). The core's corner lies at (380.64, 381.78) in die
coordinates, on the site and row grids, so that the 0.48 um and 0.42 um routing tracks stay in
step with the cells.

Regions
-------

=============================  ======================  ======================  ==============
Region                         x                       y                       Orientation
=============================  ======================  ======================  ==============
Program SRAM west (pmem_0)     0 to 784.48             1,430.28 to 1,621.62    R0
Clock channel                  784.48 to 838.40        1,430.28 to 1,621.62
Program SRAM east (pmem_1)     838.40 to 1,622.88      1,430.28 to 1,621.62    R0
X column, lower of each pair   0 to 596.48             0 and 337.56            MX
X column, upper of each pair   0 to 596.48             198.78 and 536.34       R0
Y column                       1,026.40 to 1,622.88    as the X column         R180 and MY
Spine                          636.48 to 986.40        0 to 655.12
Datapath band                  whole width             695.12 to 1,390.28
Register file region           550.76 to 1,072.12      695.12 to 1,216.47
=============================  ======================  ======================  ==============

A data pair is 2 x 118.78 + 80 = 317.56 um high, and the two pairs stand 20 um apart, so a
column is 655.12 um high. The lower bank of a pair is flipped (MX), which turns its pins up, so
both banks of a pair face their pins into one 80 um channel. The Y column is the X column mirrored
about the core's vertical centre line.

The kit's 40 um halo lies wherever logic meets a macro: above the columns (the band starts at
655.12 + 40), beside them (the spine is 596.48 + 40 from each edge), and below the program SRAMs
(the band ends 40 um under them). The pin channels have no halo, since the read registers and
bank multiplexers stand there, and the 20 um gap between two pairs takes no cells. Rows stop 4 um
short of every macro, because the supply rails of a row that touches a macro get no via up to the
straps.

Every register that an ``A_DOUT`` pin drives is placed beside that pin before global placement,
in the two rows nearest the pin edge: the pins stand 11.24 um apart and a scan flop is 16.8 um
wide, so even and odd bits take alternate rows. For the data banks these are the rows next to
the pins in the channel. The bundle registers of the program SRAMs form the same two rows just
outside the 40 um halo. The ``A_DOUT`` nets are then a few microns long, against the pins' limit
of 0.064 pF, about 370 um of wire.

The register file (``u_regfile``, 9,258 cells and 122,312 um2 at their scan twins' area) gets a
square region centred on the core's vertical centre line at the bottom of the datapath band,
right above the spine that brings the load data. It is sized for 45% of that area, 521.3 um
square, so that the buffers and resizing of placement leave it below 50%. The legalizer keeps
cells outside a region's group out of the region, so before each legalization every cell that
global placement or repair put inside it joins the group and stays where it was placed.

Pad ring
--------

The I/O row starts 140 um inside the die edge, and each side runs 1,744 um between the 180 um
corner cells. Pads are counted counter-clockwise from the top of the west edge, in the order of
the architecture's pad ring table.

=================  ==============================================  =========
Side               Placement                                       Pitch
=================  ==============================================  =========
West, south, east  14 pads spread evenly                           124.57 um
North, west part   pads 50 to 56 between the corner and pad 49     118.86 um
North, east part   pads 43 to 48 between pad 49 and the corner     138.67 um
=================  ==============================================  =========

At an even pitch pad 49 would sit 62 um east of the clock channel. It is placed centred on the
channel instead, at x = 811.44 of the core (1,192.08 in die coordinates, 1,192.0 on the 1 um pad
grid), and the pads on either side of it spread over what is left, so the order is unchanged.
I/O fillers close every gap, so no two supply pads abut. Each pad carries a 70 um bond pad, and
the signal ports are pins on the pads' own ``pad`` pins on TopMetal1.

Power grid
----------

=============================  =============================================================
Part                           Size
=============================  =============================================================
Core rings                     VDD inner, 20 um, 2 um from the core: TopMetal1 east and west,
                               TopMetal2 north and south. VSS outer, 20 um, 4 um outside it
Mesh                           TopMetal1 north-south and TopMetal2 east-west, 10 um straps,
                               each net every 100 um
South half                     a second set of TopMetal1 straps from the south ring to the
                               middle, halfway between the others: each net every 50 um
Rails                          Metal1 along the rows, 0.44 um, vias up to TopMetal1
SRAMs                          Metal5 stripes, 4 um, each net every 40 um, across the Metal4
                               supply pins, with vias to TopMetal1
Pad straps                     VDD: TopMetal2, 65 um (its pin). VSS: TopMetal1, 80 um (its pin).
                               Each in stripes of at most 28 um, 3 um apart
=============================  =============================================================

Metal wider than 30 um needs slits (rule Slt.c), so each pad strap is drawn as parallel stripes
along its current: three of about 24.7 um on a VSS strap and three of about 19.7 um on a VDD
one. A VSS pad leaves on TopMetal1 and meets the outer ring on its own layer or through vias. A
VDD pad leaves on TopMetal2, the only layer on which its pin reaches past the pad's VSS rail,
crosses the VSS ring and meets the inner ring. On the north side the inner ring is on TopMetal2
as well, so the VDD strap drops to TopMetal1 between the pad row and the rings. Mesh straps of
the other net that would cross a pad strap stop at the core edge. No via of the grid lies in the
pad row: each pad strap meets its pad's pin on the pin's own layer, and the pads, corners, pad
fillers and bond pads carry cuts of their own under their supply pins, which an array of ours
there would overlap out of step (``make pad-row-drc`` runs the kit's decks on the pad row).

The budgets below take the plan's peak of 80 mW, 67 mA on each rail at 1.2 V, and hold the drop
at that power to 19.2 mV (1.6%). Sheet resistances are the technology LEF's.

===================  ============  ==============================================================
Part                 Budget        Estimate
===================  ============  ==============================================================
Pads and rings       5 mV          ring 0.7 to 1.1 mOhm/um; each pad feeds about 11 mA over at
                                   most 400 um of ring, 4.6 mV; pad strap and its 50 TopVia2
                                   cuts 0.7 mV
Mesh                 10 mV         0.21 Ohm/sq (TopMetal1), 0.145 (TopMetal2), 0.105 (south
                                   TopMetal1); the south half fed from the east and west rings
                                   alone, 60% of the current: 1.5 mV
Vias and rails       4 mV          a rail stack carries about 10 uA; an SRAM's 6.8 mA passes
                                   16,000 Via4 (20 Ohm) and 1,300 TopVia1 (4 Ohm) cuts, under
                                   0.1 mV
===================  ============  ==============================================================

Electromigration is held to 35% of the LEF's DC limits at the peak workload. A 20 um ring
carries 105 mA on TopMetal1 and 112 mA on TopMetal2, more than the whole chip draws. A 10 um
strap carries 52 mA. A 512x64 SRAM needs 49 Via4 and 14 TopVia1 cuts for its 6.8 mA, and the
plan asks for 200 and 56 to hold the drop. The grid gives it about 16,000 Via4 and 1,300 to
1,800 TopVia1 cuts on each net, and a 256x48 bank 7,488 and 1,450 to 1,580. These are
estimates: the sign-off IR report and the supply EM check on its currents are the measurement.
The grid is also checked at memory BIST pass 0, where March C- runs program SRAM 0 with the
south-corner banks X0 and Y0 together (``make supply-em-bist``).

Scan
----

Every flop is swapped to its scan twin before the grid is built. After global placement the
flops are ordered by clock domain (tdm_bclk, clk, spi_sclk) and, within a domain, along a
serpentine over ten-row stripes, then cut into six runs that differ by at most one flop. The
two stages of each synchronizer stay together, first stage ahead, so no chain ends on a first
stage. Each run goes to the chain and direction that keep the wires from ``u_scan_in_<i>`` and to
``u_scan_out_<i>`` shortest. Scan inputs are timed in every mode, so the domain order matters:
where a chain passes from one domain to the next, it makes one of the tdm_bclk to clk or clk to
spi_sclk crossings that the constraints already bound.

Clock trees
-----------

Each clock pad drives its own tree: ``clk`` from pad 49, whose trunk runs south through the
53.92 um channel between the program SRAMs, ``tdm_bclk`` from pad 21 on the south side and
``spi_sclk`` from pad 7 on the west side, each through its test clock mux. The library limits
every cell to a fanout of 8, so the leaf clusters hold at most 8 sinks. The SRAM clock pins are
sinks of the ``clk`` tree like the read registers beside their pins, so both ends of each read
path are balanced. In release 1.3's layout (``full-13``) each SRAM's clock arrives between 0.03 ns
after and 0.13 ns before the mean of the registers that catch its read data at the slow corner,
and 0.02 to 0.10 ns before the mean of those that launch into it (``make
clock-branch-report``).

The register file region needs care here. The tree builder legalizes its own cells, and the
legalizer keeps every cell outside the region's group out of the region, so with the region in
place the buffers for the register file's flops stood on its edges, up to 300 um from their
sinks, and ``clk`` came to 0.65 ns of skew at the slow corner. The group is therefore taken off
the region while the clock and reset trees are built. Tree cells that stand inside the region
then join the group, and the few that the builder put into the group outside the region leave
it.

The trees are priced on Metal3 and Metal4, which carry 98% of the routed trunk wire, Metal2
taking the pins. Priced on TopMetal1, a tree with 0.16 ns of skew at the clock tree stage had
0.64 ns once routed. The builder aims at 0.15 ns of skew with a slew aim of 118 ps at the slow
corner (``tools/hooks/clock_tree.tcl``).

Routing and the repairs of the later stages still spread ``clk`` over 0.157 ns at the fast
corner. The earliest sinks hang on leaf buffers of size 2 close to strong trunk buffers, so before
the ECO ``flow/clock_leaves.tcl`` times the final database at the fast corner alone and makes the
leaf buffer of the earliest sink one size smaller, one at a time, until the spread is within
0.14 ns or that leaf is of size 1; the ECO applies the list before its repairs. In release 1.3
ten leaves went to size 1, with at most 0.12 ns of clock slew at their sinks at the typical
corner. ``clk`` then arrives between 2.262 and 2.513 ns at the slow corner and between 0.929 and
1.072 ns at the fast corner (0.251 and 0.143 ns of skew), and the sinks behind the test clock muxes
arrive inside that range in the shift mode, so neither mux leg needs a delay.

Every clock net that drives no register or SRAM clock pin is trunk, from the pad down to the
nets into the leaf buffers. Trunk nets take the rule ``clock_trunk`` at twice the minimum width
and spacing, and are routed on Metal2 to Metal4: Metal5 and TopMetal1 hold the SRAM stripes and
the grid's via stacks, and there the router narrowed trunk wires to the default width. The
router still tapers a wire where it enters or leaves a pin, within about one row of the cell.

The outputs of the three reset synchronizers get balanced buffer trees from the same tree
builder, because their recovery checks must be met within one core cycle at up to 2,314 flops,
and ``scan_en`` gets a buffer tree of its own. After the trees are built the constraints are
read again, and timing and hold are repaired in the functional and shift modes at the slow and
fast corners.

Routing
-------

Signals use Metal2 to Metal5, with the global router holding back 0.55 of Metal2's capacity,
0.5 of Metal3's and 0.15 above. Metal2 is held back less than the usual 0.65 because the
central 800 um window of the core otherwise stays near the 25% Metal2 density that the fill
rules ask, even after fill. Global routing must end without overflow. Antennas are repaired on
the global routes with a 30% margin.

The final and ECO stages are timed on parasitics that OpenROAD extracts with the kit's rules
and the technology LEF's via resistance of 20 ohm a cut, with 12% more capacitance at the slow
corner and 12% less at the fast one, as sign-off extracts them. The ECO repairs the last setup,
hold, slew and capacitance misses on these and routes again only the nets whose pins changed.

Repair margins
--------------

We want 0.85 ns of setup at sign-off, and each stage repairs with a margin that covers what it
cannot foresee of the stages after it. The global routes foresee least. With the platform's wire
values the worst data paths lost 0.72 ns between the global routes and the final database, single
paths up to 1.1 ns, and the cause was load: a single-strength inverter on a bypass net of the
register file drove 0.14 pF on its global route and 0.21 pF once extracted.

The clock tree and global route stages therefore estimate wires with capacitances fitted to the
extraction of a final database (``flow/wire_rc.tcl``). At the slow corner the platform's values
fall 30% short on nets over 300 um:

=======  ====================  ====================
Layer    Platform, fF/um       Fitted, slow, fF/um
=======  ====================  ====================
Metal2   0.169                 0.219
Metal3   0.183                 0.169
Metal4   0.166                 0.181
Metal5   0.086                 0.156
=======  ====================  ====================

With these the global routes read about 0.15 ns worse than the final database rather than 0.7 ns
better, and in release 1.3 the final database went into the ECO at +0.870 ns where the first
layout of these sources had +0.019 ns. Repair may no longer
take the reset trees apart (see the clock trees above), which it did more readily with these
values.

==============  =============  ============  ==============================================
Stage           Setup margin   Hold margin   Reason
==============  =============  ============  ==============================================
Clock trees     0.5 ns         0.08 ns       with 0.05 ns, the slack beyond it was given to
                                             area
Global routes   1.0 ns         0.08 ns       one data path in ten still loses 0.45 ns or
                                             more against the fitted estimates
ECO             1.0 ns         0.1 ns        up to 0.05 ns of setup lost to rerouting, and
                                             hold kept its margin
==============  =============  ============  ==============================================

The ECO times the extracted wires itself, and its result after rerouting came within 0.01 to
0.05 ns of what it aimed at, so its margin is nearly all kept. Repair there only resizes cells and
pads hold, so it cannot make up a large miss.

The program memory's read paths (``A_DOUT`` to ``program_read_data`` and ``bundle_reg``) hold the
worst setup slack in every stage, and each repair ends once they do. The SRAM's access time at
the slow corner is 6.81 ns, so only the clock tree can move them. With release 1.1's tree they
stood near +0.80 ns; in release 1.3's the SRAM's clock pin arrives 0.06 to 0.10 ns before the
registers that catch its data, and they hold +0.998 ns at sign-off.

``make stage-figures`` puts each stage's timing and power beside the goals and the sign-off run.
For release 1.3 the offsets from the stage to sign-off were, in func setup / shift setup / hold:
clock trees +0.043 / +0.149 / +0.011 ns, global routes +0.273 / +0.069 / +0.002 ns, ECO +0.003 /
+0.000 / +0.000 ns, and the stage power on placement estimates came 2.9 mW under sign-off's
41.97 mW (record 27).

Spare cells
-----------

A fix made after the base layers are frozen must use the metal layers alone, so the layout
carries spare gates for it. Release 1.3 lays the clusters out afresh on the new placement. On
the placed layout they stand in 52 clusters of 20 cells, 1,040 cells in all, which is 2.9% of its
35,266 standard cells. The spare stage places them after global placement and scan stitching.

=====================  =========  ==============================================================
Cell                   A cluster  Use in a fix
=====================  =========  ==============================================================
sg13g2_sdfrbpq_1       2          a state bit, such as a sticky flag or a delayed strobe. It is
                                  the scan flop with reset that most of the 4,311 flops use
sg13g2_nand2_1         1          any small function, with the NOR
sg13g2_nor2_1          1
sg13g2_and2_1          1          gating or merging a condition without changing its polarity
sg13g2_or2_1           1
sg13g2_xor2_1          1          a compare, or an inversion under control
sg13g2_a21oi_1         1          a set or clear term, or a qualified enable, in one cell
sg13g2_o21ai_1         1
sg13g2_mux2_1          1          a select, or the hold and load path ahead of a spare flop
sg13g2_inv_1           2          polarity
sg13g2_buf_4           1          a driver for a rewired net that runs far or fans out
sg13g2_tiehi           1          a constant 1 for the fix
sg13g2_antennanp       1          an antenna diode for a long new net
sg13g2_tielo           5          the ties of the cluster's 32 logic inputs, eight each, the
                                  library's fanout limit, and one for the diode alone
=====================  =========  ==============================================================

Each cluster is a block about 30 um wide and five rows high, legalized with the design, so its
cells end up in three to six rows. Its centre is the mean of its cells' centres. The first two
clusters are seeded at the centre of the TDM transmitter's 109 cells, because a fix of the
transmitter is the most likely one and release 1.2's fix there already took a cluster's only
AND2. ``spare_00`` goes to the candidate nearest that centre and ``spare_01`` to the nearest
candidate at least 45 um from ``spare_00``, a block's width plus room for the legalizer, which
would otherwise merge the two blocks. The others are added one at a time, each at the
candidate that brings the most row length within 175 um of a centre, until all of it is (row
samples every 10 um, candidates every 30 um on every fourth row, with SRAMs and placement
blockages left out). The 25 um left of the 200 um bound cover the spread of a cluster's cells
and the half width of a cell. The pin channels between the data banks and the ends of the
datapath band take more clusters than the open band, because a circle reaches less row length
there.

On the placed layout the transmitter's centroid lies at (213.4, 964.5), ``spare_00`` 14.9 um
from it and ``spare_01`` 41.0 um. Clusters 16 and 31 of the cover fall within 200 um of the
centroid too, and 10 complete clusters lie within 200 um of one of its cells. The centres lie 30
to 253 um from their nearest neighbour, 96 um at the median, and the worst design cell lies
173.4 um from a complete cluster.

Every spare input is tied low and every output is left open. The flops thus stay in reset with
their clock, scan enable and scan data low, and their clocks are on tie cells, off every clock
tree. No timing path starts or ends at a spare, so no repair sees one. After legalization the
spares are FIRM, which every later legalization treats as fixed: the repairs of placement, the
clock tree stage, global routing and the ECO move cells round them, fill and decap cells fill round
them, and the ECO locks and releases only PLACED cells. The spares other than flops, and the tie
nets, are dont_touch from the start, so no repair resizes or buffers them. The flops become
dont_touch once the clock trees are built, because the tree builder stops on a flop that may not
be touched. The DEF format has no FIRM status, so the DEF shows the spares as FIXED while the
database keeps them FIRM.

The diode's pin is a load like any other input, so it is tied low as well, on a fifth tie-low
cell because the other four are full at the fanout limit. At 0 V the diode is at zero bias and
draws only its leakage. We tie it rather than leave the pin open because the spare check then
keeps a single rule for every unused input, and because sign-off's LVS compares every instance
pin with its net in the database, where an open pin has none. A fix that takes the diode cuts
the short tie wire and connects the pin to the new net, in the same metal layers. The router's
antenna repair already places the same cell on signal nets, and release 1.1's layout passed
DRC and LVS with 12 of them.

The reach rule for a layout without used spares is that every design cell lies within 200 um of
the centre of a complete cluster, and that at least two complete clusters lie within 200 um of
the transmitter's centroid. A cluster is complete while it keeps an unused cell of every kind in
the table, the diode included.

Spare reach after the ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout had 49 clusters of 18 cells, without the diode and with one cluster seeded
at the transmitter. Release 1.2 used one spare, the AND2 of cluster 00 at the transmitter, for
the ECO ``tx_underrun`` (record 26). That cluster had no unused AND2 left, so it no longer
counted as complete. On the ECO's layout the worst design cell lay 238.7 um from a complete
cluster (158 cells of the transmit FIFO were beyond 200 um), and one complete cluster, 26,
stayed within 200 um of the transmitter's centroid, with 11, 12, 26, 27 and 48 within 200 um of
one of its cells. This is why release 1.3 seeds two clusters there.

Decoupling cells
----------------

The free sites of the rows take the kit's decap cells, sg13g2_decap_8 and sg13g2_decap_4, and
plain fill (sg13g2_fill_2 and sg13g2_fill_1) takes only the gaps of one to three sites where no
decap cell fits. They are placed before detailed routing, so that the router routes round their
Metal1. Placed after routing, they broke the Metal1 spacing rule M1.b beside some cells, so
release 1.0.1 had plain fill alone. The ECO takes decap and fill cells out with the fill, and puts them back
before it routes.

Fill and seal ring
------------------

The GDS takes the kit's seal ring cell at the die's outline and our own fill 5 um inside it. Fill
keeps off every cell, pad and SRAM on Activ, GatPoly and Metal1, and may pass over standard cells
on Metal2 to Metal5. The Activ and GatPoly fill is one cell, a 3.4 um Activ square crossed by a
5 x 1.4 um GatPoly strip with 0.8 um end caps. The metals take 3 um, 1.8 um and 1 um squares in
turn, 0.45 um from the metal of their layer. TopMetal1 and TopMetal2 pass their density rules
without fill.

Checks
------

``make check-floorplan`` first holds the floorplan, with every flop swapped to its scan twin, to
53% utilization within one row of rounding (0.12 points); the old 51.8% outline fails there. It
then holds the placed design to this page: utilization, the square core,
macro places and orientations, the 40 um halos, the register file's density, the pad order and
sides, pad 49 on the channel, the six chains and their balance, the routing layers and the
port layers. It ends with ``check_floorplan: N passed, N failed`` and exits 1 on any failure.
Moving one X bank up by 10 um, for example, fails ``data_banks`` and ``macro_halos``.

``make check-clock-trunks`` measures every wire segment of the three trunks in the routed DEF
and fails on any segment under twice its layer's minimum width, except the tapered stubs within
one row height (3.78 um) of a cell that the net connects. Its report gives, for each clock, the
judged segments, the least width against the needed one, and the stubs left out with the
longest of them. It ends with ``clock_trunk_width: N passed, N failed, N pin stubs left out``. Run on a copy of the DEF without the trunk rule
(``DEF=... make check-clock-trunks``), it fails on over 3,000 segments.
