Release 1.4: crosstalk on the static nets, the gpio test-mode check and a noise estimate (full-15)
==================================================================================================

Release 1.4 is commit c2cae2a, a base-layer revision of release 1.3 (commit 10fbdb3). The
resets, scan_en, test_mode and rst_n are driven by trees of strong cells, the ECO runs in two
rounds, the clock leaf balancing judges func and shift at both corners, the wire values are fitted
again, and the gate-level check of ``test=gpio`` is mended. The RTL, the constraints, the die, the
core outline, the macro placement, the pad ring and the starting utilization of 53 % are release
1.3's.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of the release commit placed
beside the checkout, with an empty build folder::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

The record check is not applicable because this run wrote the figures (``20 figures were written
to runs/signoff.csv, not compared``); the file is committed from this run. Setup +0.989 ns in func
and mbist and +0.834 ns in shift at the slow corner, hold +0.101 ns at the fast corner, 41.97 mW,
IR drop 0.130 %, 0 DRC markers, LVS 27 of 27, the goals 8 of 8 (the five release goals among them),
gate-level simulation 22 of 22, and both faults caught by ``bench`` (release 1.1's lane step and
an undriven gpio[9] in test mode). The bench passed 16 of 16 items, coverage 99.7 % of lines and
99.6 % of branches, mutants 30 of 30 and 20 of 20. The one open check is electrical, on the
pending row of the pad capacitance (13 pins at 10.29 pF). The release is therefore not signed
off. ``excepted_endpoints`` is 4,890, as in release 1.3.

The first whole run of these sources, ``full-14`` at commit 35ca261, ended with the same verdict,
with setup +0.988 ns in func, +0.838 ns in shift, hold +0.102 ns and 42.20 mW. Its clock tree
report showed the tdm_bclk and spi_sclk skew at 0.220 and 0.104 ns (below, under Clock leaf
balancing), and
its own check ``gpio-netlist-check`` stopped in the copy of release 1.3 on a LAYOUT that make
signoff passes on through the environment; commit 52ebfe6 mended the target, and it then passed in
the same clone.

The own checks that ``make signoff`` ran on the same layout::

    equivalence of build/algieba/netlists/eco/algieba.v: exit 0
    netlists_eco_algieba: RESET XCHECK PASS: 19 output pads known over 416 samples
    SCAN SIM PASS
    scan report: PASS
    bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone
    kit_models: TEST MODE RESET PASS: 4415 flops in their reset state after each of 28 changes of test_mode, 10 SRAMs not accessed
    test_mode to last reset pin: 10.110 ns at the slow corner (u_core.u_spi.shift[124]$_DFF_PP0_/RESET_B)
    PASS floorplan_utilization    53.02% of a 1622.88 x 1621.62 um core at the floorplan (53% within 0.12 points, one row)
    clock_trunk_width: 6918 passed, 0 failed, 3442 pin stubs left out
    SPARES PASS
    supply_em: 1526617 passed, 0 failed
    ir_report: 6 passed, 0 failed
    clock_tree_report: 14 rows from 6 sessions, clock networks 11.05% of the typical power
    clock_branch_report: 6 sessions, clk skew at most 0.331 ns (func at slow)
    decap capacitance: 2.189 nF in 65427 cells at 1.20 V and 25 C
    tx_underrun bench: PASS, plain and with the held synchronizer stage
    race tests: PASS (4 races, 0 listed as known misses)
    race mutants: PASS (6 of 6 killed)
    timing model slow: PASS, 14 pad paths, worst difference 0.006 ns on exact paths (tolerance 0.025 ns)
    gds: PASS, the view is build/algieba/eco/algieba.gds of run build/signoff/algieba, whose DRC and LVS passed
    noise report: PASS, 0 of 5883 nets over the threshold, worst net12081 at 0.30 (slow)
    noise report bad input: PASS, the three bad inputs failed the report
    reset tree picture bad input: PASS, the three bad inputs left no picture
    clock leaves bad input: PASS, both bad inputs were refused
    wire_fit: 18997 nets, RMS error 22.9% fitted, 22.5% now
    wire fit bad input: PASS, the three bad inputs were refused
    stage_figures: 4 stages, 4 of 4 goals met at sign-off
    mended: BENCH PASS
    pad_oe_off: ERROR at 223726.6 ns: test mode: gpio[7] follows the pull (0 then 1), not driven by the chip
    release13_test: ERROR at 223882.1 ns: gpio[11:6] driven by the chip in test mode: got 0, expected 10
    gpio netlist check: PASS, the mended test passes and sees gpio[7] undriven
    gpio netlist check bad input: PASS, the run without the force was rejected

``make gpio-netlist-check`` rebuilt release 1.3 from commit 10fbdb3 inside the build folder, and
its ECO DEF is byte for byte release 1.3's (SHA-256
0317928511fbf3aa0b21d58bc651767ed01c7eab136d128375a689cee3280822), so release 1.3 still builds
from its commit.

Every bad-input case of these checks was refused as it must be (spares, clock branch report,
clock tree picture, transmit rule, IR, noise, reset tree picture, clock leaves, wire fit, stage
figures, gpio). ``make signoff`` exits with an error at its end, since the verdict is not PASS.

The gpio test-mode check
------------------------

In release 1.3 the gate-level run of ``test=gpio`` failed on the final netlist (record 27). The
test read gpio[11:6] under a low pull and again 20 ns later under a high pull, and took a pin
that changed as one that follows the pull. The core that test mode releases keeps running, and
scan chain 4 ended at ``u_core.u_host.irq_q``, which rose between the two samples.

The check now takes both pulls and both samples within one high phase of clk, 1/8, 2/8 and 3/8 of
the period after its rising edge, so a pin that the chip drives reads the same under both pulls
whatever its value. Each of gpio[11:6] is checked on its own, and gpio[5:0] must still follow the
bench's pulls. The bench reaches nothing inside the design and runs in Verilator as before.

``tests/faults/gpio_test_undriven.patch`` leaves gpio[9] undriven in test mode, and ``bench`` must
catch it as a ``[[fault]]`` of the sign-off configuration (it fails at 223,726.6 ns with
"test mode: gpio[9] follows the pull (0 then 1)").

``make gpio-netlist-check`` rebuilds release 1.3 from commit 10fbdb3 in a copy of that commit and
runs the test on its ECO netlist in the four-state simulator::

    mended: BENCH PASS
    pad_oe_off: ERROR at 223726.6 ns: test mode: gpio[7] follows the pull (0 then 1), not driven by the chip
    pad_oe_off: BENCH FAIL 1 errors in gpio
    release13_test: ERROR at 223882.1 ns: gpio[11:6] driven by the chip in test mode: got 0, expected 10
    gpio netlist check: PASS, the mended test passes and sees gpio[7] undriven

The second case binds ``tests/gpio_pad_oe_off.sv``, which forces the output enable of gpio[7]'s
pad cell off by its netlist name; the third runs release 1.3's own test, which fails as it did in
sign-off. The same three cases were also run by hand in Verilator on that netlist, with
sign-off's seeds and the all-ones start, with the same outcomes; the make target runs the
four-state simulator only.

The pending row for ``gatesim`` ``final/test=gpio`` was taken out (commit 884e91d) once the
mended test had passed on release 1.3's final netlist, because sign-off fails a row under which
nothing fails. Both whole runs of the new sources then passed the item: gate-level simulation 22
of 22, ``test=gpio`` on the final netlist among them.

Crosstalk on the static nets
----------------------------

Cause
~~~~~

The reset trees of release 1.3 were kept as built from the clock tree stage on, so that repair
could not take the core reset apart again, and repair, which otherwise buffers nets against
crosstalk, left them alone. The router's repair warned at each stage that switching neighbours
could move nets ahead of set or reset pins, and sign-off checks no noise.

``make noise-report`` is the project's own estimate. Each covered net is held by its driver
(its Liberty delay slope against load, over ln 2, on the side that holds the net) plus the largest
wire resistance to any node. Every neighbour switches at once, each with the edge that its own
driver gives at its own load, and the one-pole peaks are added as if aligned. Each term lies below
charge sharing and below R times the coupling over the edge time, so the sum bounds the lumped
model. A net fails where its peak reaches the static threshold of any pin that it drives, at any
corner. The kit's Liberty has no noise data, so the thresholds come from the kit's cell netlists
and models in ngspice: the steady deviation from the held level at which a flop's state flips, a
clock gate passes a pulse or a cell's output crosses half the supply. They lie between 0.519 and
0.562 V at the slow corner (the reset pin of ``sg13g2_sdfrbpq_1`` 0.540 V, the SCE pin of
``sg13g2_slgcp_1`` 0.540 V, a buffer input held high 0.519 to 0.536 V), 0.576 to 0.625 V at the
typical and 0.627 to 0.694 V at the fast corner. A steady threshold holds for a glitch of any
width, so it is conservative for short glitches.

On release 1.3's layout, rebuilt from 10fbdb3, with its sign-off run's parasitics, no covered net
was over its threshold:

=========  ======  ====  ===========  ======================================================
kind       nets    over  worst ratio  worst net
=========  ======  ====  ===========  ======================================================
reset      1,094   0     0.37         net11867 (buf_2, in the chain that buffered rst_n)
clock      1,446   0     0.18         clknet_leaf_5__00592_ (buf_1)
test_mode  59      0     0.31         net13130 (buf_2)
scan_en    1,127   0     0.69         net13471 (buf_1, into clock gates)
=========  ======  ====  ===========  ======================================================

The ten worst nets were all of scan_en, which repair had buffered as a network of single- and
double-strength cells (793 nets from the pad), with 40 to 52 % of their capacitance to
neighbours:

====  =========  ===================  ===========================================  =========  ========  ========================================  =====
rank  net        loads                length, layers (um)                          driver     coupling  largest neighbours (share of C)            ratio
====  =========  ===================  ===========================================  =========  ========  ========================================  =====
1     net13471   clock gates          494: Metal5 393, Metal4 65, Metal2 33        buf_1      52 %      net5285 10.4 %, net5793 8.5 %             0.69
2     net13528   flops                702: Metal5 323, Metal4 265, Metal2 60       buf_2      47 %      92 neighbours, each 4.4 % or less         0.67
3     net13454   flops                1,543: Metal4 653, Metal3 648, Metal5 220    buf_2      40 %      169 neighbours, each 3.5 % or less        0.65
4     net748     gates and flops      455: Metal5 247, Metal3 149, Metal4 43       buf_1      48 %      u_xmem_2.read_data[13] 7.9 %, [39] 5.4 %  0.63
5     net10403   buffers              538                                          inv_1      46 %      three nets of about 7 % each              0.59
6     net13398   gates and flops      495: Metal3 437                              buf_1      42 %      net6048 13.3 %, net6126 12.6 %            0.58
7     net10402   buffers              1,169: Metal5 535, Metal4 352                inv_1      33 %      178 neighbours, each 2.3 % or less        0.57
8     net668     buffers              483: Metal3 285                              inv_1      40 %      net9722 8.3 %, _01397_ 7.0 %              0.57
9     net13334   flops                339: Metal4 195                              buf_1      48 %      net1344 12.5 %, u_mac1.e1_dest[4] 8.1 %   0.57
10    net596     buffers              218                                          buf_1      44 %      _00644_ 9.1 %, _00660_ 5.7 %              0.56
====  =========  ===================  ===========================================  =========  ========  ========================================  =====

The router's warning named only its worst net, ``clknet_4_4_0__03439_`` at 0.81 of the supply in
the ECO. That net lies in the chip reset's tree (the reset synchronizer of ``u_clkrst``, 932 reset
pins), is driven by an ``sg13g2_inv_8``, runs 659 um (Metal3 620, Metal4 38) and has 116 fF, of
which 9.75 fF couples to neighbours. Charge sharing alone bounds it at 0.08 of the supply, and our
estimate gives 0.055 of the supply, 0.11 of its threshold. The router evidently uses another
coupling model, which it does not state, and it counted six nets whose names it does not give, so
its count serves as a cross-check only. The picture ``doc/images/reset_tree_release13.png`` shows
that tree with each net coloured by our estimate and the router's net marked; no net of it was over
the threshold.

The pattern behind both estimates is the same: weak drivers on long wires. rst_n reached the
synchronizers' reset pins through a chain of 27 cells from its pad, single-strength buffers and
four hold delay cells among them, test_mode ran 25 cells deep across the core, and scan_en's
network had 793 nets, driven mostly by ``buf_1`` and ``inv_1``.

Fix
~~~

- ``flow/cts.tcl``: the five reset trees are built of ``buf_8``, ``buf_16``, ``inv_8`` and
  ``inv_16`` alone, with no wire of a tree over 160 um. scan_en, test_mode and rst_n lose the
  buffers and inverters that synthesis and repair put on them, their loads are joined to the
  pad's net by polarity (test_mode's 11 inverted loads and rst_n's one behind a new ``inv_8``),
  and the tree builder builds a tree of the same cells on each. Their cells and inner nets are
  kept as built like the resets'. test_mode's tree is built before the clock trees and the other
  two after the reset trees (below).
- ``flow/eco.tcl``: the ECO runs in two rounds, the second on the first one's extracted result,
  and each round repairs slew, load and crosstalk once more after its timing repair. The first
  round's own slew buffers on rst_n's path had left one net flagged (below).
- ``flow/clock_leaves.tcl`` asks the noise estimate before it makes a clock leaf weaker.

After
~~~~~

``make noise-report`` on the release run's layout and parasitics (5,883 nets, the trees' new
nets among them) finds no net over its threshold:

=========  ======  ====  ===========  ===========  ============================================================
kind       nets    over  worst ratio  release 1.3  worst net
=========  ======  ====  ===========  ===========  ============================================================
reset      1,327   0     0.30         0.37         net12081 (buf_1, a leaf of the core reset tree that repair added)
clock      1,465   0     0.25         0.18         clknet_leaf_36__00530_ (buf_2, a leaf of clk behind the SPI mux)
test_mode  68      0     0.06         0.31         clknet_9_1_0__00532_ (inv_16)
scan_en    3,023   0     0.30         0.69         net25743 (dlygate4sd1_1, a hold delay cell on a leaf)
=========  ======  ====  ===========  ===========  ============================================================

The inner nets of every tree are now driven by 8- and 16-strength cells, and the worst nets are
leaves that repair left open: scan_en and rst_n leaves behind hold delay cells, which shift-mode
hold repair put there, and core reset leaves on single-strength buffers. The worst clock net rose
from 0.18 to 0.25; it is a leaf buffer of size 2 that the leaf balancing left as it was.

The router's count at each stage (``make crosstalk-warnings``, the last repair call of the stage
that judged crosstalk, with the worst share of the supply)::

    stage          release 1.3      release 1.4
    cts            13 (0.88)        0
    global_route   18 (0.95)        28 (0.83)
    eco            6 (0.81)         0

``make stage-figures`` on the release run, with the count as a column::

    stage                   setup func/mbist       setup shift              hold          power mW   flagged nets
    goal                           min 0.850         min 0.780         min 0.080         max 43.00
    clock trees                        0.973             0.677             0.081             38.60              0
    global routes                      0.542             0.770             0.075             38.87      28 (0.83)
    final, extracted                   0.823             0.799             0.025             38.92            n/a
    ECO, extracted                     0.985             0.834             0.101             38.99              0
    sign-off                           0.989             0.834             0.101             41.97

At global route the router flags 28 nets on its estimated parasitics and names only the worst,
``clknet_6_2_0__03439_``, a net of the chip reset's tree, at 0.83 of the supply; the clock tree stage's last repair and both ECO rounds, the latter on extracted
parasitics, found none. After the second ECO round the flow's own extracted setup, +0.985 ns, is
within 0.004 ns of sign-off's; the first round alone had come to +0.72 to +0.96 ns on the trial
layouts.

What the estimate leaves out:

- timing windows: neighbours that cannot switch together are counted as if they did;
- the neighbours' real activity: every neighbour switches, at the edge rate that its driver gives;
- delay noise: a switching neighbour's effect on the timing of a clock or data edge is not
  estimated, and sign-off's timing has none either;
- noise that a buffer passes on to the next net of a tree, and the distributed wire beyond the
  lumped model (the wire's whole resistance is added to the driver's to cover that in part);
- couplings that the extraction grounds (under 0.1 fF each); a run that counted each as a full
  0.1 fF raised the worst net of release 1.3 only from 0.34 to 0.36 of the supply;
- scan_en and test_mode are judged at their functional level (held low); test_mode's scan modes
  are not judged;
- SRAM clock pins and pad cells have no netlist in the kit, so they take the lowest simulated
  threshold of their corner.

Attempts
~~~~~~~~

Each attempt ran the flow from the clock tree stage on, in a scratch clone with uncommitted
changes, at 7 or 8 threads, but for the two release runs named. The counts are the router's at
global route and at the ECO, setup is the flow's own extracted timing at the slow corner after
the ECO, and the clk spread is the leaf balancing's at the fast corner before its moves.

==================================================================  ===========  =====  ========  ==================================
attempt                                                             count GR     ECO    setup ns  outcome
==================================================================  ===========  =====  ========  ==================================
reset trees of strong cells; scan_en and test_mode trees; twice     16 (1.00)    not    not run   test_mode's complement: one
the spacing on all their nets                                                    run              inv_16 driving 740 um
no tree wire over 320 um                                            19 (1.00)    0      +0.317    setup lost
no tree wire over 160 um                                            3 (0.74)     0      +0.948    kept
fitted wire values of release 1.3's final database                  13 (0.77)    1      +0.861    rst_n's chain flagged (0.63)
a second repair of slew, load and crosstalk in the ECO              14 (0.77)    1      +0.959    kept; the flagged net moved on
                                                                                                  along rst_n's chain
rst_n's tree from its pad                                           33 (0.90)    0      +0.724    kept; setup lost in the reroute
a higher price of period against area in the ECO's repair           33 (0.90)    0      +0.729    no gain, dropped
two ECO rounds                                                      33 (0.90)    0      +0.973    kept; clk spread 0.348 ns
twice the spacing on the inner nets of the trees alone              \-           \-     \-        overflow back to 826 edges, clk
                                                                                                  spread 0.230 ns, dropped
no spacing rule on the trees' nets (run ``full-14``, commit         31 (0.83)    0      +0.986    clk spread 0.164 ns, 0.148 ns
35ca261)                                                                                          after the balancing; tdm_bclk and
                                                                                                  spi_sclk skew missed
the three port trees before the clock trees (commit c79ef19,        \-           \-     \-        clk spread 0.206 ns; stopped in
stopped in the leaf balancing)                                                                    the balancing
test_mode's tree alone before the clock trees, up to 48 rounds of   31 (0.83)    0      +0.985    released; clk spread 0.219 ns,
balancing (run ``full-15``, commit c2cae2a)                                                       0.195 ns after the balancing
the test clock muxes' select pins taken off test_mode's tree        \-           \-     \-        tdm_bclk 0.078 and spi_sclk 0.042
while it is built, all three port trees after the resets                                          ns on placement; clk spread 0.193
                                                                                                  ns, not taken further
test_mode's tree after the others with the clock trees' options     \-           \-     \-        tdm_bclk 0.239 ns on placement,
                                                                                                  dropped
==================================================================  ===========  =====  ========  ==================================

The spacing rule on every net of the trees took 1,474 nets and raised the global router's
overflow from 924 gcell edges (1,715 tracks) in release 1.3 to 4,136 edges (6,102 tracks). clk's
host capture trunk then lost its own rule in the crowded places, and its latest sinks came 0.18 ns
later at the fast corner. With the default rule on the trees' nets the overflow is 964 edges
(1,823 tracks) and the strong drivers alone keep every net far under its threshold. A sign-off run
of timing, power and electrical rules (``--only``) on the trial layout with two ECO rounds gave
setup +0.978 ns in func and +0.804 ns in shift and hold +0.100 ns.

Held from release 1.3
---------------------

Each figure is from the release run or the own checks on its layout, against release 1.3's
(``full-13``) and the bound:

================================================  ====================  ===========  ===========  ======
figure                                            bound                 release 1.3  release 1.4  result
================================================  ====================  ===========  ===========  ======
setup, func and mbist, slow corner                >= +0.85 ns (goal)    +0.998 ns    +0.989 ns    met
setup, shift, slow corner                         >= +0.78 ns (goal)    +0.826 ns    +0.834 ns    met
hold, all modes and corners                       >= +0.08 ns (goal)    +0.101 ns    +0.101 ns    met
power, typical corner, peak workload              <= 43.0 mW (goal)     41.97 mW     41.97 mW     met
clk skew, slow corner, func, mbist and shift      <= 0.35 ns            0.251 ns     0.331 ns     met
clk skew, fast corner, func, mbist and shift      <= 0.15 ns            0.143 ns     0.199 ns     missed
tdm_bclk skew, slow corner                        <= 0.130 ns           0.078 ns     0.084 ns     met
spi_sclk skew, slow corner                        <= 0.057 ns           0.050 ns     0.052 ns     met
largest clk insertion, slow corner                <= 2.721 ns           2.513 ns     2.632 ns     met
clk network power, typical corner                 <= 4.94 mW            4.726 mW     4.563 mW     met
excepted_endpoints                                no growth             4,890        4,890        met
spare clusters, worst distance                    <= 200 um             177.6 um     177.6 um     met
spare clusters at the transmitter                 >= 2                  4            4            met
static IR drop, typical, worst rail               <= 1.6 %              0.107 %      0.130 %      met
supply EM, typical, worst ratio                   < 1                   0.59         0.57         met
static IR drop, fast, slow, BIST, worst rail      <= 1.6 %              0.109 %      0.133 %      met
supply EM, fast, slow, BIST, worst ratio          < 1                   0.69         0.67         met
leakage at 125 C within the IR and EM room        within                39.60 mA     39.59 mA     met
DRC, LVS                                          clean                 clean        clean        met
================================================  ====================  ===========  ===========  ======

The constraints, the die, the core outline, the pad ring, the macro placement and the 53 % start
are release 1.3's (floorplan check: 53.02 % at the floorplan). Decap cells go in before detailed
routing as before (2.189 nF in 65,427 cells, against 2.345 nF in 69,861, since the trees took
some of their sites), and DRC stays clean. Each spare cluster keeps its antenna diode, and
clusters 00 and 01 are the two seeded at the transmitter. The views, the pad list and the
integration notes come from the release layout, and the integration notes give the noise
estimate's method and limits.

Clock leaf balancing
~~~~~~~~~~~~~~~~~~~~

The balancing now judges func and shift at the slow and the fast corner. On the release run's
final database it found clk at 0.325 ns (slow) and 0.219 ns (fast) in both modes, and made 43
moves in its 48 rounds: 24 leaf buffers of size 2 made size 1 and 19 buffers of size 2 put ahead of
leaves. No test clock mux needed delay on its clk leg, because the mux-fed sinks were not the
earliest in shift at either corner. Before each of the 24 downsizings the noise estimate judged the
leaf with the smaller driver; the worst such leaf came to 0.047 of its threshold, and none was
refused. Four moves were refused because they did not narrow the spread. The fast spread ended at
0.195 ns, over the 0.15 ns target (Status in the README): the latest sinks are the host capture
gate's, whose first net lost its trunk rule in global routing, and the balancing can only delay
early sinks.

``make clock-tree-report`` on the release run's layout and parasitics::

    clock     mode   corner  sinks  ins min  ins max   skew levels   buf/inv  gates  muxes
    clk       func   slow     3545    2.301    2.632  0.331     12    1123/0     94      0
    tdm_bclk  func   slow      485    1.716    1.800  0.084     10     171/0     13      1
    spi_sclk  func   slow      301    1.347    1.399  0.052      7      56/0      0      1
    clk       func   fast     3545    0.948    1.147  0.199     12    1123/0     94      0
    clk       shift  slow     4331    2.301    2.632  0.331     12    1348/0    107      2
    clk       shift  fast     4331    0.948    1.147  0.199     12    1348/0    107      2
    clock      cells  power mW  share %
    clk         1218     4.563    10.87
    tdm_bclk     186     0.074     0.18
    clocks      1462     4.637    11.05

mbist equals func. In ``full-14`` the port trees were built after the clock trees, and test_mode's
tree builder, whose sinks included the test clock muxes' select pins, rebuilt the TDM and SPI
trees behind the muxes with the static trees' cells: tdm_bclk 0.220 ns and spi_sclk 0.104 ns,
while clk came to 0.228 ns slow and 0.148 ns fast. Built first, test_mode's tree leaves those
trees to the clock tree builder (0.084 and 0.052 ns), but the routed clk tree came out with its
host capture branch 0.16 ns later.

Wire values
~~~~~~~~~~~

``make wire-fit`` fitted the capacitance per um of Metal2 to Metal5 again on release 1.3's final
database, rebuilt from 10fbdb3 (19,893 signal nets over 20 um), and ``flow/wire_rc.tcl`` takes
the new values. The residual of a layer is the RMS error of the nets with over 70 % of their wire
on it:

=========  ==============  ==============  ======  ============  =============
layer      fitted (pF/um)  before (pF/um)  nets    RMS, fitted   RMS, before
=========  ==============  ==============  ======  ============  =============
Metal2     2.02E-04        2.19E-04        1,752   38.3 %        45.5 %
Metal3     1.91E-04        1.69E-04        4,267   18.9 %        19.9 %
Metal4     1.93E-04        1.81E-04        1,305   31.9 %        28.6 %
Metal5     1.55E-04        1.56E-04        825     21.4 %        21.5 %
all nets                                   19,893  22.9 %        23.9 %
=========  ==============  ==============  ======  ============  =============

Coupling is 38 % of the fitted nets' capacitance and depends on each net's neighbours, so a
single net's error stays large; fitted to the ground part alone the same nets would leave 14 %.
On release 1.4's own final database the values in the flow leave 22.5 % RMS error over 18,997
nets (``make wire-fit`` in the release run), and a fit on that database would leave 22.9 %; the
fit minimizes the absolute error, which the long nets dominate.

Not met and listed
------------------

- clk's skew at the fast corner, 0.199 ns against 0.15 ns, is missed (above, and the README's
  Status). The first run of these sources met it at 0.148 ns but missed the tdm_bclk and spi_sclk
  targets; with the port tree order that mends those, the router dropped the trunk rule on the
  host capture gate's first net, and that branch came 0.16 ns later. Not tried: keeping that rule
  through global routing, or a balancing move that speeds up the latest branch.
- The router still flags 28 nets at global route on its estimated parasitics (worst 0.83 of the
  supply); it flags none at the ECO, where the target is judged.
- The estimate's worst nets are leaves that repair left open (hold delay cells on scan_en and rst_n
  leaves, single-strength buffers on core reset leaves), at 0.30 of their threshold.
- The estimate leaves out what is listed above, and its thresholds are steady levels from our own
  ngspice runs of the kit's cell netlists; SRAM and pad pins take the lowest threshold of their
  corner. No other noise analysis was run.
- The gpio test's in-cycle check assumes that chain ends change only at clk edges and settle
  within 1.06 ns, which the zero-delay gate-level runs hold; ``make gpio-netlist-check`` runs the
  four-state simulator, and the Verilator runs of its three cases were made by hand.
- The wire values were fitted on release 1.3's final database and not again on release 1.4's.
- The trees of strong cells, the two ECO rounds and the leaf balancing's 19 delay cells come with
  more cells: standard-cell area 687,453 um2 against 631,400 um2, not split by cause.
- The trial layouts that chose the fixes (Attempts) were built in scratch clones from uncommitted
  states and are not in the run table.
