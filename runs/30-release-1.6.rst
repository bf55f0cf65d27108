Release 1.6: the TDM transmitter's window fixed at the count and its reset synchronized (full-17, full-18)
==========================================================================================================

Release 1.6 is commit bc2bbec, a new layout of release 1.5 (commit ef6302e) with two faults of the
TDM transmitter mended in the RTL. The constraints change only in the reasons of the clk to
tdm_bclk exception and of the crossing list; the die, the macro placement and the 53 % starting
utilization are release 1.5's, and the core is one site (0.48 um) wider, since synthesis gives
1,341 um2 more.

Release run
-----------

``full-17`` (run 57) is ``make signoff SIGNOFF_ARGS=--record THREADS=8 RUN_NAME=full-17`` in a
fresh clone of 35d2a5a with an empty build folder::

    SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

Its own checks passed but for ``clock-leaves-bad-input``: this layout's leaf balancing needed no
move, so it never asked the noise estimate, and the bad input, which takes the threshold table
away, ran through. Commit bc2bbec makes the balancing refuse a missing table before any move; the
target then passed on full-17's build folder. ``full-18`` (run 61), the same command at bc2bbec
in a fresh clone, is the release run, and ``runs/signoff.csv`` holds its figures. The corner runs
``slow-8``, ``fast-9`` and ``bist-11`` and ``make leakage-125c`` (runs 58 to 60) ran in a second
clone of 35d2a5a on a copy of full-17's build folder.

The goals passed 9 of 9, the faults 4 of 4, gate-level simulation 22 of 22. ``excepted_endpoints``
rose from 4,890 to 6,166 (see below).

Fault 1: a stream that never recovers
-------------------------------------

The transmitter judged the head of its FIFO by its channel against the expected channel: late 1 to
16 channels behind, early 1 to 15 ahead. Channel numbers repeat every frame, so a word that waited
behind others long enough looked early again and was kept for a later slot. After a pause of a
forwarding program, or a core reset whose restarted program forwards the words left in the receive
FIFO, the FIFO filled with such words, fresh pushes found it full, and every window took as many
words as the program pushed, so the backlog never drained.

Each word now gets its window when the FIFO counts it: if slot n is being sent, the window of its
own slot among slots n+1 to n+4, else it is late. The window is kept as the frame bit of a 4-bit
window number whose low bits are the word's own slot, one flop per entry, set as the synchronized
write pointer passes the entry; a head counted at the same edge takes the bit from its channel
directly. Judged against that window, a word can only become late, never early again, and every
word leaves the FIFO within 160 bit clocks of its count (the window in progress or next, plus four).
The promise for words in order now has its earliest push (no earlier than the end of the window of
slot s-4), and after a pause, a core reset or an underrun every slot whose window starts 288 bit
clocks after the last push out of order or time carries its own word. The 288 come from the worst
case: the last late word counted 3 edges after its push and gone 159 edges later, a push in order
dropped at a full FIFO just before that, and its window up to 120 bit clocks after it. A throwaway
Python model of the rule, outside the repository, with random late pushes followed by programs in
order (3,000 cases for each of three program shapes) saw at most 251 bit clocks, and at most 152
from a count to the word's drop.

The tests use a forwarding program of the peak workload's shape. Release 1.5's RTL fails
``test=tdm`` (pauses at ten phases, 3 of them lock) with 5 errors and ``test=resets`` (core
releases at ten phases, bits 7 and 103 lock) with 30 errors, 20 of them from the TDM_RESET cases
below; release 1.5's rule is now a fault of the sign-off configuration, caught by ``test=resets``::

    faults tx_window_release15 pass caught by bench:run/test=resets: BENCH FAIL 10 errors in resets,
      after: ERROR at 1114075.4 ns: core reset cleared in bit 7: frame 51 channel 20 sends 000000

Fault 2: TDM_RESET asserted between the captures of one edge
------------------------------------------------------------

The bit clock side's reset synchronizer asserted at once from the CONTROL flop, so ``active`` and
the read pointer could clear inside the setup window of the edge that loads a lane word and
``slot_valid``, and a fetched slot go out as a mixed or runt word. The request now passes two flops
in tdm_bclk (``reset_request_sync``, with reset_sync's test-mode bypass), so the bit clock side
enters and leaves reset just after an edge and every register of the side sees it at the same
edge. The core side follows the bit clock side both ways, so neither side sees the other's
pointers jump, and from the write on the core sees the FIFOs held, as before. TDM_RESET now acts at
the second tdm_bclk edge; the release times are unchanged. The crossing list names ``tdm_reset``
and ``bclk_ready`` as two-flop synchronizer crossings (crossings 15 of 15), and recovery and
removal of the new reset are timed within tdm_bclk (slack 63 of 63).

A zero-delay simulation cannot show the cut word. ``test=resets`` writes TDM_RESET at eight
phases against a slot's fetch and expects the slot fetched by the second edge whole, which release
1.5's assertion fails (a fault of the configuration, 20 errors). ``make tdm-reset-edge`` binds a
check into ``test=resets`` that the transmitter's reset and the transmit FIFO's read-side reset
change only in a time step with a rising tdm_bclk edge: 44 changes, all at edges; with release
1.5's assertion 22 of 46 fall between edges.

The router's crosstalk count
----------------------------

The first layout of the new RTL (a trial of the working tree, setup +0.922 ns, hold +0.106 ns)
left 14 nets flagged at the ECO, the named one the core reset synchronizer's input: an a21oi_1
behind buf_2 load buffers, at 0.95 of the supply. The tree driver loop sizes only tree cells and
stopped there. The clock tree stage now gives the gate that forms each reset synchronizer's input
size 2 and its buffers size 4, all kept (a21oi_2; the clk side's o21ai_1 has no larger size). The
next trial and full-17 left 1 net, rst_n's complement leaf into that gate, at 0.63, whose leaf
driver is already an inv_16 with size 8 or more above it::

    cts 25 1.00
    global_route 86 1.00
    eco 1 0.63

Area
----

``make area-report`` on full-17 (ECO database, um2): synthesized logic 497,978 (release 1.5:
494,025), setup repair buffers 38,509 and rebuilt gates 7,214, resizing 2,593, electrical repair
10,696, hold on data 9,859 and none on scan_en or rst_n, the clock trees 17,979, the five reset
trees 8,908, the scan_en, test_mode and rst_n trees 10,217, spares, ties and diodes 22,094: total
626,097 against the goal of 631,400 (release 1.5: 626,980). The same target rebuilt releases 1.3
and 1.4 from their commits and gave their ECO DEFs byte for byte.

excepted_endpoints
------------------

Timing on the ECO netlists with the func constraints finds 312 endpoints reached from rst_n
against 157 on release 1.5's rebuilt layout: synthesis now builds the SPI frame reset with rst_n
on one input of an a21o (``_22697_``), so rst_n reaches the reset pins of the 155 SPI frame flops,
under its 20 ns bound. The clk to tdm_bclk crossing has 133 endpoints against 126 (the window bits
and the new synchronizer). A sign-off exceptions run on release 1.5 rebuilt from ef6302e gave
4,890 again.

Figures
-------

From full-17 and its own checks, and from slow-8, fast-9, bist-11 and ``make leakage-125c`` on
the same layout:

============================================  ==========================  ========================  ========================
target                                        bound                       release 1.5 (full-16)     release 1.6 (full-17)
============================================  ==========================  ========================  ========================
setup func/mbist, shift                       >= +0.85, >= +0.78 ns       +1.003, +0.823            +0.907, +0.907
hold, every mode and corner                   >= +0.08 ns                 +0.102                    +0.105
power, typical                                <= 43.0 mW                  41.81                     41.69
cell area                                     <= 631,400 um2              626,980                   626,097
clk skew slow / fast                          <= 0.35 / 0.15 ns           0.214 / 0.137             0.267 / 0.114
tdm_bclk, spi_sclk skew slow                  <= 0.130, 0.057 ns          0.079, 0.060 (missed)     0.069, 0.039
largest clk insertion                         <= 2.721 ns                 2.464                     2.561
clk network power                             <= 4.94 mW                  4.507                     4.410
noise estimate over 0.5                       none                        0 of 3,644 (0.30)         0 of 3,661 (0.32)
router's count at the ECO                     none                        5 (missed)                1 (missed)
trunk rules dropped                           none                        0                         0
IR worst rail typ / fast / slow / BIST        <= 1.6 %                    0.102 / 0.101 / 0.106 /   0.113 / 0.114 / 0.116 /
                                                                          0.064                     0.089
supply EM typ / fast / slow / BIST            < 1                         0.55 / 0.64 / 0.51 /      0.50 / 0.58 / 0.46 /
                                                                          0.36                      0.31
leakage at 125 C                              within IR and EM room       0.062 mW, 0.099 mA        0.062 mW, 0.098 mA
spares worst, clusters at the transmitter     <= 200 um, >= 2             173.9 um, 4               175.3 um, 2
test_mode to last reset pin                   <= 20 ns                    9.94 ns                   11.93 ns
============================================  ==========================  ========================  ========================

The IR rail that is worst moved from VSS to VDD (a clk leaf buffer at (637.7, 1391.6) um). The
core's growth by one site moved pad 50 by 1 um (least bond pad pitch 100 um, pad list made again).
The wire values leave 22.7 % RMS error on this layout (24.6 % if fitted on it).

Not done
--------

The router's last net (above). The stream's recovery bound is a hand analysis checked by a model
and by the bench from an upper bound on the last late push, not a proof. The pause and core reset
cases that lock release 1.5's rule depend on where the test program stands in the frame.
