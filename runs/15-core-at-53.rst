Core at 53% starting utilization
================================

The frozen outline started at 51.8%: the floorplan fixed a 72 um clock channel between the two
program SRAMs, and the SRAMs and channel set a 1,641.12 um core, 19 um wider than the 1,622.4 um
that the specification's 53% gives. The channel holds only the ``clk`` trunk from pad 49 and is
blocked for cells, so its width had no reason of its own. The floorplan now places the program
SRAMs flush with the west and east edges and gives the channel the rest of the 53% core, 53.92 um
(it would grow the core only below 40 um). Pad 49 stays centred on the channel, and the pads,
regions, keep-outs and grid follow the core by query as before.

The floorplan check gained a first step that reads the floorplan after the scan swap and holds
its utilization to 53% within one row (0.12 points)::

    FAIL floorplan_utilization    51.82% of a 1641.12 x 1640.52 um core at the floorplan (53% within 0.12 points, one row)
    PASS floorplan_utilization    53.01% of a 1622.88 x 1621.62 um core at the floorplan (53% within 0.12 points, one row)

The first line is the old floorplan script run on the frozen netlist, the second the new one.

Before and after
----------------

Both outlines were built from the same netlist and constraints (the board edge of record 14)
through global routing, with the same flow at 8 threads (4 for the old outline). The routed
figures of the old outline are those of ``full-5`` (run 15), which had the driving-cell
constraints; those of the new one are from the partial sign-off run ``pd-53`` on its ECO layout.

=========================================  ====================  ====================
figure                                     51.8% outline         53% outline
=========================================  ====================  ====================
core                                       1,641.12 x 1,640.52   1,622.88 x 1,621.62
die                                        2,402 um square       2,384 um square
utilization at the floorplan               51.82%                53.01%
utilization after placement (own check)    53.0%                 54.3%
register file region density, placed       45.2%                 45.3%
placed setup, func, ideal clocks           +1.102 ns             +1.102 ns
setup after the clock tree, slow           +0.830 ns             +1.006 ns
global route: edges over adjusted          2,892 (4,896 tracks)  3,404 (5,833 tracks)
capacity, first pass
global route overflow (tracks beyond the   0                     0
real capacity)
setup at global route, slow                +0.810 ns             +0.446 ns
hold at global route, fast                 +0.074 ns             +0.082 ns
setup of the final database, slow          +0.046 ns (run 12)    -0.514 ns
ECO setup, slow (sign-off)                 +0.214 ns (full-5)    +0.543 ns (pd-53)
ECO hold, fast (sign-off)                  +0.097 ns (full-5)    +0.097 ns (pd-53)
signal wire length (sign-off)              3,330,271 um          3,396,436 um
standard-cell area (sign-off)              596,725 um2           615,502 um2
power at the workload, typical corner      41.50 mW              42.53 mW
static IR drop, worse rail                 0.081%                0.104%
=========================================  ====================  ====================

The placed slack is the same on both outlines because its worst path does not depend on the
outline. The smaller core makes the datapath band 19 um shorter and 18 um narrower, which shows at global
route as about 18% more edges over the adjusted capacity, all with free tracks, and 0.36 ns less
setup. The final database's worst path before the ECO was the core reset's recovery check into a
register file entry, through a chain of slew and rebuffer buffers that the global-route repair had
strung (-0.514 ns, TNS -3.309 ns). The ECO repaired it and ended with
more slack than the old outline, at 3% more cell area and 2% more wire.

Detailed routing ended with no router marker, and the partial sign-off run passed placement,
macros, grid, antenna, routing, slack (63 of 63), clocks, constrained, exceptions, sdc, corners,
parasitics, power and IR. Its electrical check has only the pending pad capacitance row. DRC,
LVS and the function checks were not run on it; the next whole run judges them.
