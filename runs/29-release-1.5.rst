Release 1.5: the area of release 1.4 taken back, with root delays, static trees sized by need and clk's trunk rule kept (full-16)
==================================================================================================================================

Release 1.5 is commit ef6302e, a base-layer revision of release 1.4 (commit c2cae2a). The RTL,
the constraints, the die, the core outline, the macro placement, the pad ring and the starting
utilization of 53 % are release 1.4's. The testbench and the model are locked whole again, as
release 1.4 has them.

Release run
-----------

The release run ``full-16`` (run 53) is ``make signoff SIGNOFF_ARGS=--record THREADS=8
RUN_NAME=full-16`` in a fresh clone of ef6302e beside the checkout, with an empty build folder::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

Release 1.5 is not signed off: the one open check is the pad capacitance row of
``signoff/pending``, as in every release. The goals passed 9 of 9, the new one on
``cell_area_um2`` among them (626,980 um2). ``excepted_endpoints`` is 4,890, as in release 1.4,
and ``runs/signoff.csv`` holds this run's figures. Every own check of ``make signoff`` passed on
the same layout, the rebuilds of releases 1.3 and 1.4 inside its build folder among them.

Two earlier starts came before it. One at commit 914ca74 was stopped at the clock leaf stage,
before any sign-off check, to take in the path sizing of the router's named nets (below). The
whole run at commit ba17c54 (run 52) ended with the same verdict, and its clock tree report showed
spi_sclk's skew at 0.066 ns, which led to the spi_sclk session of the clock leaf balancing in
ef6302e. Its own checks were not all valid: ``make area-report`` refused the root delay cells,
which no class named yet, and the rebuild of release 1.4 inside its build folder was stopped by
a kill aimed at a trial's processes, so ``static-tree-rule`` and ``area-report`` failed there.

Where the area went
-------------------

``make area-report`` rebuilt release 1.3 (10fbdb3) and release 1.4 (c2cae2a) from their commits
and classed every standard cell of their final, first-ECO and ECO databases. Both rebuilds gave
the release runs' ECO DEFs byte for byte (SHA-256 0317928511fb... and 45afabcc52ee...), and each
ECO total equals the ``cell_area_um2`` of a sign-off placement run on the same database. A count
of cells by master on the two ECO DEFs came first (dlygate4sd3_1 360 to 2,017 cells, inv_8 404 to
1,817); the class tables came from the report while the first trials ran. ECO databases, cells
and um2:

============================================  ==============  ==============  ========
class                                         release 1.3     release 1.4     change
============================================  ==============  ==============  ========
synthesized logic, at synthesized masters     26,521 494,471  26,453 493,764  -707
setup repair: buffers                         5,976 42,907    5,696 43,489    +582
setup repair: rebuilt gates                   919 8,836       1,151 11,514    +2,678
resizing of synthesized cells                 2,268           3,048           +780
electrical repair: buffers                    1,925 15,370    1,544 12,430    -2,940
hold: scan_en                                 11 178          2,022 31,037    +30,859
hold: rst_n                                   5 82            125 1,989       +1,907
hold: data                                    1,191 12,238    1,204 12,637    +399
tree: clk, tdm_bclk, spi_sclk                 1,331 20,098    1,331 18,124    -1,974
tree: the five reset trees                    808 12,562      841 16,032      +3,470
tree: scan_en, test_mode, rst_n               none            1,098 20,820    +20,820
clock leaf balancing                          none            19 172          +172
spares, ties, antenna diodes                  2,087 22,390    2,088 22,396    +6
total                                         40,774 631,400  43,572 687,453  +56,053
decap (apart)                                 845,955         790,129
fill (apart)                                  50,883          50,656
============================================  ==============  ==============  ========

Two causes make up nine tenths of the growth. Hold repair in shift put 2,022 cells, 1,552 of them
dlygate4sd3_1, ahead of the scan-enable pins of flops and clock gates, where scan_en's new tree
of strong cells left the hold of paths from the pad short against the tester's minimum input
delay of 0. And the new trees of scan_en, test_mode and rst_n were built of size 8 and 16 cells
throughout, 853 of them inv_8. The two ECO rounds of release 1.4 added 427 of the scan_en hold
cells, 307 of them in the first round, after the clock leaf balancing had delayed early clk
sinks.

Release 1.5, ECO database of full-16 (``make area-report``, the table of this layout):

============================================  ==============  ==============  ========
class                                         release 1.4     release 1.5     change
============================================  ==============  ==============  ========
synthesized logic, at synthesized masters     26,453 493,764  26,477 494,025  +261
setup repair: buffers                         5,696 43,489    5,230 38,639    -4,850
setup repair: rebuilt gates                   1,151 11,514    1,078 10,367    -1,147
resizing of synthesized cells                 3,048           2,462           -586
electrical repair: buffers                    1,544 12,430    1,467 11,848    -582
hold: scan_en                                 2,022 31,037    none            -31,037
hold: rst_n                                   125 1,989       none            -1,989
hold: data                                    1,204 12,637    792 9,166       -3,471
tree: clk, tdm_bclk, spi_sclk                 1,331 18,124    1,331 18,155    +31
tree: the five reset trees                    841 16,032      841 8,456       -7,576
tree: scan_en, test_mode, rst_n               1,098 20,820    1,086 11,356    -9,464
root delay: scan_en and rst_n                 none            5 78            +78
clock leaf balancing                          19 172          4 36            -136
spares, ties, antenna diodes                  2,088 22,396    2,087 22,390    -6
total                                         43,572 687,453  40,398 626,980  -60,473
decap (apart)                                 790,129         848,882
fill (apart)                                  50,656          52,376
============================================  ==============  ==============  ========

The first ECO round added 241 cells (2,495 um2), 237 of them hold cells on data paths, and the
second 11 (79 um2). The area is 4,420 um2 under release 1.3's 631,400 um2. Against release 1.3 the
static trees take 7,250 um2 more (scan_en, test_mode and rst_n had no trees there), and setup
repair, hold on data paths and the clock trees take less.

Root delay for scan_en and rst_n
--------------------------------

The hold of scan_en's and rst_n's leaves in shift is now met once, at the root of each tree on
the pad side (``flow/root_delay.tcl``). The clock tree stage flattens the old buffers, puts a
single dlygate4sd1_1 between the pad's core-side net and the net that the tree is built for, and
after the trees are timed grows the chain: the cell nearest the pad is sized up through
dlygate4sd2_1 and dlygate4sd3_1, and then a new cell goes in at the pad, until the worst hold of
the paths from the pad is 0.3 ns in shift at both corners. The aim covers the ECO's hold margin of
0.1 ns, the 0.05 ns that routing took from these leaves in release 1.4 (+0.075 ns at global route,
+0.025 ns on the final database) and the clock leaf balancing, which delays early clk sinks after
the clock tree stage. The walk that keeps the trees as built passes through the delay cells, the
chain is made after the flattening, and the leaf nets of both trees are kept as well, so no
repair can put a cell on them. Each ECO round reads the leaves' hold on its extracted input, after
the clock leaf balancing, and may only size the chain's cells up to an aim of 0.12 ns.

The chains of the release run, from the clock tree stage's log and each ECO round's, shift hold from
the pad and the setup from the pad in shift at the slow corner:

==========  ============================================  =========================  ==========================
tree        chain                                         hold, CTS / eco_1 / eco    setup, CTS before / after
==========  ============================================  =========================  ==========================
scan_en     dlygate4sd1_1, dlygate4sd3_1                  +0.334 / +0.199 / +0.200   19.942 / 19.304 ns
rst_n       dlygate4sd1_1, dlygate4sd3_1, dlygate4sd3_1   +0.330 / +0.284 / +0.285   17.244 / 16.057 ns
==========  ============================================  =========================  ==========================

The CTS figures are on placement estimates, the ECO figures on the extracted database after the
clock leaf balancing. Hold from the pad was +0.100 ns (scan_en) and -0.267 ns (rst_n) with the
single starting cell. Neither ECO round had to size a chain up, since both stayed over 0.12 ns.
The "before" setup figure already holds the starting dlygate4sd1_1; the whole chain takes about
0.8 ns (scan_en) and 1.4 ns (rst_n) at the slow corner, from the 19 and 16 ns that shift leaves on
these paths, and shift's worst setup path (spi_cs_n to spi_miso, +0.823 ns) does not pass them.
The area report counts no hold cell on a scan_en or rst_n leaf in any of the three databases
(release 1.4: 2,022 and 125), and the chains' five cells take 78 um2. Recovery and removal of
every synchronized reset are met in every mode at both corners (sign-off's slack check, 63 of 63
items).

``constraints/tester.sdc`` is unchanged, with its minimum input delay of 0.

Static trees sized by need
--------------------------

The trees are still built by the tree builder with no wire over 160 um, and each of their buffers
and inverters then takes a size from ``flow/static_tree_sizes.tcl``, which ``make
static-tree-rule`` derives from release 1.4's 1,925 extracted tree nets (run full-15, rebuilt
from c2cae2a, with the sign-off parasitics of a ``--only parasitics`` run on it):

- inner nets, which drive other tree cells: every net of a row stays under 0.3 of its threshold
  with its coupling scaled to the 95th percentile per um of the tree nets (0.042 fF/um, against
  a median of 0.007), and nets over 200 um take 8 at least. Rows: up to 20 um size 2, up to 200
  um size 4, up to 240 um size 8, up to 325 um 8 for loads to 34 fF and 16 above.
- leaf nets: the smallest size, 2 at least, that keeps 97 % of a length class under 0.15 of its
  threshold with its own coupling. All three classes (to 100, 200 and 400 um) take size 2. On
  release 1.4, 2 of 1,114 leaf nets would be over 0.15 at size 2, and none over 0.5.

scan_en and test_mode are judged at both levels, with the drive of the level that each net holds
(``make noise-report`` now does the same). The thresholds that release 1.4's table lacks at the
other level (six pins) take the functional level's, as the generated file says.

On the release layout the clock tree stage sized the 1,953 tree cells to buf_2 23, buf_4 190,
buf_8 28, buf_16 19, inv_2 1,138, inv_4 501, inv_8 26 and inv_16 28. The trees of the five
resets, scan_en, test_mode and rst_n take 19,812 um2 on the ECO database against 36,852 um2 in
release 1.4 (area report).

The first ECO round then enlarges the tree drivers of ``$(BUILD)/tree_drivers.txt``: those of
tree nets over 0.5 of their threshold on the final database (none in this run), and those that the
router's crosstalk check names. That check names only its worst net, and only the first check of a
session of the router judges anything (a second one in the same session flagged none of the 39 nets that
the first had flagged), so each session reads the final database, applies the sizings so far,
asks once, and sizes up the named net's driver by one step and every driver above it in its tree
to 8 at least. make repeats it until nothing is flagged or nothing on the named path can grow.

On the release run's final database no tree net was over half its threshold, and the router's check
flagged 39 nets in its first session (worst ``clknet_10_1_0_rst_n_root``, an inv_4 on 157 um, at
1.00 of the supply). 66 sizings left 5 flagged, worst ``clknet_leaf_0__00533__inverted`` at 0.74,
the one leaf of rst_n's complement tree, into the B1 pin of ``_20995_``, the a21oi that gives the
core reset synchronizer's first stage its reset with test_mode; every driver on its path
up to the root delay was already at its largest size or 8. The ECO's own session on the ECO
database counts the same 5 at 0.74. The sizings took about 510 um2 in a trial of the same flow.
Our estimate does not cover that net: it walks back from reset pins through buffers and
inverters only, and stops at that gate.

clk's trunk rule
----------------

Record 28 put clk's late host capture branch down to the router dropping the trunk rule of
``clknet_0__00541_`` at global route. That was wrong: the message is in the global route log of
run full-14 (commit 35ca261), whose clk fast skew was 0.148 ns, and full-15's logs hold none.
``make trunk-rule-drops`` (in ``tools/``) now counts such drops on clock nets for each stage.
What made full-15's branch late is the route of that net: 2,488 um on Metal3 and Metal4 against
1,777 um in release 1.3, with the same pins and the rule kept, for a 1,619 um bounding box. The
stage from the branch's buf_16 to the buf_8 over the lower cluster took 0.30 ns at the fast corner
against 0.14 ns in release 1.3, and the 48 flops there were the chip's latest at 1.147 ns.

Two changes went in:

- the trunk nets get a length bound at global routing (``tools/hooks/global_route.tcl``), which
  the router routes first and moves last in congestion. In the three trial layouts with it the
  net was routed 1,773 to 1,807 um, but the trees changed too, so the bound's own share is not
  known, and it did not keep the rule from being dropped in one of them.
- Metal3's global routing adjustment is 0.4 instead of 0.5. Trial global routes on the clock tree
  databases of three trial layouts dropped the rule of ``clknet_0__00541_`` in one of them at 0.5
  (838 gcell edges over capacity) and in none at 0.45 or 0.4 (656 edges at 0.4). The congestion
  report's first entries lie at about (965, 857) um among the X memories' read data nets, on the
  way from the gate to the lower cluster.

The gate was not cloned and ``host_rdata``'s flops were not grouped, so equivalence and the
floorplan document are unchanged by this fix.

On the release layout no clock net lost its rule in any stage (``make trunk-rule-drops``: global
route, detailed route and both ECO rounds 0). ``clknet_0__00541_`` is routed 1,783 um on Metal3
and Metal4 (release 1.3 1,777 um, release 1.4 2,488 um). The host capture branch now spreads
0.027 ns at the fast corner with 0.367 ns of latency (release 1.4: 0.152 and 0.531 ns), and its
latest sink arrives at 0.962 ns against the chip's 1.061 ns.

Attempts
--------

Each attempt ran the flow from release 1.4's detailed placement (the same bytes as full-15's) in
its own build folder, 8 threads.

=====  ==========================================================  ============  =======  =============================================
trial  flow                                                        cell area     router   outcome
=====  ==========================================================  ============  =======  =============================================
1      root delay, the rule's inner rows for every net, trunk      635,985 um2   39 (*)   hold cells still on 240 scan-enable pins
       length bound                                                                       (3,649 um2), put there by hold repair on
                                                                                          the global routes; fast spread 0.140 ns
1a     router's named net sized up alone, one session at a time    (on 1)        32 left  the named net stays flagged at size 16
1b     blanket sizes on trial 1's final database, one session      (on 1)        6 to 15  inner nets over 60/100/150 um to 8: 6/10/15
       each                                                                               flagged; every inner net to 8: 6, +7,603 um2
2      trial 1 with scan_en's and rst_n's leaf nets kept           633,307 um2   39       no hold cell on a scan_en or rst_n leaf;
                                                                                          over the 631,400 um2 goal
3      trial 2 with leaf rows of size 2                            629,386 um2   40       the router dropped the trunk rule of
                                                                                          ``clknet_0__00541_`` at global route
4      trial 3 with Metal3 at 0.4                                  626,565 um2   40       no drop; setup +0.995 / +0.822 ns, hold
                                                                                          +0.102 ns; clk fast spread 0.153 ns on the
                                                                                          final database, 0.139 ns after balancing
4a     sizes on trial 4's final database by depth, one session     (on 4)        3 to 31  drivers within 5/10/15/20/25 levels of the
       each                                                                               root to 8: 31/21/16/14/12 flagged for
                                                                                          343/898/2,475/4,868/7,350 um2; all inner to
                                                                                          8: 3 for 7,468 um2; every tree cell to 8: 3
4b     the named net's driver one step and its path to 8, one      (on 4)        5 left   66 sizings, 510 um2; the flow's rule
       session at a time
=====  ==========================================================  ============  =======  =============================================

The router column is its count in a session of its own on the ECO database; (*) is the first
check of the second ECO round, on the first round's database, since trial 1 had no such session
yet. The cell areas are of the ECO DEF, with fill and decap left out.

Stage figures
-------------

``make stage-figures`` on the release run (setup at the slow corner and hold in ns, power at the
typical corner on placement estimates in mW; the router's count as the stage figures take it, and
the clock nets whose trunk rule the router dropped)::

    stage                setup func/mbist  setup shift    hold   power mW  flagged nets  trunk drops
    goal                        min 0.850    min 0.780  min 0.080  max 43.00
    clock trees                     0.972        0.677    0.081     38.63     37 (1.00)          n/a
    global routes                   0.485        0.775    0.084     38.80     93 (1.00)            0
    final, extracted                0.590        0.800    0.063     38.85           n/a            0
    ECO, extracted                  1.000        0.822    0.102     38.86      5 (0.74)        0 / 0
    sign-off                        1.003        0.823    0.102     41.81

Read the same way, release 1.4's logs give 1, 28 and 0 flagged nets at the same stages, with its
trees of size 8 and 16 (its ECO had no session of its own, so its figure is the first check of
each ECO round, and both found none). Release 1.3's record gives 13, 18 and 6 by the older
reading, the last call of each stage.

Targets
-------

Figures from full-16 and its own checks, and from the corner runs slow-7, fast-8 and bist-10 and
``make leakage-125c`` on the same layout in a second clone of ef6302e:

============================================  ==========================  ======================  ======================  ======
figure                                        bound                       release 1.4             release 1.5             result
============================================  ==========================  ======================  ======================  ======
cell_area_um2                                 <= 631,400 um2              687,453                 626,980                 met
clk skew, slow / fast, every mode             <= 0.35 / 0.15 ns           0.331 / 0.199           0.214 / 0.137           met
tdm_bclk skew, slow / fast                    <= 0.130 ns                 0.084 / 0.043           0.079 / 0.041           met
spi_sclk skew, slow / fast                    <= 0.057 ns                 0.052 / 0.044           0.060 / 0.052           missed
largest clk insertion, slow                   <= 2.721 ns                 2.632                   2.464                   met
clk network power                             <= 4.94 mW                  4.563                   4.507                   met
noise estimate, worst ratio, both levels      <= 0.5                      0.31                    0.30                    met
router's crosstalk count, ECO                 0                           0                       5 (0.74)                missed
trunk rules dropped, every stage              0                           0                       0                       met
setup func / mbist, slow                      >= +0.85 ns                 +0.989                  +1.003                  met
setup shift, slow                             >= +0.78 ns                 +0.834                  +0.823                  met
hold, every mode and corner                   >= +0.08 ns                 +0.101                  +0.102                  met
power, typical                                <= 43.0 mW                  41.97                   41.81                   met
IR drop, worst rail, typical / fast / slow    <= 1.6 %                    0.130 / 0.133 / 0.133   0.102 / 0.101 / 0.106   met
IR drop, memory BIST pass 0                   <= 1.6 %                    0.058                   0.064                   met
supply EM, typical / fast / slow / BIST       < 1                         0.57 / 0.67 / 0.53 /    0.55 / 0.64 / 0.51 /    met
                                                                          0.38                    0.36
leakage at 125 C, 1.08 V                      within the IR and EM room   0.069 mW, 0.104 mA at   0.062 mW, 0.099 mA at   met
                                                                          1.32 V                  1.32 V
spares: worst distance, transmitter clusters  <= 200 um, >= 2             177.6 um, 4             173.9 um, 4             met
decap before detailed routing, DRC            clean                       0 markers               0 markers               met
LVS                                           clean                       27 of 27                27 of 27                met
============================================  ==========================  ======================  ======================  ======

Power went from 41.97 to 41.81 mW at the typical corner, and leakage at 125 C from 0.069 to
0.062 mW (0.104 to 0.099 mA at 1.32 V). Decap cells went in before detailed routing as before:
2.351 nF in 70,400 cells (release 1.4: 2.189 nF in 65,427). Every own check of ``make signoff``
passed with its bad inputs, and the views, the pad list and the integration notes were made again
from this layout. The constraints, die, core outline, macro placement, pad ring and the 53 % start
are release 1.4's (the floorplan check gives 53.02 %).

Not met and listed
------------------

- The router's crosstalk count at the ECO is 5, worst 0.74 of the supply on
  ``clknet_leaf_0__00533__inverted``, against a target of 0. Attempts: the named driver alone one
  step at a time (trial 1a, 32 left), blanket sizes by length and by depth (trials 1b and 4a, 3 at
  best, with every inner tree net's driver at size 8 for 7,468 um2 more, which would break the
  area goal), and
  the named driver with its path to 8 (trial 4b, the flow's, 5 left). What limits it: the check
  names one net a session and gives no figures, and on the remaining net every driver between the
  root delay and the gate is at its largest size or 8. Our estimate does not cover that net
  (above). Release 1.4's trees of size 8 and 16 gave 0 at the ECO.
- spi_sclk's skew at the slow corner is 0.060 ns against 0.057 ns (0.052 ns at the fast corner,
  met; release 1.4 0.052 and 0.044 ns). The trial layouts gave 0.075, 0.063 and 0.065 ns before
  any balancing, so it moves with routing. Attempts on the trial of the release flow, each in
  the spi_sclk session of the clock leaf balancing: the leaf moves as for clk (delay cells on the SPI clock
  mux's leg, which all 301 sinks lie behind, delayed every sink alike, and all 48 moves were left
  out at the end), the leaf moves
  without the mux leg (0.064 ns; the smallest delay cell, a buf_1, took a leaf's registers past
  the latest), and upsizing above the latest sinks, from the leaf up (0.061 ns on the final
  database, 0.060 ns after the ECO). What limits it: the earliest sinks need 3 ps of delay to meet
  the target and 13 ps to meet the session's bound, finer than any delay cell of the kit, and
  larger buffers above the latest ones no longer narrowed the spread.
- The noise estimate stops at logic gates when it walks back from reset pins, so nets ahead of a
  reset pin through a gate, such as rst_n's complement leaf above, are not judged. Its other limits
  stand as record 28 gives them (timing windows, real activity, delay noise, couplings under
  0.1 fF, steady thresholds).
- The worst net of the estimate (0.30, ``net11871``) is a buf_1 that electrical repair put on a
  core reset leaf, open to repair as every reset tree leaf is.
- The tree drivers list is remade when its inputs' dates change, not their content; in a later
  make on full-16's folder it ran again and gave the same 66 lines, and the ECO did not run again.
- The static tree rule takes release 1.4's nets; it was not derived again on release 1.5's layout.
  The wire values are not fitted again on release 1.4's or 1.5's database.
- The leaf nets of scan_en and rst_n are kept as built, so repair cannot mend their slew or
  capacitance; the sign-off electrical check found none over its limits.
