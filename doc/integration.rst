Integration notes
=================

Algieba is one flat die in IHP SG13G2: a dual-MAC audio DSP with ten SRAMs in a square core,
inside a ring of 56 pads with a 70 um bond pad on each. The core runs from a 1.2 V supply (VDD
and VSS) and the pad ring from its own I/O supply (IOVDD and IOVSS). This page gives the package
and board owners what they need to bond, supply, clock and test the part. Register and protocol
details are in the Interface document.

Figures below name the run that measured them, from the run table (Runs). ``full-17`` is the
whole sign-off run of release 1.6's sources, which built the layout from them, and ``full-18``,
the release run, built the same layout byte for byte. ``slow-8``, ``fast-9`` and ``bist-11`` are
the power and IR runs on that layout at the slow corner, at the fast corner and at memory BIST
activity. Release 1.6 is a new layout, with new RTL in the TDM transmitter, a synchronizer on the
TDM reset and a core one placement site wider (1,623.36 x 1,621.62 um, the die unchanged), so
none of release 1.5's layout figures carries over. Release 1.6.1 (the whole run ``full-19``,
``slow-9``, ``fast-10`` and ``bist-12`` on its layout, and the release run ``full-20``) has release 1.6's placement and signal
routing and lacks only the supply via arrays that release 1.6 had over the pads' and bond pads'
own cuts, so its timing, power, clock and pad figures are release 1.6's; the IR drop and supply
EM figures below are release 1.6.1's.

Pads
----

The pad list (the Pad list document) is generated from the routed layout by ``make pad-list``.
It gives every pad in ring order with its side, name, I/O cell, direction, supply domain,
function in test mode and the centre of its bond pad in die coordinates. Pads are counted
counter-clockwise from the top of the west edge, 14 to a side.

The order is the specification's, which keeps the previous part's order because the amplifier
board is reused. Both TDM ports sit on the south edge, input and output lanes interleaved, with
their bit clock and frame sync between them, and no core supply pad is on that edge. The
previous part's own pad list was not available to us, so the order must be confirmed against it
before the first bonding.

=====================  =====  ===========================================================
Pads                   Count  Cell
=====================  =====  ===========================================================
Signal                 32     sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadTriOut16mA
                              (spi_miso), sg13g2_IOPadInOut16mA (gpio)
I/O supply             12     sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, six of each
Core supply            12     sg13g2_IOPadVdd and sg13g2_IOPadVss, six of each
=====================  =====  ===========================================================

Every supply pad must be bonded. The core grid is fed only from the twelve core supply pads (4, 5,
11 and 12 on the west edge, 32, 33, 38 and 39 on the east, 46, 47, 51 and 52 on the north), and the
IR and EM figures below assume that all twelve carry current. Signal pads take IOVDD and IOVSS for
their drivers and VDD and VSS on their core side, so both supplies must be present whenever the pads
are used.

Die and package
---------------

The die outline, the bond pad size and the least pitch between bond pad centres head the pad
list, read from the layout. For the layout of the 53% core they are:

=====================  ===========================================================
Item                   Value
=====================  ===========================================================
Die                    2,384 x 2,384 um
Bond pads              bondpad_70x70, 70 x 70 um, outer edge 70 um inside the die edge
Least bond pad pitch   100 um, between pads 49 and 50
Seal ring              the kit's seal ring cell, drawn to the die outline
Fill                   Activ, GatPoly and Metal1 to Metal5, from 5 um inside the outline
=====================  ===========================================================

Pad 49 (clk) is centred on the clock channel between the two program SRAMs instead of on the
even pitch of the north edge, so its neighbours stand 109 um (pad 48) and 100 um (pad 50) from
it. Elsewhere the bond pads stand 118 to 139 um apart on the north edge and 124 to 125 um on the
others.

Power
-----

IOVDD is 3.3 V, and the pads are timed at 3.0 V at the slow corner. Core currents below are the
sign-off power without the pads divided by the corner's supply. The sign-off power check runs at the
typical corner (1.2 V, 25 C). Separate runs of the same layout give the fast corner (1.32 V, -40 C),
which draws the most current, the slow corner (1.08 V, 125 C), where leakage is largest, and memory
BIST. VSS returns the same current. The static IR drop and the supply EM check cover the core grid
from the twelve core supply pads to the cells and the SRAMs' supply pins.

==================  ========  ========  ==========  ============  ======================  =====================
Activity, corner    Run       Power     Leakage     VDD current   IR drop per rail        Supply EM, worst ratio
==================  ========  ========  ==========  ============  ======================  =====================
Peak workload,      full-19   41.69 mW  0.063 mW    33.9 mA       VDD 0.109%, VSS 0.073%  0.48 (Metal1),
typical                                             at 1.20 V                             pad connections 0.29
Peak workload,      fast-10   52.94 mW  0.217 mW    39.2 mA       VDD 0.110%, VSS 0.076%  0.55 (Metal1),
fast                                                at 1.32 V                             pad connections 0.34
Peak workload,      slow-9    34.46 mW  0.062 mW    31.2 mA       VDD 0.112%, VSS 0.075%  0.44 (Metal1),
slow, 125 C                                         at 1.08 V                             pad connections 0.27
Memory BIST         bist-12   18.87 mW  0.063 mW    15.7 mA       VDD 0.087%, VSS 0.043%  0.31 (Metal1)
pass 0, typical                                     at 1.20 V
==================  ========  ========  ==========  ============  ======================  =====================

Every power run counts the 70,458 decap cells, which have no switching power but leak through
their gate oxide: 0.052 mW at the typical corner and at BIST, 0.195 mW at the fast corner
(1.32 V, -40 C) and 0.013 mW at the slow corner (1.08 V, 125 C), summed from each run's
per-instance power. Their leakage follows the supply far more than the temperature, so it is
largest at the fast corner. The 1,020 spare cells hold still and draw leakage alone.

The peak workload is a dual-channel 256-tap FIR with TDM streaming, which keeps both MACs, both load
units and program fetch busy in every cycle. The BIST case is pass 0, in which program SRAM 0 and
data banks X0 and Y0 run March C- together. The specification's limit on IR drop is 2% per rail at
1.25 times the peak workload's power, and the locked limit 1.6% at that power. At 1.25 times the
typical corner's power the worse rail drops 0.136% (VDD). The fast corner draws 1.270 times the
typical power but only 1.155 times the current, which sets the drop, so the 1.25 times case covers
it. The worst nodes, and the place of the worst EM ratio of every layer, via class and pad
connection, are in the IR and supply EM reports of the release record. The worst EM ratio of the
peak cases lies on a short piece of Metal1 at (1996.0, 891.4) um, 7.5 um inside the core's east
edge, where the strap from the east VDD pad 33 comes in. The EM ratio is the current over 35% of the
technology LEF's DC limit, so any ratio below 1 passes.

Leakage is small in this kit. At the slow corner and 125 C it is 0.062 mW, of which the standard
cells take 0.049 mW (the decap cells 0.013 mW of it) and the SRAMs 0.013 mW, and the pads 0.3 uA
on the core side. The largest core current at 125 C is estimated by ``make leakage-125c`` as the
fast run's 39.23 mA at 1.32 V plus the 125 C leakage taken to 1.32 V. The standard cells'
leakage grows 2.309 times in power from their 1.08 V to their 1.35 V view at 125 C, which is
1.847 times in current, or 1.725 times at 1.32 V on a logarithmic scale. The SRAMs have no 1.35 V
view and are taken to grow alike. This gives 0.098 mA of leakage and 39.33 mA in all, 0.25% over
the fast run.

The kit has no fast-process view at 125 C, so this estimate leaves out the higher leakage of fast
silicon when hot. The leakage would have to grow to 9.81 mA, 100 times the estimate, before it
used up the 1.25 times of the IR target, and to 31.7 mA, 322 times, before the worst supply EM
ratio of the fast run reached 1. The IR limit itself would be reached only at about 530 mA. The
EM figure assumes that leakage spreads over the grid like the workload's current.

The supply EM check of ``full-19`` splits the current among the pads. Each VDD pad carries 4.892 to
6.674 mA and each VSS pad 3.962 to 6.293 mA, 33.9 mA on each rail. The IR and EM solves leave out
the decap cells' leakage (above) and the pads' own power on the core supply. The IR report bounds
the latter from the pad cells' Liberty in the power run: at most 0.128 mW (0.106 mA) at the peak
workload in ``full-17``, from the internal power and leakage of the pads on both supplies and the
switching of the input pads' core-side nets, which leaves the 1.25 times drop at 0.137% (VDD) in
``full-19``. The
rest of the pads' power is the board loads' switching on IOVDD.

IOVDD current was not measured by any run. It depends on how often the board's loads are
switched. As a hand estimate, an output into 10 pF at 3.3 V draws C x V x f, f being the rate of
its rising edges. A TDM lane whose bits alternate at 12.288 MHz then draws 0.20 mA, and
``spi_miso`` alternating at 25 MHz draws 0.41 mA.

Clocks
------

The three clocks are asynchronous to each other, and each has its own pad and tree.

============  =====  ==========================  ==================================================
Clock         Pad    Frequency                   Notes
============  =====  ==========================  ==================================================
clk           49     118 MHz (8.474 ns) at most  At least twice tdm_bclk (24.6 MHz) while TDM is
                                                 out of reset, because TDM events cross to clk as
                                                 toggles that can change at every bit clock.
                                                 25 MHz (40 ns) during scan shift. Memory BIST
                                                 runs at the clk frequency
tdm_bclk      21     12.288 MHz (81.38 ns)       256 bit clocks a frame, 48 kHz frames
spi_sclk      7      25 MHz (40 ns) at most      SPI mode 0, runs only during a frame, and at
                                                 most two thirds of the clk frequency
============  =====  ==========================  ==================================================

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
for hold, with 250 ps of setup and 50 ps of hold uncertainty on every clock and a 5% derate.
Jitter of the board's clocks has to fit inside that uncertainty. Clocks are constrained with a 50%
duty cycle.

Each clock pad drives its own buffered tree, and the test clock multiplexers put tdm_bclk's and
spi_sclk's registers on clk in shift mode. ``make clock-tree-report`` gives the trees of the ECO
layout with its extracted parasitics, one mode and one corner per timing session. Insertion is
the arrival of the rising edge at the sinks (register clock pins and the SRAMs' ``A_CLK`` and
``A_BIST_CLK``) from the clock port, without the 5% derate. Skew is the spread of those arrivals
over all sinks of the clock. The skew that timing sees between a launching and a capturing
register is smaller and is part of every path's slack. Memory BIST runs on the functional
constraints, so its rows equal the functional ones.

=========  =====  ======  =====  ===============  ======  ===============  ===========
Clock      Mode   Corner  Sinks  Insertion, ns    Skew    Levels, cells    Clock gates
                                 min to max       ns      buffers          and muxes
=========  =====  ======  =====  ===============  ======  ===============  ===========
clk        func   slow    3,545  2.294 to 2.561   0.267   12, 1,194        94, 0
clk        func   fast    3,545  0.960 to 1.074   0.114   12, 1,194        94, 0
tdm_bclk   func   slow    498    1.695 to 1.764   0.069   10, 177          13, 1
tdm_bclk   func   fast    498    0.734 to 0.760   0.026   10, 177          13, 1
spi_sclk   func   slow    301    1.353 to 1.392   0.039   7, 59            0, 1
spi_sclk   func   fast    301    0.574 to 0.602   0.028   7, 59            0, 1
clk        shift  slow    4,344  2.294 to 2.561   0.267   12, 1,428        107, 2
clk        shift  fast    4,344  0.960 to 1.074   0.114   12, 1,428        107, 2
=========  =====  ======  =====  ===============  ======  ===============  ===========

Levels count the cells from the pad cell to the deepest sink, and the trees have no inverters.
The 102 spare flops have their clocks tied low and are in no tree. At the typical corner and the
peak workload the clock networks, pad cells included, take 4.48 mW, 10.8% of the power (clk
4.41 mW, tdm_bclk 0.07 mW, and spi_sclk only leakage, since the workload keeps SPI idle). The
figures are from ``make clock-tree-report`` on release 1.6's layout and the power of
``full-17``. clk's skew, 0.267 ns at the slow corner and 0.114 ns at the fast one, is within the
project's own targets of 0.35 and 0.15 ns (release 1.5: 0.214 and 0.137 ns). spi_sclk's skew,
0.039 ns at the slow corner and 0.028 ns at the fast one, is within its own target of 0.057 ns
(release 1.5: 0.060 ns at the slow corner, over it). The skew that timing sees is part of every
path's slack, and timing is closed at every corner.

Resets
------

``rst_n`` is the chip reset. It asserts asynchronously, and its release is synchronized in the
clk and tdm_bclk domains, so clk must run for the chip to leave reset. After chip reset the core
and the TDM port are held in reset by their bits in CONTROL, all GPIO pins are inputs, and the
host boots the program over SPI before it clears CORE_RESET.

============  ==============================  =====================================================
Reset         Asserted by                     Clears
============  ==============================  =====================================================
Chip          ``rst_n`` low                   everything. CONTROL comes up with CORE_RESET and
                                              TDM_RESET set
Core          CONTROL.CORE_RESET over SPI     sequencer, slots, register file and accumulators.
                                              Memories, host registers, GPIO and TDM keep running
TDM           CONTROL.TDM_RESET over SPI      both sides of both TDM FIFOs, the serializers and
                                              the TDM status flags. Each serializer finishes the
                                              slot that it is sending, or whose words it has
                                              fetched, and then sends zeros
SPI frame     ``spi_cs_n`` high, or chip      the SPI shift register, bit counter and held read
              reset                           data
============  ==============================  =====================================================

TDM_RESET reaches the bit clock side through a two-flop synchronizer in tdm_bclk, so it takes
effect just after the second tdm_bclk edge after the write, and only while tdm_bclk runs. Its
release, and when tdm_bclk may be stopped, are given in the Interface document (Resets).

After ``rst_n`` rises, the SPI port ignores the rest of any frame in progress. It answers only a
frame whose ``spi_cs_n`` falls after ``spi_cs_n`` has been high with ``rst_n`` released, so the
host must hold ``spi_cs_n`` high across the end of reset.

Board timing
------------

Budgets count from the clock edge at the clock's own pad, as the board sees it. Every input is
sampled and every output launched on the rising edge.

==========================  ==========  ==============================================================
Ports                       Clock       Budget
==========================  ==========  ==============================================================
tdm_din[3:0], tdm_fsync     tdm_bclk    valid at the pad at most 35 ns after the edge, held until the
                                        next edge
tdm_dout[3:0]               tdm_bclk    valid at the pad 35 ns before the next edge, changing no
                                        earlier than that edge
spi_mosi, spi_cs_n          spi_sclk    valid at the pad at most 16 ns after the edge, held until the
                                        next edge
spi_miso                    spi_sclk    valid at the pad 18 ns before the next edge (22 ns after the
                                        edge at 25 MHz). Its level is guaranteed from the third rising
                                        edge of a frame
gpio[11:0], spi_irq,        none        asynchronous. GPIO inputs pass two-flop synchronizers in clk,
core_run, rst_n                         and every path from or to these pads is bounded at 25 ns
                                        (20 ns for rst_n)
==========================  ==========  ==============================================================

Between frames ``spi_cs_n`` stays high for at least one spi_sclk period. It falls at least one
spi_sclk period less 16 ns before the first rising edge of a frame (24 ns at 25 MHz), as the
budget above gives, and rises at least half a period after the last.

Every output drives a 10 pF board load. Inputs are timed with the board's edge at the pad at 1.1
to 2.0 ns (10 to 90%), which is what a 3.3 V driver of 50 to 90 ohms gives into 10 pF. A slower
board edge is outside what was timed. ``full-17`` met every port budget with this edge.

Note that the gpio pads (sg13g2_IOPadInOut16mA) and ``spi_miso`` (sg13g2_IOPadTriOut16mA) see the
board's 10 pF plus their own pad capacitance and wiring, 10.29 pF in ``full-17``, while the
Liberty delay tables of these cells end at 10 pF. Timing at these 13 pads therefore rests on
delays extrapolated about 3% past the kit's characterized load. The sign-off capacitance check
reports them as over their limit, and that check stays open. Board loads above 10 pF at these
pads widen the gap.

Test
----

**Scan.** With ``test_mode`` high the TDM and SPI domains run on clk, the reset synchronizers are
bypassed, and only ``rst_n`` resets anything. ``scan_en`` high shifts the six chains and opens
every clock gate, and ``scan_en`` low captures. Both pins must be held low in normal use. Every
flop of the design is a scan flop in one of the six chains. The layout also holds 102 spare flops
for metal-only fixes, which are in no chain: their inputs are tied low, so a chain through them
would test only the ties, and a spare must stay free to be wired into a fix without cutting a
chain. A fix that uses one can add it to a chain in the same metal change.

**Entering and leaving test mode.** Change ``test_mode`` only while ``rst_n`` is low, and keep
``rst_n`` low for at least 40 ns on each side of the change, with ``scan_en`` low and ``spi_cs_n``
high. clk, tdm_bclk and spi_sclk may run or be stopped meanwhile. The 40 ns cover the 20 ns bound on
``rst_n`` and the 11.932 ns that ``test_mode``, which no mode times, takes to reach its last reset
pin at the slow corner on release 1.6's layout, or 12.528 ns with the 5% derate
(``make test-mode-path``, an unconstrained path report from ``test_mode``). The same report gave
9.938 ns on release 1.5's layout, 10.11 ns on release 1.4's, 12.27 ns on release 1.3's, before test_mode had a
tree of strong cells, and 10.97 ns on release 1.0.1's. A board that ties ``test_mode`` low meets the
rule. If ``test_mode`` changes while ``rst_n`` is high, test mode releases the core and TDM resets
that CONTROL holds, the core starts on whatever the program memory holds, and a clock multiplexer
can cut a clock pulse short. ``make test-mode-reset`` simulates 28 changes made by the rule on the
final netlist and finds all 4,324 flops, and the 102 spare flops, in their reset state after each,
with no SRAM access.

=====  ============  ============  ======
Chain  Scan in       Scan out      Flops
=====  ============  ============  ======
0      gpio[0]       gpio[6]       721
1      gpio[1]       gpio[7]       721
2      gpio[2]       gpio[8]       720
3      gpio[3]       gpio[9]       721
4      gpio[4]       gpio[10]      721
5      gpio[5]       gpio[11]      720
=====  ============  ============  ======

The lengths are from the scan report on release 1.6's layout (4,324 flops, 0.14% apart, and the
102 spare flops outside the chains), which ``make signoff`` ran with ``full-17``. Shift runs at
25 MHz on clk, so a full load takes 721 clocks, 28.84 us.
The tester drives every input and strobes every output against the rising edge of clk with a
budget of 16 ns (0.4 of the 40 ns shift period) each way. The scan shift simulation passed all
six chains on the ECO netlist with ``full-17``.

In test mode the scan-out pins gpio[11:6] are driven by the last flop of each chain, whatever
``scan_en`` holds, so with ``scan_en`` low and clk running they follow those flops' functional
values. The chains are stitched by placement, and their ends can change with each layout. In release
1.6 all six end at flops of the DSP core (three in the ALU, two in one address unit and one on the
read data of X bank 2), so these pins follow the program while the core runs in test mode. In
releases 1.3 to 1.5 chain 4 ended at the host interface's interrupt flop, and gpio[10] followed
spi_irq. Such a pin changes only at clk's rising edges.

**Memory BIST.** BIST runs March C- on all ten SRAMs at the clk frequency, with ``test_mode`` low.
It is started and read over SPI, and takes about 15,400 clk cycles (130 us at 118 MHz). The
memories' contents are lost, so the program must be booted again afterwards. The registers are
described in the Interface document (Host registers and Memory BIST).

1. Keep CONTROL.CORE_RESET at 1. It is 1 after chip reset, and a start is refused while the core
   runs.
2. Optionally set IRQ_ENABLE bit 2 (BIST_DONE), so that ``spi_irq`` rises at the end.
   Frame: ``01 04 00 00 00 04``.
3. Write CONTROL with CORE_RESET, TDM_RESET and BIST_START (0x0D). Frame: ``01 01 00 00 00 0D``.
4. Wait for ``spi_irq``, or read STATUS (frame ``02 02``, a dummy byte, then 4 bytes) until
   BIST_DONE (bit 3) is 1 and BIST_BUSY (bit 2) is 0.
5. Read BIST_PASS in STATUS[17:8]: one bit per SRAM, bit 8 for program SRAM 0, bit 9 for program
   SRAM 1, bits 10 to 13 for X0 to X3 and bits 14 to 17 for Y0 to Y3. 0x3FF means every SRAM
   passed.
6. Clear IRQ_STATUS.BIST_DONE by writing 1 to bit 2. Frame: ``01 03 00 00 00 04``.

Bytes are sent most significant bit first, and register data most significant byte first. Memory
BIST passed on the final netlist of ``full-17`` from three random start states and from all ones.
The same netlist with bit 17 of Y bank 2 held at 0 read BIST_PASS 0x2FF, which marks Y2
alone as failed (``make bist-fault``).

Hand-off views
--------------

``make views`` writes the views into the build folder's ``views`` directory from the ECO
database, and ``make signoff`` builds and checks them after its sign-off run. They are build
results and are not kept in the repository. A ``MANIFEST`` beside them lists each file and its
source.

=====================  ==================================  ==================================================
View                   File                                Checked by
=====================  ==================================  ==================================================
GDS, seal ring, fill   ``algieba.gds``                     ``views-check-gds``: the same SHA-256 as the GDS
                                                           that the sign-off run read, and that run's DRC and
                                                           LVS
LEF abstract           ``algieba.lef``                     ``views-check-lef``: size equals the die, every
                                                           port and supply net at its bond pads' centres on
                                                           TopMetal2, every routing layer blocked but the pins
Timing model, func     ``algieba_slow.lib``,               ``views-check-timing``: slack at 14 pad checks
mode, per corner       ``algieba_typical.lib``,            against flat timing of the same corner, within
                       ``algieba_fast.lib``                25 ps
Netlist                ``algieba.v``                       ``make equiv`` in ``make signoff`` (the same file)
Netlist with supplies  ``algieba_pg.v``                    ``views-check-netlists``: the same cells, masters
                                                           and signal connections as ``algieba.v``
SPEF, per corner       ``algieba_slow.spef``,              ``views-check-parasitics``: the three agree below
                       ``algieba_typical.spef``,           the header, capacitance 1.12 and 0.88 times the
                       ``algieba_fast.spef``               typical at slow and fast
SDC, per mode          ``func.sdc``, ``shift.sdc``,        the sign-off run's timing, which read them, and
                       ``mbist.sdc``                       ``views-check-sdc``: the board's 10 pF at every
                                                           output, read in the units of the first line
=====================  ==================================  ==================================================

Note two limits of these views:

* The timing model keeps no exception through a pad, so it times the GPIO inputs as if
  synchronous to clk, with hold checks at them that flat timing never makes, and it adds clock
  latency to the GPIO, ``spi_irq`` and ``core_run`` outputs that the constraints remove. Treat
  ``gpio[11:0]``, ``rst_n``, ``spi_irq`` and ``core_run`` as asynchronous, as the board timing
  above does, and read the model only at the TDM and SPI ports. The check compares those ports
  exactly, and holds the GPIO paths only to being no looser than flat timing.
* Each SDC view begins with ``set_units -time ns -capacitance fF -resistance kOhm``, because
  the sign-off run writes its loads in fF (``set_load 10000`` for the board's 10 pF) while the
  kit's Liberty counts in pF. OpenSTA and OpenROAD only compare ``set_units`` with the units in
  force. They warn where the units differ and still read the load as 10,000 pF, so give
  ``set_cmd_units`` with the same arguments before ``read_sdc`` there. ``views-check-sdc``
  reads each view that way with the slow corner's Liberty and ``algieba.v`` and finds 10 pF
  within 1% at all 19 outputs.

What rests on estimates
-----------------------

The kit gives slow, typical and fast Liberty views for both SRAMs, so their timing is
characterized at every corner used. Some figures still rest on the SRAMs' models or on other
estimates:

* SRAM power comes from the internal energy per access in the kit's Liberty files, not from a
  simulation of the array. It is 25.73 of the 41.69 mW in ``full-17``, 33.65 of the 52.94 mW in
  ``fast-9``, 21.30 of the 34.46 mW in ``slow-8`` and 12.32 of the 18.87 mW in ``bist-11``, so
  these totals and the currents above are estimates.
* The SRAMs are abstracts (LEF) in the supply grid. The IR and EM checks end at their supply
  pins, and the drop and current density inside the arrays are not included.
* The largest current at 125 C is the fast run's current plus the slow corner's leakage scaled
  to 1.32 V. The kit has no fast-process view at 125 C, so fast silicon's leakage when hot is
  not covered, although the margins above leave room for 100 times the estimate.
* The pads' own core-side current enters the IR check only as an upper bound, and not the
  supply EM check.
* AC (RMS and peak) current limits of the grid were not checked, because the technology LEF
  gives only DC limits (``DCCURRENTDENSITY AVERAGE``).
* Timing at the 12 gpio pads and ``spi_miso`` rests on delays extrapolated past 10 pF, as noted
  under Board timing.
* IOVDD current is a hand estimate only.
* Crosstalk: the sign-off command checks no noise. ``make noise-report`` stands in, an estimate
  of the glitch that switching neighbours can put on every reset, clock, test_mode and scan_en
  net, against thresholds simulated with the kit's cell netlists and models (0.52 to 0.56 V at
  the slow corner). It is a lumped bound with every neighbour switching at once at its driver's
  edge, and it leaves out timing windows, the neighbours' real activity, delay noise, noise that
  a buffer passes on, distributed effects along a wire and couplings under 0.1 fF that the
  extraction grounds. scan_en and test_mode are judged both held low and held high. On release
  1.6's layout no covered net reaches half its threshold. The worst is a reset tree leaf driven
  by a single-strength buffer that repair added, at 0.32 of it, and the worst clock, test_mode
  and scan_en nets are at 0.16, 0.09 and 0.12. The estimate walks back from reset pins through
  buffers and inverters only, so a net that reaches one through a logic gate is not judged. The
  router's own check still flags one net at the ECO, which is such a net.
