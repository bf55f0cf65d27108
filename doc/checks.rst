Checks beside sign-off
======================

After synthesis the layout changes the netlist three times: every flip-flop is swapped for its
scan twin, six scan chains are stitched after global placement, and repair adds buffers and
resizes cells. The sign-off command compares and simulates the final netlist, but it neither
traces the scan chains nor looks for unknown values after reset. The four checks below cover
that, on the RTL and on netlists written from the layout databases. Each is a make target, and
each fails on a fault, a missing input or a run that ends without its verdict.

==================  ==============================================  =================  ==========
Target              Checks                                          Runs on            Time
==================  ==============================================  =================  ==========
``equiv``           the netlist is equal to the RTL                 placed netlist     about 6 s
``reset-xcheck``    no output pad is unknown in or after reset      RTL and netlists   about 2 s
``scan-sim``        shift, capture and unload through all chains    placed netlist     about 5 s
``scan-report``     chain lengths within 5%, no chain ends on a     placed database    about 2 s
                    synchronizer's first stage
==================  ==============================================  =================  ==========

The table gives the defaults, which ``make ci`` uses. ``make signoff`` runs the same four on
the layout that ``LAYOUT`` names (``build/algieba/eco``, the signed-off stage) and its netlist
once the sign-off run has finished, together with the memory BIST fault case, the test-mode
change in reset, the test_mode path, the floorplan check, the clock trunk width check, the
spare-cell check with its bad input, ``supply-em`` and the IR report on the run's own currents,
the clock tree report, the worst paths, the decap capacitance, the spare picture, the transmit
rule's held run (see Transmit rule), the race benches with their mutants, and the hand-off views
with their checks. ``make ci`` also runs the race benches and their mutants, and ``RESULTS``
moves the work folders and reports elsewhere.

Netlists of layout databases are written to ``build/algieba/netlists/`` with the bond pads,
pad corners and pad fillers left out, because they have no logic and no Liberty view. The
tools behind each step are listed in ``tools/README.rst``.

Equivalence
-----------

``make equiv`` proves the netlist of detailed placement (``EQUIV_NETLIST``) equal to the RTL.
This is the netlist after scan stitching and repair, so it holds everything that the flow
changes through placement. The proof runs in a fresh folder, ``build/algieba/equiv``, which
keeps the job, its inputs and the report.

Registers are compared from any power-up state of the netlist, each matched by some state of
the RTL, and an unknown value in the RTL must be matched whatever it holds. All three clocks
are listed. Because there are several, pulses on clocks and resets are not looked for, and
crossings are left to the sign-off command. ``scan_en`` is held low, so the scan inputs of the
flops are not compared. In the RTL the scan chain ends are buffers tied low, and in a copy of
the netlist they are tied low again, so that ``gpio[11:6]`` can be compared with ``test_mode``
free. The check therefore covers the test-mode clock multiplexers and reset bypass, but not
the chains themselves, which ``scan-sim`` covers.

Two details of the setup are worth knowing. Both sides are wrapped in ``algieba_equiv``
(``tools/equiv_top.v``), which gives each GPIO pad a port of its own, because the reference
writer takes no inout port that is one bit of a vector. The I/O library is read from a copy
without its ``pad_cell`` marks. The prover takes a marked pad as a black box, so a held input
would stop at its pad and the scan flops would see a free ``scan_en``. The SRAMs and the
bidirectional GPIO pads stay black boxes and are compared at their pins.

The spare cells drive nothing, so the proof has no compare point in them. Their 104 flops are
stores of the netlist that nothing reads, and on release 1.3's layout the job reports 4,522 stores
in the netlist against 4,430 in the RTL's reference, with every compare point proved.

Reset simulation
----------------

``make reset-xcheck`` runs ``tests/reset_xcheck_tb.sv`` in four states on the RTL and on each
netlist in ``XCHECK_NETLISTS``: the synthesized one, the placed one, and the final one once
``build/algieba/final/algieba.odb`` exists. Cells, pads and SRAMs use the kit's own Verilog
models without timing. The testbench starts every register and SRAM word unknown, drives
``rst_n`` low for 16 periods of ``clk`` (118 MHz) with ``tdm_bclk`` (12.288 MHz) running, and
releases it for another 400 periods. SPI stays idle with ``spi_cs_n`` high, GPIO pins have weak
pull-downs, and ``test_mode`` and ``scan_en`` are low.

At every falling edge of ``clk`` in and after reset it checks:

* ``core_run``, ``spi_irq``, ``tdm_dout[3:0]`` and ``gpio[11:0]`` are 0 or 1, and ``spi_miso``
  is 0, 1 or z
* the level and enable that the core drives into every output pad (19 pads) are known,
  through a checker bound into each pad cell, so the GPIO directions and levels are covered
  even where the pin is an input

The pad checkers count their samples, so a bind that matched no pad fails the run. The check
leaves out SPI transfers and test mode. It never clears the core and TDM reset bits, which chip
reset sets, so it says nothing about a core that runs from unknown SRAM contents.

Scan simulation
---------------

``make scan-sim`` simulates the placed netlist (``SCAN_NETLIST``) in test mode with ``scan_en``
high and ``clk`` at 25 MHz. The order of each chain is read from the layout database
(``SCAN_DB``) by ``scripts/scan_order.tcl``, which follows each chain from its scan-in buffer
through the flops' ``SCD`` pins, passing over buffers, inverters and hold delay cells, and
writes ``build/algieba/scan_sim/order.txt``. The two variables must name the same layout.

Cells are modelled from the standard-cell Liberty with zero delay. Their flops update only
after every clock edge of a time step has been evaluated, so a clock that passes through gates
and buffers cannot race the data of the chain. The clock gate has no Liberty function, so
``tests/clock_gate_model.v`` models it as a latch that is open while ``CLK`` is low. Pads and
SRAMs use the kit's models.

The run has three parts:

1. Load. Each chain is driven on ``gpio[5:0]`` from its own 16-bit LFSR for the longest chain
   plus 64 shifts. From shift L on (L being the chain's length) ``gpio[6+c]`` must show the bit
   driven L shifts earlier, which checks 65 or 66 bits per chain, all of which have passed
   through every flop. The testbench makes sure that these bits hold both values.
2. Capture. ``scan_en`` falls for one clock. A probe bound into every scan flop records ``D``,
   ``SCD``, ``SCE`` and ``Q`` before the edge, and whether its clock rose. Each flop must see
   ``SCE`` low and must hold its ``D`` afterwards, or its old ``Q`` if its clock gate stayed
   closed.
3. Unload. With ``scan_en`` high again, the captured values must leave every chain end in the
   order of the layout, last flop first.

Every flop must be in exactly one chain, and the number of probes that report must equal the
number of flops in the order file. The spare flops (named ``spare_*``) are the exception: each
must be in no chain and hold 0 with ``SCE`` low at the capture, as their tied inputs keep them in
reset, and the run counts them. A netlist in which one spare flop has its reset and scan enable
tied high fails. With ``test_mode`` high the loaded pattern passes through
the GPIO direction bits and the core and TDM reset bits, so the run also shows that these
cannot turn a scan pin around or reset the chains during shift. What the capture predicts
comes from the netlist's own logic, so a wrong function is left to ``equiv``. Flops whose ``D``
depends on an SRAM's read data capture an unknown value, and the unload then checks only that
this x arrives where expected. Shift timing and hold are left to the sign-off command.

Scan balance
------------

``make scan-report`` runs ``scripts/check_floorplan.tcl`` on ``SCAN_DB`` and passes only if its
two scan lines pass: six chains that hold every scan flop but the spares, with none ending on a
synchronizer's first stage, and the longest and shortest within 5% of the longest. Other lines of that check
do not count here. It prints those two lines, which give the six lengths and the spread.

Memory BIST fault case
----------------------

``make bist-fault`` runs the testbench's ``test=bist`` on the ECO netlist
(``BIST_FAULT_NETLIST``) twice, with the zero-delay cell models of the scan simulation and the
kit's SRAM and pad models. The first run must pass. The second adds ``tests/bist_fault.sv``,
which holds bit 17 of Y bank 2's read data (``A_DOUT[17]`` of its SRAM) at 0. Both BIST runs
of the test must then read ``BIST_PASS`` as 2ff, Y bank 2 failed and the other nine passed, and
the test must end with exactly these two errors. Both runs take about 6 s. The sign-off
command's gate-level simulation covers the passing BIST on the final netlist from random
starts, and this check adds the failing case. With ``BIST_FAULT_ARGS=+no_fault`` the fault is
left out, the second run passes, and the check fails.

Showing that each check can fail
--------------------------------

``make bad-inputs`` writes into ``build/algieba/bad/`` one bad input for each check, each a
single edit of the placed layout (``tests/cases/bad_netlists.tcl`` and
``tests/cases/recut_chain.tcl``). Each command below must fail.

======================================================================  ==================================
Command                                                                 Expected failure
======================================================================  ==================================
``make equiv EQUIV_NETLIST=build/algieba/bad/inverted_gate.v``          one NAND made an AND: not
                                                                        equivalent, exit 1
``make reset-xcheck XCHECK_NETLISTS=build/algieba/bad/reset_cut.v``     ``gpio[3]`` enable unknown
                                                                        (GPIO_DIR bit 3 has no reset)
``make scan-sim SCAN_NETLIST=build/algieba/bad/broken_chain.v``         chain 2 fails from shift 718
                                                                        (one ``SCD`` tied low)
``make scan-report SCAN_DB=build/algieba/bad/recut_half.odb``           chains of 359 and 1,078 flops
``make scan-report SCAN_DB=build/algieba/bad/recut_stage1.odb``         a chain ends on
                                                                        ``u_input_sync.stage1[0]``
======================================================================  ==================================

``make bist-fault BIST_FAULT_ARGS=+no_fault`` must fail too, since the BIST then reports no
faulty macro.

Race benches
------------

Four single-cycle races of the interface document cannot be placed from the pads, so unit benches
place them at the ports of the module that decides them. ``tests/races/host_regs_races_tb.sv``
covers ``host_regs``: HALT against a host write that clears HALT_REQ, a host write of MBOX_IN as
the core reads it, and a core write of MBOX_OUT as the host's read takes it.
``tests/races/tdm_races_tb.sv`` covers ``tdm``: a status event (RX_OVERFLOW) against the
clearing OUT. Each bench first measures when its event reaches the module (a host request takes 4
clk cycles through the request synchronizer), then drives both events into the same cycle and
checks the outcome of the interface document's table of requests that meet. It also runs each
event one cycle ahead of the other, which must give the two single outcomes in turn, so a bench
that missed the cycle fails.

``make race-tests`` runs both benches in the simulator, about 1 s, and prints one verdict line a
race. A missing verdict line or a simulation that ends with an error fails. A race whose RTL
outcome differs from the document's stays in, and is listed with that outcome in
``tests/races/known_misses.txt``, where it prints ``MISS (listed)``. A listed race that passes
fails the check, so the list stays true. The list is empty. ``make race-tests-verilator`` runs
the same benches in Verilator in about 20 s.

``make race-mutants`` writes six copies of ``host_regs.sv`` and ``tdm.sv`` into the build folder,
each with one line changed by sed so that one race goes the other way: the clearing write wins
over HALT, the core's read of MBOX_IN clears MBOX_IN_FULL or returns the new word, the host's take
clears MBOX_OUT_FULL, the clearing OUT wins over the event, or no TDM_ERROR is raised for a flag
that is already set. It passes only if every mutant fails its race, and it stops when an edit
does not change exactly one line. ``make ci`` runs all three targets.

Test mode changes in reset
--------------------------

Synthesis warns that a change of ``test_mode`` reaches the clock, set or reset pins of many
flops by two paths that act against each other, so a flop can see a pulse. The paths run
through the test-mode clock multiplexers of the TDM and SPI domains and the reset bypass of
each reset synchronizer. The interface document therefore allows a change of ``test_mode`` only
while ``rst_n`` is low. ``make test-mode-reset`` shows on the ECO netlist (``TEST_MODE_NETLIST``)
that such a change leaves every flop in its reset state.

``scripts/list_flops.py`` first lists every flip-flop with the value that Q takes under its clear
and set pins, from the standard-cell Liberty: 4,415 flops on the ECO netlist of release 1.3, the
design's 4,311 and the 104 spare flops, each with an asynchronous clear and one with a set as well. The spare
flops' clears are tied low, so they are compared like the others. The 107 clock-gate latches have no reset and are not compared.
``tests/test_mode_reset_tb.sv`` holds ``rst_n`` low for 16 clk periods, then changes
``test_mode`` 28 times, each followed by a check four clk periods later:

========================================================================  =======
Case                                                                      Changes
========================================================================  =======
six phases of clk, 0 to 8.3 ns after its rising edge                      12
edges of tdm_bclk and spi_sclk                                            8
clocks stopped at unlike levels, so each clock multiplexer makes an edge  4
``scan_en`` high                                                          4
========================================================================  =======

At each check every flop must have its clear or set asserted, hold its reset value, and show
no change of its reset pin or Q since the last check. No SRAM may have seen a rising clock with
its enable at 1 or unknown. Every listed flop and all ten SRAMs must report exactly once. The
bench runs with the scan simulation's cell models and with the kit's, about 2 s each. SPI stays
idle. The simulation has zero delay and does not cover the release of ``rst_n`` after a change.

``make test-mode-reset-bad-input`` makes the same changes with ``rst_n`` high and must report a
failure. Each rise of ``test_mode`` then releases the core and TDM resets that CONTROL holds,
and the SRAMs are accessed.

Note that ``make equiv`` with a bad netlist replaces the job folder of the good one.

Clock trunk width
-----------------

Each clock's trunk runs from its pad through buffers, inverters, the test multiplexers and clock
gates down to the nets that drive the leaf buffers. ``flow/clock_network.tcl`` finds these nets
by query, and a net that drives a register or SRAM clock pin is a leaf and is not a trunk net.
The router gives trunk nets the ``clock_trunk`` rule, whose width is twice each layer's minimum
(0.40 um on Metal2 to Metal5, 3.28 um on TopMetal1). ``make check-clock-trunks`` runs
``scripts/clock_trunk_width.tcl`` on the routed DEF of the ECO stage (``DEF`` names another) and
writes ``build/algieba/reports/clock_trunk_width.rpt``.

Every wire segment of a trunk net must be at least twice its layer's minimum width. Where a
trunk wire leaves or enters a cell pin the router tapers it to the pin's own width, so a
narrower segment that lies wholly within one row height (3.78 um) of a cell on the same net is
a pin stub. Pin stubs are counted and listed but not judged. The report has three parts:

* per clock (``clk``, ``tdm_bclk``, ``spi_sclk``): trunk nets, segments, judged segments, their
  length, the judged segment with the least margin (its width, the needed width and its layer)
  and the number of narrow segments, which must be 0
* per clock: the number of pin stubs, and the longest one with its length, layer, net, place
  and the pin nearest to it
* every trunk net with its segments, judged segments, stubs and least width

In test mode ``clk`` reaches the TDM and SPI logic through their clock multiplexers, so most
trunk nets of ``tdm_bclk`` and ``spi_sclk`` are counted under ``clk`` as well. The last line
reads ``clock_trunk_width: N passed, M failed, K pin stubs left out``, where N counts judged
segments only. The check fails on a narrow judged segment, on a trunk net without wire and on a
clock without any trunk wire. It takes about a second.

A copy of the ECO DEF in which the ``clock_trunk`` rule gives Metal3 only 0.20 um fails, with
about 2,500 narrow Metal3 segments. Note that the stub zone reaches 3.78 um beyond the whole
cell outline, so on that bad copy stubs up to 11 um long were left out, while on a correct
layout the longest stub is about 4 um.

Spare cells
-----------

``make check-spares`` reads the layout's DEF and the kit's standard-cell LEF with
``scripts/check_spares.py`` and writes ``build/algieba/reports/spares.rpt``. It finds the spares
by their names (``spare_NN_*``, NN being the cluster) and judges them by their cells. A cluster is
complete when it holds at least one scan flop with reset, two-input NAND, NOR, AND, OR and XOR,
AOI21, OAI21, 2:1 multiplexer, inverter, buffer, antenna diode (``sg13g2_antennanp``), tie-low
and tie-high cell. It has four lines:

* ``spare_distance``: every standard cell of the design lies within 200 um of the centre of a
  complete cluster, centre to centre. Fill, decap, pad and SRAM cells do not count.
* ``spare_transmitter``: at least two complete clusters within 200 um of the TDM transmitter's
  centroid, and one within 200 um of each of its cells.
* ``spare_ties``: every spare input is on a tie net of its own cluster's tie-low cells, with at
  most eight loads and no design pin, no spare output is connected, and each spare flop has
  ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low. The diode's pin is an input in the
  LEF, so it is tied like the others, on a tie-low of its own (``spare_NN_tielo_4``), since the
  other four tie-lows are full at the fanout limit.
* ``spare_positions``: against the DEF of detailed placement, every spare has the same cell,
  place and orientation and is fixed, and none was added or removed. This shows that the clock
  tree, routing, fill and ECO stages left the spares alone.

The spares need no entry in the sign-off configuration, and each check treats them as follows:

=====================================  ==============================================================
Check                                  The spares
=====================================  ==============================================================
sign-off ``equiv`` and ``rtl``         they drive nothing, so no compare point lies in them
sign-off ``clocks``                    no clock reaches the spare flops, whose clocks are tied low
sign-off ``structure``                 no spare output has a net
``make equiv``                         the spare flops are stores of the netlist that nothing
                                       reads, and every compare point is proved
``make scan-report``                   the spare flops are counted apart, outside the six chains
``make scan-sim``                      each spare flop must be in no chain and hold 0 at capture
``make reset-xcheck``                  no spare reaches an output pad
``make test-mode-reset``               the spare flops are compared with the others, and must stay in
                                       reset like them
``make clock-tree-report``             the spare flops' clock pins are counted as pins without a clock
=====================================  ==============================================================

Flop counts follow from this. The design has 4,311 flops, all in the chains, and the 52 clusters
add 104 spare flops, 4,415 in all.

``make check-spares-placed`` runs the first three lines on the placed DEF, and CI runs it.
``make check-spares-bad-input`` runs the check on three bad copies of the placed DEF, and each
must fail for its own reason: the cluster that alone serves the most cells dropped
(``spare_distance``), every transmitter cluster but the nearest dropped (``spare_transmitter``),
and every diode taken off its tie net (``spare_ties``). An unparsed DEF or LEF line, an unknown
cell or a missing file fails the check.

Release 1.2's ECO used a spare, and its layout was checked with the list of used spares
(``make check-spares-eco`` at commit 75f0aa3, record 26). A listed spare had to have every input
on a driven logic net and its output on a net with a load, every other spare tied and open, and
a cluster counted as complete only while it kept an unused cell of each kind.

``make spare-picture`` draws the layout's DEF with KLayout's Python module into
``build/algieba/reports/spares.png``: SRAMs in blue, the design's cells in grey, the spare cells in
red inside a black ring at each cluster's centre, and the 200 um reach of each cluster as an
orange circle. ``spares_tdm.png`` is the same round the TDM transmitter, whose cells are blue.

Clock tree report
-----------------

``make clock-tree-report`` times the ECO database with the flow's extracted parasitics, in one
session for each mode and corner (``scripts/clock_tree_report.tcl``), since a session with several
corners mixes a generated clock's latencies. Each session follows every clock from its port
through buffers, clock gates and multiplexers to the sinks that the mode's constraints clock, and
writes the rising-edge arrival at each, without the derate. ``scripts/clock_tree_summary.py``
joins the six files into ``build/algieba/reports/clock_tree.rpt`` with the insertion range, the
spread over all sinks, the levels and the cells of each clock in each mode and corner. It adds the
clock networks' share of the sign-off run's typical power from ``power/instances.tsv``, and
compares its set of clock cells with the sign-off command's own clock group, which must agree.
Register clock pins that no clock reaches are counted in a note; on the ECO layout they are the
104 spare flops. ``make clock-tree-report-bad-input`` must see four inputs refused: a power table
without the clock cells, a session file cut short, a clock without sinks, and a session without
its parasitics.

Clock branch report
-------------------

``make clock-branch-report`` looks into the tree of ``clk`` branch by branch, one session for
each mode and corner on the layout's database with its extracted parasitics
(``scripts/clock_branches.tcl``), and ``scripts/clock_branches.py`` joins the six files into
``build/algieba/reports/clock_branches.rpt``. A branch is a clock gate, or a test clock multiplexer,
with the sinks for which it is the nearest one above; the ungated branch holds the sinks with
neither. For each branch the report gives its level and driver, its sinks' bounding box and
radius, the distance from the branch's clock input to its sinks' centroid and to the root, the
length of the clock's way to its latest sink against the straight distance, and at both corners
the arrival at the branch, the insertion range at its sinks and their latency below it. It then
lists each test clock multiplexer's legs with the sinks that they feed against clk's own sinks,
and for each SRAM the clock arrival at ``A_CLK`` and ``A_BIST_CLK`` against the registers that
launch into its data, address, control and BIST pins and those that capture ``A_DOUT``. Times are
rising-edge arrivals without the derate, as in the clock tree report. ``make
clock-branch-report-bad-input`` must see a session without its parasitics, a session file cut
short, a garbled insertion and a clock without sinks refused, with no report written.

Clock tree picture
------------------

``make clock-tree-picture`` places and times ``clk``'s buffers, clock gates, test clock
multiplexers and sinks in func at the slow corner (``scripts/clock_tree_points.tcl``) and draws
them on the die with KLayout's Python module, each coloured by its insertion delay
(``scripts/clock_tree_picture.py``), into ``build/algieba/reports/clock_tree.png``. ``make
clock-tree-picture-bad-input`` must see a session without its parasitics write no file, and session
files that are empty, cut short or hold a garbled arrival leave no picture.

Stage figures
-------------

``make stage-figures`` puts each layout stage's timing and power beside the release goals and a
sign-off run of the same layout. The timing is the flow's own summary of each stage (clock
trees and global routes on estimated wires, the final and ECO databases on extracted
parasitics): setup at the slow corner in func, which mbist shares, and in shift, and the worst hold
of the scenes. The power of each stage's database is taken at the typical corner on placement
estimates, with the sign-off run's workload activity read pin by pin
(``scripts/stage_power.tcl``); pins that a stage lacks keep the default activity and are counted.
``scripts/stage_figures.py`` writes ``build/algieba/reports/stage_figures.rpt`` with the goals
of ``signoff/algieba.toml``, each stage, the sign-off figures and the offset from each stage to
sign-off, from which the stages' repair margins are set. It is not among the checks of ``make
signoff``, since it reads the sign-off run's results.

Each stage's row also gives the router's own count of nets ahead of set or reset pins that
switching neighbours could flip, with the worst share of the supply. ``make crosstalk-warnings``
(``tools/tools.mk``) writes it into ``build/algieba/reports/crosstalk_warnings.txt``, one line per
stage: for the clock tree and global route stages the largest count of the stage's repair calls,
and for the ECO the count of a session of its own on the ECO database, since only the first check
of a session judges the nets. The final stage runs no repair, so its row reads n/a. The rows also
give the count of clock nets whose trunk rule the global router dropped in each routing stage,
which ``make trunk-rule-drops`` writes into ``build/algieba/reports/trunk_rule_drops.txt``; the
tools page gives how the nets are told apart. ``make stage-figures`` runs both first.

``make stage-figures-bad-input`` must see five inputs refused: a stage summary cut short, a
sign-off run without its power figure, a count file without the ECO stage's line, a build folder
without the ECO's crosstalk session, and a count of dropped trunk rules without the first ECO
round. ``make trunk-rule-drops-bad-input`` must see a copy of a log with a dropped rule on a clock
net counted once and a signal net left out, an altered line refused, and a missing log refused.

Worst paths
-----------

``make worst-paths`` takes, for each mode, the ten worst setup endpoints at the slow corner and
the ten worst hold endpoints at the fast corner from the sign-off run's ``timing/MODE/CORNER/sta.tsv``,
over all path groups. For each it reports the path on the ECO database with the flow's
parasitics, one mode and corner a session (``scripts/path_detail.tcl``), and gives its logic depth,
the cell and wire delay of the data path, the launch and capture latencies and what limits it.
A path is limited by the SRAM's clock to output when it starts at an SRAM and that arc
outweighs the rest, and otherwise by the largest of cell delay, wire delay and the skew against
the check. Our own slack stands beside the sign-off run's, and on the ECO layout of release 1.1
they differ by at most 0.003 ns. ``make worst-paths-bad-input`` must see a slack row with a
decimal comma, a missing mode and an endpoint that the layout lacks refused.

test_mode path
--------------

No mode times ``test_mode``, since each holds it by case analysis, yet the rule for changing it
in the integration notes rests on how long it takes to reach the reset pins.
``make test-mode-path`` times the ECO database at the slow corner with no constraints and
reports the longest path from ``test_mode`` to an asynchronous clear or set pin, with and without
the board constraints' 5% derate, and the paths to the clock multiplexers' selects and the output
ports. ``make test-mode-path-bad-input`` cuts ``test_mode`` from its pad in a copy of the DEF and
must find no path.

Decap capacitance
-----------------

The kit gives its decap cells an area and a leakage but no capacitance, in the Liberty, the LEF
and the cell datasheets alike. ``make decap-capacitance`` therefore simulates the two cells of the
kit's SPICE netlist with its typical device models in ngspice, as the small-signal capacitance
at 1 MHz between VDD and VSS at 1.08, 1.20 and 1.32 V and at -40, 25 and 125 C, and totals it over
the decap cells of the ECO DEF (``build/algieba/reports/decap_capacitance.rpt``). A 10 fF
capacitor in the same deck must read back within 0.1%. ``make decap-capacitance-bad-input`` cuts
both cells from VDD in a copy of the netlist, which must read near zero and be refused. The
figure is an estimate at the typical process corner, without the cells' series resistance.

Supply electromigration
-----------------------

The core grid carries VDD and VSS from the twelve core supply pads over TopMetal2 pad straps and
the core rings to the TopMetal1 and TopMetal2 mesh, and from there down via stacks to the
Metal1 rails and the SRAMs' Metal5 stripes. The sign-off command solves the static IR drop of
both nets and writes the current of every grid segment and via to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` in its run folder, but it does not judge current density.
``make supply-em`` does, with ``scripts/supply_em.tcl`` in OpenROAD. It reads the layout from
the run folder too, because the currents belong to the nodes of that copy, and a layout database
written later can place its cells differently.

The target is that every strap, via and pad connection carries less than 35% of the DC limit
(``DCCURRENTDENSITY``) of the technology LEF, which is 70% of the limit after it is halved for
15 years at 125 C. The script reads the limits from the LEF, in mA/um for metal and mA per cut
for vias, and prints them with the allowed values at the top of the report.

===============  =======================================================  ==========================================
Variable         Input                                                    Default
===============  =======================================================  ==========================================
``SIGNOFF_RUN``  sign-off run folder that holds ``ir/NET.current.csv``    ``build/signoff/algieba``
``EM_ACTIVITY``  the activity of the run, for the report's last line      the peak workload
``EM_DB``        layout database, for the shapes and via arrays           ``$(SIGNOFF_RUN)/layout/final.odb``
``EM_REPORT``    report                                                   ``build/algieba/reports/supply_em.rpt``
===============  =======================================================  ==========================================

Each line of the current files is either a segment on one layer or a via between two adjacent
layers. For a segment, the script looks up the shapes of the same net and layer that hold both
of its ends: special wires, the metal of via arrays, the supply pins of the SRAMs, pads, corners
and bond pads, the Metal1 supply pins of the standard cells, and the net's own pins. The widest
of them gives the width across the segment, and the density is the current divided by that
width. A segment that crosses from one shape into another takes the narrower of the two. For a
via, the script finds the via array of the special wiring at either node. Every cut of the array
counts for the nearest via line inside it, because the solver lumps a few cuts into one line,
and the current per cut is the line's current divided by its cuts. The solver merges nodes
within a few um, so a via line whose nodes both moved off the array is taken by the nearest
array within 5 um.

A segment that no shape holds, a via with no array within reach, a missing or empty current
file, a layer without a LEF limit and a metal or cut layer of the grid without any segment or
via all count as failures. The report gives, per metal and cut layer, the number of segments or
vias, the worst density or current per cut with its place, the limit and the ratio. Two tables
follow:

* each core supply pad, with the current where its strap leaves the pad cell and the worst
  ratio between the die edge and the core along the pad's span, with its layer and place
* each SRAM, with the cuts, total current and worst current per cut of its Via4 and TopVia1
  arrays on each net, and the place and cut count of that worst via site

The last line reads ``supply_em: N passed, M failed``, and the target fails on any failure. The
check takes about 6 minutes. Via lines that the solver draws between the layers of a pad ring
cell's own supply pins have no cut count in the layout, so they are listed in the report with
their largest current and are not judged. On the current layout every such line falls on a via
array of the pad ring's special wiring, and the list is empty.

Note that the solver runs current through the standard cells' Metal1 supply pins as well as the
rails, so the worst Metal1 figure can fall on a short stub of a cell pin rather than on a rail.

The currents come from the activity of the sign-off run, which is the peak workload.
``make supply-em-bist`` adds the memory BIST case. It runs only the power and ir checks of a
second configuration, ``signoff/algieba_bist.toml``, whose activity is BIST pass 0 (program
macro 0 with the south-corner banks X0 and Y0), into ``build/signoff/bist``, and then runs
``supply-em`` on those currents into ``build/algieba/reports/supply_em_bist.rpt``. The bench
prints the window of pass 0 as two figures of ``test=bist``. ``make power-fast`` (below) adds
the peak workload at the fast corner, and ``make power-slow`` the slow corner. The technology
LEF gives only DC limits (``DCCURRENTDENSITY AVERAGE`` on each layer) and no AC (RMS or peak)
limits, so AC limits are not checked. The check also leaves out the metal of the pad and
standard cells beyond the supply pin shapes that the solver models.

To see the check fail, ``make supply-em-bad-input`` writes a copy of the run's currents scaled by
100 to ``build/algieba/bad/em_currents_x100/ir/``, with a link to the run's layout beside it. Then
``make supply-em SIGNOFF_RUN=build/algieba/bad/em_currents_x100 EM_REPORT=build/algieba/bad/supply_em.rpt``
must fail.

Static IR drop
--------------

The sign-off command's ir check feeds each rail only at the pin shapes of its six core supply
pads on TopMetal2 and holds the worst static drop to ``ir_drop_pct`` of the limits file, 1.6% of
the supply at the workload's power. The specification asks for 2% per rail at 1.25 times the
peak workload's power. Static drop is linear in the current of a resistive grid, so 1.25 times
the power gives 1.25 times the drop, and the two bars are the same. ``make ir-report`` runs
``scripts/ir_report.py`` on the run folder (``SIGNOFF_RUN``) and writes
``build/algieba/reports/ir.rpt`` (``IR_REPORT``) for the package and board owners. It gives:

* the power, the corner and standard-cell Liberty that it was computed at, the workload and
  mode, and the supply voltage of the solve
* the feed points of each rail, each matched with the bond pad of the core supply pad that it
  covers
* per rail, the worst node (lowest VDD, highest VSS) with its cell pin, layer and place, and
  the drop in mV and in percent of the supply, at the run's power and at 1.25 times it, each
  against its limit

The solve leaves out the pads' own power on the core supply. The report adds it as an upper
bound, from the pad cells' power in the run's ``power/instances.tsv``: their internal power and
leakage on both supplies, and the switching of every pad pin but the pad pin of output-only pads,
whose driver and board load are on IOVDD. The drop at 1.25 times the solve's power plus that
bound must stay within 2%. In ``full-9`` the bound is 0.130 mW (0.108 mA) against the solve's
40.8 mW, and the board loads' 0.838 mW is on IOVDD.

VSS is measured against the VDD supply, since the ground solve reports 0 V. The check fails on
a missing or unparsed file, on a power figure whose Liberty is not the named corner's, on feeds
other than the six VDD and six VSS core supply pads, on a worst drop that differs by more than
1% from the solver's own log, and on any drop over its limit. The last line reads
``ir_report: N passed, M failed``. It takes about 2 s.

The power of the sign-off run is at the typical corner (1.2 V, 25 C), which the ``[power]``
section takes when it names no corner. ``make ir-report-bad-input`` writes a copy of the run's
node voltages with 25 times the drop on both rails to ``build/algieba/bad/ir_drop_x25/``, and
``make ir-report SIGNOFF_RUN=build/algieba/bad/ir_drop_x25 IR_REPORT=build/algieba/bad/ir.rpt``
must fail.

Fast corner
-----------

The fast corner (1.32 V, -40 C) draws the most current. ``make power-fast`` runs only the power
and ir checks of ``signoff/algieba_fast.toml``, which is the peak workload in the ``func`` mode
over the same window as the sign-off run, with ``[power] corner = "fast_1p32V_m40C"``, into
``build/signoff/fast``. It then writes ``build/algieba/reports/ir_fast.rpt`` and
``supply_em_fast.rpt`` from that run, and fails if the run or either report fails. The IR report compares
the fast corner's power and current (power over supply) with those of the typical run in
``SIGNOFF_RUN``, and says whether 1.25 times the typical figure covers them. The kit has SRAM
views at -55 C only for the fast corner, so the SRAMs' share of this power is taken at -55 C.
The EM limits stay those for 125 C, so this case pairs the largest current with the lowest
limit, which is pessimistic. The run takes about 9 minutes with 4 threads, and supply EM another
5.

Note that the typical run must have finished first: started beside a whole run, the IR report's
comparison fails until that run's ``report.json`` exists, and ``make ir-report`` is then run
again on the fast run with ``IR_TYPICAL_RUN`` set.

Slow corner and leakage at 125 C
--------------------------------

The part runs at up to 125 C junction, where leakage is largest. ``make power-slow`` runs the
power and ir checks of ``signoff/algieba_slow.toml``, the peak workload at the slow corner (1.08
V, 125 C), into ``build/signoff/slow``, then the IR report (``ir_slow.rpt``) and supply EM
(``supply_em_slow.rpt``) on its currents, the same way as ``power-fast``.

The kit has no fast-process view at 125 C, so the largest core current at 125 C is estimated.
``make leakage-125c`` runs ``scripts/leakage_125c.py`` on the slow and fast runs and writes
``build/algieba/reports/leakage_125c.rpt``:

* the leakage of the slow run by kind of cell (standard cells, SRAMs, pads)
* the standard cells' factor between their 1.08 V and 1.35 V views at 125 C, summed over the
  cells of the layout by ``cell_leakage_power``, turned into a current factor and taken to
  1.32 V on a logarithmic scale between the two views. The SRAMs have no 1.35 V view and are
  scaled by the same factor.
* the estimate, the fast run's current at 1.32 V without the pads plus the core's 125 C leakage
  at 1.32 V
* the room that the leakage may take: up to 1.25 times the fast run's current, which the IR
  target's 1.25 times allows for, and up to the current at which the worst supply EM ratio of
  the fast run reaches 1, with the leakage spread like the workload's current

It fails when the estimated leakage exceeds either room, and on a missing or unparsed input, a
power check that did not pass, or runs at other corners. ``make leakage-125c-bad-input`` writes
a copy of the slow run with 1,000 times the leakage of every instance to
``build/algieba/bad/leakage_x1000``, and ``make leakage-125c
LEAKAGE_SLOW_RUN=build/algieba/bad/leakage_x1000 LEAKAGE_REPORT=build/algieba/bad/leakage_125c.rpt``
must fail, as it does in the release clone of ``full-9`` with 97.3 mA of leakage against
9.82 mA of room.

Transmit rule
-------------

``test=tx_underrun`` of the testbench runs in every sign-off bench run. One of its cases, a push
inside the setup window of the first synchronizer stage of the transmit FIFO's write pointer, which
silicon may count one bit clock edge late, needs a force into the design. The sign-off bench may
not reach inside the design, so ``tests/tx_crossing_hold.sv`` binds that force in for one run of
our own:

====================================  ============================================================
Target                                Checks
====================================  ============================================================
``make tx-underrun-bench``            ``test=tx_underrun`` on ``rtl/``, plain and with
                                      ``tests/tx_crossing_hold.sv``; both must end in BENCH PASS,
                                      the plain run must print that the held case is not run, and
                                      the held run must print the hold and its case line
``make tx-underrun-bench-bad-input``  the held run on a copy of ``rtl/`` with release 1.1's lane
                                      step (``tests/faults/tx_lane_step_release11.patch``) must end
                                      in BENCH FAIL
====================================  ============================================================

The same patch is a fault of the sign-off configuration, which the ``faults`` check plants in a
copy of the project and which ``bench`` must catch. Both run in CI and in ``make signoff``.

Release 1.2's metal-only ECO had its own checks (the guard on release 1.1's DEF, the mask list,
the ECO's bench and race runs, its wires and patch picture). They read release 1.1's routed
database and the ECO's patches, which no longer apply to these sources, so they stay at commit
75f0aa3 with record 26.

Hand-off views
--------------

``make views-check`` holds each view of ``make views`` to the layout it came from:

======================  =========================================================================
Target                  What it compares
======================  =========================================================================
views-check-timing      each corner's timing model against flat timing of the routed database at
                        the same corner, at 14 pad checks (TDM and SPI ports exactly within 25 ps,
                        GPIO paths only as never looser than flat timing)
views-check-lef         the LEF abstract's size with the die, and a pin of every port and supply
                        net at each of its bond pads' centres
views-check-netlists    the netlist with supply pins against the one that ``make equiv`` proves,
                        cell for cell, master for master and pin for pin
views-check-parasitics  the three SPEF files, equal below the header but for the capacitance
                        scale of each corner
views-check-gds         the GDS view's SHA-256 against the GDS that the named sign-off run read,
                        and that run's DRC and LVS verdicts
views-check-sdc         each mode's SDC view, read by OpenSTA with the slow corner's Liberty and
                        ``algieba.v`` in the units of its ``set_units`` line: every output carries
                        the board's 10 pF within 1%, and a warning or error while reading fails
======================  =========================================================================

``make views-bad-inputs`` gives each of them a broken view (the slow model in place of the fast
one, one LEF pin moved by 10 um, one buffer resized in the netlist with supply pins, one net's
capacitance raised by half, a GDS cut after 1 MB, the func SDC view without its ``set_units``
line, which reads 10,000 pF) and fails unless every check rejects its own. SDC views written
without a sign-off run are in pF, as their first line states, and are not timed by sign-off.
``views-check-sdc`` still reads their loads back, and its bad input is then the view with fF in
place of pF.

Pad list
--------

``make pad-list`` stops unless it finds exactly 56 pad cells, each with exactly one bond pad
on its net, a direction that agrees with its port, and 32 signal, 12 I/O supply and 12 core
supply pads. ``make pad-list-bad-inputs`` removes one bond pad and one pad cell from copies of
the ECO DEF and fails unless both are refused.

Wire values
-----------

The clock tree and global route stages price wires with the capacitance per um of Metal2 to
Metal5 in ``flow/wire_rc.tcl``, fitted to an extracted database. ``make wire-fit`` fits them
again by least squares on the DEF and slow SPEF in ``WIRE_FIT_DIR`` (``build/algieba/final``),
over the signal nets on the default rule with more than 20 um on those layers, and writes
``build/algieba/reports/wire_fit.rpt`` with the fitted and current value of each layer. A net's
capacitance is its SPEF total with coupling. The SPEF holds no pin capacitance, and Metal1 and
the vias are not fitted, so their share falls on the four layers, as the estimates see it.

The residual of each layer is the RMS error of the nets with more than 70% of their wire on it.
On release 1.3's final database the fit gave:

=========  ==============  ==============  ======  ============  =============
Layer      Fitted (pF/um)  Before (pF/um)  Nets    RMS, fitted   RMS, before
=========  ==============  ==============  ======  ============  =============
Metal2     2.02E-04        2.19E-04        1,752   38.3%         45.5%
Metal3     1.91E-04        1.69E-04        4,267   18.9%         19.9%
Metal4     1.93E-04        1.81E-04        1,305   31.9%         28.6%
Metal5     1.55E-04        1.56E-04        825     21.4%         21.5%
All nets                                   19,893  22.9%         23.9%
=========  ==============  ==============  ======  ============  =============

The fitted values are rounded into ``flow/wire_rc.tcl`` by hand, since the file is an input of
the stage hashes. Coupling makes up 38% of the fitted nets' capacitance and depends on each
net's neighbours, which the estimates do not see, so the error of a single net stays large. Fitted
to the ground capacitance alone, the same nets would leave 14% RMS error. ``make wire-fit-bad-input`` must see a SPEF cut inside
a net, a capacitance with a decimal comma and a missing SPEF refused.

Crosstalk on the static and clock nets
--------------------------------------

The sign-off command checks no noise, and the kit's Liberty has no noise data, so ``make
noise-report`` gives our own estimate. It covers every net of four kinds, found from the
connectivity of the routed DEF (``$(LAYOUT)/algieba.def``):

* every net ahead of an asynchronous set or reset pin, back from the pin through buffers and
  inverters to the cell that drives the tree (a reset bypass multiplexer, the ``rst_n`` pad or a
  tie cell)
* every clock net, forward from ``clk``, ``tdm_bclk`` and ``spi_sclk`` through buffers,
  inverters, clock gates and clock multiplexers to the register and SRAM clock pins
* every net of ``test_mode`` and of ``scan_en``, from the port through buffers and inverters,
  with the scan_en nets into clock gates kept apart from those into flops

Each net is held by its driver, whose hold resistance is the slope of its Liberty delay against
load at the smallest input slew, divided by ln 2 (the pull-up for a net held high, the pull-down
for one held low, the larger of both on a clock net). The largest wire resistance from the driver
in the SPEF is added. Every neighbour then switches at once, with the edge of its own driver at its
load, and the one-pole peaks are added as if aligned:

.. math::

   V_{peak} = V_{DD} \sum_k \frac{C_{c,k}}{C} \frac{\tau}{t_k} \left(1 - e^{-t_k/\tau}\right),
   \qquad \tau = R C

Here C is the net's ground and coupling capacitance with its pin loads. Each term stays below
charge sharing and below :math:`R C_{c,k} V_{DD} / t_k`. The estimate leaves out timing windows,
the neighbours' real activity, delay noise, noise that a buffer passes on and distributed effects
along the wire. The sign-off run's SPEF at the three corners is read with each corner's Liberty and
supply (1.08, 1.20 and 1.32 V). Couplings under 0.1 fF are grounded by the extraction, which the
estimate cannot see. Where the SPEF holds no coupling at all, the DEF is extracted again with
coupling by ``flow/extract.tcl`` and the report says so.

``test_mode`` and ``scan_en`` are held low in the functional mode and high in test: scan_en
through every shift (719 shift cycles while every scan flop toggles), and test_mode while the
test clock multiplexers select. Each of their nets is therefore judged at both levels, each time
with the driver's resistance on that side and the thresholds of its pins at that level. A net
behind an odd number of inverters is held at the opposite level of its port. A reset net is judged
at the level that it holds, and a clock net once, with the weaker side of its driver and the lower
threshold of either level.

The thresholds are simulated by ``scripts/noise_thresholds.py`` for every receiving cell and pin
that the covered nets reach, with the kit's cell netlists and its models at mos_ss, mos_tt and
mos_ff (125, 25 and -40 C). The threshold is the smallest steady deviation from the held level at
which the output crosses VDD/2 (a DC sweep for logic) or the stored state flips (a transient for
flops and clock gates, for example a flop holding 1 with RESET_B lowered, a clock gate with CLK
low and SCE raised before a CLK pulse, or one with SCE lowered from 1 that must still pass the
pulse). A steady deviation is the worst case for a glitch of any width, so the threshold is
conservative. The table is generated into the build folder and reused by later runs, and only
rows that it lacks are simulated. A standard cell pin without its row stops the report, which
names the row. SRAM and pad pins have no netlist in the kit and take the smallest simulated
threshold of their corner and level. On release 1.3's layout the thresholds lie between 0.47 and
0.53 of the supply.

A net fails when its peak reaches the lowest threshold of its pins at any corner and level. A
flop scan-enable net over it may stand only with a written reason in the file that
``NOISE_WAIVERS`` names, one net and its reason a line, and none is listed by default. The target
of the next release is every covered net at no more than 0.5 of its threshold. The report counts
the nets over it by kind and level, but does not fail on them. The report (``noise.rpt``), a TSV
of every net and a list of the worst nets with their layers and neighbours are written to
``$(REPORTS)``. The TSV gives each net's worst level and corner, its ratio at each level
(``ratio_held_0``, ``ratio_held_1``) and its driving instance. ``make noise-report-bad-input``
must see the report fail on a copy of the SPEF with one reset net's couplings twenty times larger,
on a garbled SPEF line, on a missing slow SPEF, and on a copy of the threshold table without the
rows of SCE pins held high, where it must name the missing row.

The clock leaf balancing calls the script as ``noise_report.py --probe NET=CELL --spef
slow=FILE --spef fast=FILE``. It prints ``probe NET CELL CORNER peak_V threshold_V ratio`` for
each net and corner with the net's driver replaced by CELL, at the worst of the net's levels, and
exits with 0 when every net is under its threshold, 1 when one is over and 2 on an error.

On release 1.4's layout and sign-off parasitics (run full-15, 5,883 nets), no net is over its
threshold or over 0.5 of it. For test_mode and scan_en the level is that of the port:

==========  =====  ======  ====  ===========  =====================================
Kind        Level  Nets    Over  Worst ratio  Worst net
==========  =====  ======  ====  ===========  =====================================
reset       0      322     0     0.15         spare_50_tie_0 (tielo of a spare flop)
reset       1      1,005   0     0.30         net12081 (buf_1)
clock       both   1,465   0     0.25         clknet_leaf_36__00530_ (buf_2)
test_mode   low    68      0     0.06         clknet_9_1_0__00532_ (inv_16)
test_mode   high   68      0     0.07         clknet_9_1_0__00532_ (inv_16)
scan_en     low    3,023   0     0.30         net25743 (dlygate4sd1_1)
scan_en     high   3,023   0     0.31         net25743 (dlygate4sd1_1)
==========  =====  ======  ====  ===========  =====================================

On release 1.5's layout (run full-16, 3,644 nets) none is over 0.5 either. The worst are reset
0.30 (``net11871``, a buf_1 that repair put on a core reset leaf), clock 0.13, test_mode 0.06 and
scan_en 0.10, the last two held high. The walk back from a reset pin passes buffers and inverters
only, so a net that reaches a reset pin through a logic gate is not judged: in full-16 the
router's last flagged net, rst_n's complement leaf into the a21oi that resets the core reset
synchronizer, is such a net.

The static trees (the reset trees and those of test_mode, scan_en and rst_n) are kept as built
from the clock tree stage on, so repair cannot make their drivers stronger. ``scripts/tree_drivers.py``
reads the noise TSV of the final database, estimated on its own slow and fast parasitics, and
lists the driver of every tree net over 0.5 of its threshold with the size of its own family
(``sg13g2_buf_N`` or ``sg13g2_inv_N``, up to 16) that the probe brings to 0.5 or less. A net that
size 16 leaves over 0.5, or whose driver has no larger size (a delay cell), stays in the list as
a comment and gives a warning. The spare flops' tie nets belong to no tree and are only named.
``flow/tree_crosstalk.tcl`` runs the router's own crosstalk check on the same database. The
router counts the nets that it flags but names only the worst, so the list adds that net alone,
one size up where our estimate already meets 0.5. The ECO's first round applies the list with
``flow/tree_drivers_apply.tcl``, which checks every line before it changes a cell: the instance
must exist, drive a net of a static tree and get a larger size of its own family. ``make
tree-drivers-bad-input`` must see a good list applied and three bad lists refused (an unknown
instance, a master of another family and a clock buffer). On release 1.4's final database the
list is empty, since no tree net is over 0.5 and the router flags none.

Clock leaf balancing
--------------------

``flow/clock_leaves.tcl`` runs before the ECO on the final database. It judges clk's spread in
four scenes, func and shift at the slow and the fast corner, each with its own corner's views and
parasitics, and works on the scene furthest over its bound (0.325 ns slow, 0.140 ns fast). Where
the earliest sink is fed through a test clock multiplexer, a delay cell goes on the
multiplexer's clk input. On clk's own leaves the leaf buffer is made one size smaller only where
``noise_report.py --probe`` keeps the leaf net under its threshold with the smaller driver, and a
delay cell goes ahead of the leaf otherwise. Each move is timed and kept only if it narrows the
spread. The list it writes is applied by ``flow/clock_leaves_apply.tcl`` in the ECO's first
round, which checks every line against the database.

A session of its own balances spi_sclk first (``LEAF_CLOCK=spi_sclk``), in func at both corners
with bounds of 0.047 ns, 10 ps under its target. Every one of its sinks lies behind the SPI clock
multiplexer, so it uses no multiplexer leg, and where no move on the earliest sink stands it tries
a buffer above the latest sink one size larger, from the leaf up. clk's session applies that list
first (``LEAF_EARLIER``), and its own list holds both.

``make clock-leaves-bad-input`` runs both on links to the final database in a scratch folder. The
balancing must stop when the noise thresholds are missing, and the apply step must refuse a
resize line whose cell is not the one in the database.

Area by cause
-------------

``make area-report`` splits the standard-cell area of releases 1.3 and 1.4 by the step that put
each cell there, on the final database, the first ECO round (``eco_1``) and the ECO database of
each. Both layouts are rebuilt from their commits with their own make: release 1.3 (10fbdb3) by
the rule that ``make gpio-netlist-check`` uses, in ``$(BUILD)/release13``, and release 1.4
(c2cae2a) in the same way in ``$(BUILD)/release14``. ``AREA_RELEASE13_BUILD`` and
``AREA_RELEASE14_BUILD`` can name a ready build folder of the same commit instead, and nothing is
rebuilt then. At 4 threads the rebuilds took 16 minutes (release 1.4) and 7 minutes (release
1.3), and the report itself takes half a minute.

``scripts/area_classes.tcl`` reads each routed DEF, from which sign-off's database is written,
and writes a TSV of every standard cell with its master, area and class. A cell falls in exactly
one class. The steps of the flow are told apart by the names that they give their cells, as the
stage databases of release 1.4 show them:

===============================  ===========================================================
Class                            Cells
===============================  ===========================================================
Synthesized logic                cells of the synthesized netlist, each at the area of its
                                 synthesized master (a flop at its scan twin's)
Setup repair: buffers            ``rebuffer*``, from timing-driven global placement and
                                 ``repair_timing -setup``
Setup repair: rebuilt gates      ``remap*``, the gates of logic cones that setup repair rebuilt
Repair: resizing                 a synthesized cell's area over that of its synthesized master,
                                 up or down
Electrical repair: buffers       ``fanout*``, ``load_slew*`` and ``max_cap*`` of
                                 ``repair_design``
Hold                             ``hold*``, by the net group whose endpoints they serve
Trees                            ``clkbuf_*`` of the tree builder and the ``<net>_inverter`` of
                                 the port trees, by tree
Clock leaf balancing             ``clkdelay_*``
Spares, ties, antenna diodes     ``spare_*``, then every tie cell (repair names a tie after the
                                 pin that it feeds) and every ``sg13g2_antennanp`` (``ANTENNA_*``)
Decap and fill                   shown apart, and not in the total
===============================  ===========================================================

Each tree is walked down from its root. The walks of ``clk``, ``tdm_bclk`` and ``spi_sclk`` start
at the clock pads and pass every cell but the register and SRAM clock pins, so the cells behind
clock gates and test clock multiplexers belong to that clock. The functional clocks are walked
first, so a tree behind a test clock multiplexer counts for ``tdm_bclk`` or ``spi_sclk``. The
five reset trees start at the output of each ``u_bypass`` multiplexer, and the trees of
``scan_en``, ``test_mode`` and ``rst_n`` at their pads. These walks pass only buffers, inverters
and delay cells, and a hold cell that one of them reaches serves that group (``scan_en``,
``test_mode``, ``rst_n`` or the synchronized resets). Every other hold cell counts as data.

``scripts/area_report.py`` then checks every cell of the synthesized class against the
synthesized netlist of the same build, and every cell named by a step against its absence there.
A cell that falls in no class, such as a tree builder's cell that no walk reaches, fails the
report. Both ``repair_design`` and ``repair_timing`` resize cells, and the database does not tell
which one did. At the detailed placement of release 1.4 setup repair resized 3,922 cells and
electrical repair 294. Repair also removes synthesized buffers and gates, so the report gives
the synthesized netlist's own area and how many of its cells are gone.

The ECO database's total must equal the ``cell_area_um2`` of a sign-off run with ``--only
placement`` on its ``signoff.odb``, which counts every placed cell but fill, decap and taps. That
run is made in a copy of the release commit with ``build/algieba/eco`` linked to the ECO folder,
so that the release's own configuration reads it. The report also gives the figure that the
release run recorded in ``runs/signoff.csv`` and the SHA-256 of the ECO DEF beside that of the
release run. It is written to ``build/algieba/reports/area.rpt``.

``make area-report-bad-input`` must see three inputs refused: a build folder without its ECO
DEF, a copy of release 1.4's ECO DEF with one cell that no step names and synthesis did not make
and one tree builder's cell on no tree, and a sign-off figure 10 um2 off the total.

Static tree size rule
---------------------

The clock tree stage sizes every buffer and inverter of the reset, scan_en, test_mode and rst_n
trees by ``flow/static_tree_sizes.tcl``, from its output net's pin bounding box and pin load.
``scripts/static_tree_rule.py`` generates that table from release 1.4's routed layout, its
sign-off parasitics and its noise thresholds, with the noise estimate's own model and each
candidate driver of the net's family in turn. Inner nets, which drive other tree cells, take the
smallest size at which every net of a row stays under 0.3 of its threshold with its coupling
scaled to the 95th percentile per um, and 8 at least over 200 um. Leaf nets take the smallest
size, 2 at least, that keeps 97 % of a length class under 0.15 with its own coupling. Slew at the
loads stays under 0.3 of the library's limit. ``make static-tree-rule`` rebuilds release 1.4 from
c2cae2a (the rebuild that ``make area-report`` makes, with a sign-off run of its parasitics),
regenerates the table and fails where it differs from the committed one. ``make
static-tree-rule-bad-input`` must see a garbled SPEF line and a tree cell that the library lacks
refused.

Tree drivers for the first ECO round
------------------------------------

Before the ECO, ``$(BUILD)/tree_drivers.txt`` lists the tree drivers that its first round makes
larger (``flow/tree_drivers_apply.tcl``). ``scripts/tree_drivers.py`` takes every tree net over
0.5 of its threshold in the noise estimate of the final database, at the smallest larger size that
brings it to 0.5, and the sizings that ``flow/tree_crosstalk.tcl`` found with the router's own
crosstalk check: each session reads the final database, applies the sizings so far, asks the check
once, and sizes up the driver of the net that it names by one step and every driver above it in
the tree to 8 at least, until none is flagged or nothing on that path can grow. ``make
tree-drivers-bad-input`` must see the apply step refuse an unknown instance, a master of another
family and a clock buffer, and the list refuse a noise table without driver instances and a
garbled router file.

Layout and scan_en pictures
---------------------------

``make layout-picture`` draws the layout with ``flow/picture.tcl`` and adds a strip that names the
run, the commit and the stage (ImageMagick), into ``build/algieba/reports/layout.png``. ``make
scan-en-tree-picture`` draws scan_en's tree from its pad to the SCE pins of flops and clock gates,
each net coloured by the noise estimate, like the reset tree picture, and its bad input must see
a missing row, a stray net and an unrouted net leave no picture.

Pad row DRC
-----------

Sign-off's DRC takes the kit's pads, corners, pad fillers and bond pads as black boxes: it compares
their pins and checks the spacing of our shapes to their metal, but it does not merge our shapes
with the cells' own, so a via array of ours over a pad's own cuts is not seen there. ``make
pad-row-drc`` stands in for that part. ``scripts/pad_row_cut.py`` cuts each side of the pad row out
of the layout's GDS, from the die edge to 8 um past the row's inner edge: the kit's cells and the
seal ring whole, everything else (wires, vias, fill and cells) clipped to the cut. It also writes
the same cut with the kit's cells alone. The kit's DRC (its main rules and its extra rules, with the
recommended rules, without the density rules, which a cut can't judge) runs on all eight cuts,
``THREADS / 4`` runs side by side with four threads each; the whole target takes about 14 minutes
at 12 threads. ``scripts/pad_row_drc.py`` then counts, for each side, every marker that the kit's
cells do not make alone and that meets the pad row, and fails on any. It lists apart the markers
that the kit's cells make alone as placed (Pad.fR where a bond pad meets its I/O cell, and the
bond pad's own recommended rules Pad.kR and Pad.d1R), and the markers wholly in the 8 um margin,
which the clipping makes and which sign-off's DRC sees whole. A missing report, a deck that did not
run (no TV1.a of the main rules or Pad.kR of the extra rules among the report's rules), a marker
that can't be placed or a line it can't read fails the check.

``make pad-row-drc-bad-input`` adds to the GDS, in the top cell, one TopVia1 array of the kind that
the power grid stage draws (0.42 um cuts at 0.84 um, 18 x 80 um) over the supply rail of the
lowest west pad, over the pad's own cuts (``scripts/pad_row_bad_input.py``), runs the decks on the
west cut alone and must see the check fail with TV1.a and TV1.b counted. The kit's cells alone are
the same as in the layout's cut, so that run is taken from ``make pad-row-drc``.

The check covers the pad row only. The SRAMs are black boxes to sign-off's DRC as well; they have
no layer above Metal4, where the power grid stage puts Via4 arrays on their supply pins, and this
check does not cut them out.

The part of the DRC that sign-off leaves out stands in ``signoff/pending`` as a ``tool:`` row on
the DRC's rule items (``algieba:drc:rule/*``), which names this check; sign-off prints a note on
every run that nothing fails under it.
