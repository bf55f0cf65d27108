Spare and decap cells (sp-1)
============================

Release 1.0.1 had no spare cells, so a functional fix after the base layers are frozen would have
needed a new placement, and its rows were closed with plain fill, because decap cells placed
after routing broke the Metal1 spacing rule M1.b beside some cells. This record covers the
layout that adds both, with the RTL, the constraints, the outline, the macro placement and the
pad ring unchanged.

The spare stage (``flow/spares.tcl``) runs after scan stitching on the globally placed design. It
places 49 clusters of 18 cells, the first at the TDM transmitter and the others by a greedy cover
of the rows within 175 um, ties every input low, legalizes, and makes the spares FIRM. Detailed
routing now starts by filling the rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and plain
fill only where neither fits, so that the router sees them. The ECO takes both kinds out, repairs,
puts them back and routes. The floorplan page gives the mix and the reasons.

First result
------------

The first layout with spares and decaps routed with no violation, and the ECO ended with
+0.179 ns of setup at the slow corner on the flow's extraction, against +0.542 ns in release
1.0.1. The cause was not the new cells. The routed database now met timing before the ECO
(+0.181 ns, where release 1.0.1's had -0.514 ns), so the ECO's setup repair, whose margin was
0.1 ns, found nothing to do, while in release 1.0.1 it had started below zero and overshot. The
worst paths run from the bank groups' load data and the MAC write-back through the register
file's bypass to the data banks' ``A_DIN``, with a two-input AOI of the smallest size driving
0.145 pF of the load data bus. The ECO's setup margin is now 0.5 ns, which the same routed
database turned into +0.362 ns on the flow's extraction, with 155 cells added and 26 resized.

Sign-off run
------------

``make signoff`` ran in the checkout on that layout (run ``sp-1``, commit b4a7699 for the flow,
with the new checks not yet committed), which is the layout of release 1.1. Its verdict::

    SIGNOFF FAIL algieba (not signed off): 28 passed; failed: record; open: electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed on one figure of 22, as it should once the layout changes::

    fail setup_slack_ns: 0.36429, recorded as 0.54282 (within 0.169)

Timing (63 of 63 items), DRC with density (0 markers, in 5,082 s against about 3,900 s before,
since the decap cells add 71,453 instances to the deck's work), LVS (27 of 27), IR, power,
antennas, routing, gate-level simulation, equivalence and the structure checks passed, and
electrical stays open on the pad capacitance row alone.

=============================  ========================  ========================
Figure                         release 1.0.1 (full-8)    with spares and decaps
=============================  ========================  ========================
Setup, slow, func and mbist    +0.543 ns                 +0.364 ns
Setup, slow, shift             +0.808 ns                 +0.799 ns
Hold, fast, all modes          +0.097 ns                 +0.082 ns
Placed utilization             54.3%                     54.8%
Standard cells (ECO DEF)       40,003                    39,656, with 882 spares
Decap cells                    none                      71,453
Power, typical                 42.53 mW                  41.78 mW
Leakage, typical               0.010 mW                  0.063 mW (decaps 0.054)
DRC, LVS                       clean, 27 of 27           clean, 27 of 27
=============================  ========================  ========================

The placed utilization is that of the floorplan check on the database of detailed placement,
decap and fill cells not counted. The ECO layout holds 38,774 design cells where release 1.0.1
held 40,003: repair added fewer buffers this time.

Decap cells
-----------

=================  ======  ===========  ===========================
Cell               Count   Area, um2    Capacitance, estimate
=================  ======  ===========  ===========================
sg13g2_decap_8     63,682  808,812      35.5 fF each, 2.259 nF
sg13g2_decap_4     7,771   56,399       17.9 fF each, 0.139 nF
sg13g2_fill_2      9,021   32,735
sg13g2_fill_1      9,971   18,091
=================  ======  ===========  ===========================

The kit gives no capacitance for its decap cells: its Liberty and cell datasheets give area and
leakage, and the LEF neither. The capacitance column is our own small-signal simulation of the
kit's cell netlist with its typical models at 1.2 V and 25 C (``make decap-capacitance``), 2.398 nF
in all. No place needed plain fill for a rule: plain fill stands only in gaps of one to three
sites.

Spares in the checks
--------------------

=====================================  ===================================================================
Check                                  What it does with the spares
=====================================  ===================================================================
sign-off ``equiv`` and ``rtl``         passed (6 of 6 each) with no entry: the spares drive nothing, so
                                       they feed no compare point
sign-off ``clocks``                    passed (21 of 21) with no entry: the spare flops' clocks are tied
                                       low and no clock reaches them
sign-off ``structure``                 passed (6 of 6) with no entry; no spare output has a net
own equivalence (``make equiv``)       proved, 4,516 stores in the netlist against 4,430 in the RTL's
                                       reference, every compare point equal
scan balance (``make scan-report``)    the six chains hold the 4,311 design flops, and the 98 spare flops
                                       are counted apart as outside
scan simulation (``make scan-sim``)    each spare flop must be in no chain and hold 0 with ``SCE`` low at
                                       capture: 98 did
reset X-check                          passed: the spares drive no output pad
test-mode change simulation            compares 4,409 flops, the 98 spare flops among them, all in reset
flop counts                            design 4,311 (scan report, floorplan page); ECO netlist 4,409 with
                                       the spares (test-mode list); clock tree report: 98 register clock
                                       pins without a clock
=====================================  ===================================================================

``make check-spares`` on the ECO DEF::

    clusters                      49, 49 complete
    spare share                   2.22%
    PASS spare_distance           worst 174.7 um (limit 200) at load_slew10876, nearest spare_47
    PASS spare_transmitter        109 cells, centroid (1283.0, 656.6) um, complete clusters within 200 um of the centroid 2 (00 26), of any cell 6
    PASS spare_ties               1568 inputs on 196 tie nets (at most 8 loads), 686 outputs open, 98 flops with SCE, SCD, CLK, D, RESET_B tied low
    PASS spare_positions          882 spares of build/algieba/detail_place.def against 882 here, 0 changed
    SPARES PASS

The pictures ``doc/images/layout.png`` (``make eco``), ``doc/images/spares.png`` and
``doc/images/spares_tdm.png`` (``make spare-picture``) are generated from the ECO DEF of this
layout. In the second, the spare cells are red inside a black ring at each cluster's centre,
with each cluster's 200 um reach in orange, over the design's cells in grey and the SRAMs in
blue.

Not run here: a metal-only fix with the spares, which is the next job.
