Verification
============

The testbench ``algieba_tb`` holds the chip as ``dut`` and reaches it only
through its pads. It boots short programs over SPI, streams TDM frames and
drives the GPIO pins, then reads results back over SPI or takes them off the
TDM output. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Expected values come from two places. The reference model runs every program
that the chip runs, and the results of both are compared word by word. Where
the instruction-set or interface document gives a number or a rule (a rounding
example, a latency, the transmit rule of the TDM port), the testbench also
checks the chip against that number directly, so a fault shared by the model
and the RTL still shows.

Testbench
---------

==================== =====================================================================
part                 function
==================== =====================================================================
SPI master           mode 0 at 25 MHz, the four commands with address and dummy bytes,
                     bursts, and frames cut after any bit
TDM source           frame sync and four lanes at 12.288 MHz, with random samples below
                     half scale or a pattern of frame and channel number
TDM sink             decodes the output, one bit behind the frame sync, into channel
                     words, and flags a slot whose last eight bits are not zero
GPIO pins            a tri-state driver and a weak pull on each pin; a pin that follows
                     the pull is not driven by the chip
spi_miso             a weak pull shows that the pin floats between frames
reference model      the core model, with the bench's view of the TDM FIFOs, mailbox and
                     GPIO behind its I/O registers
transmit model       the transmit FIFO and its fetch windows, one action per bit clock,
                     for ``test=tdm`` and ``test=tx_underrun``
program builder      bundles from the assembler package, with forward jump and loop ends
==================== =====================================================================

The clk period is taken from ``+period_ns``. The bit clock (81.38 ns) and the
SPI clock (40 ns) start at phases unrelated to clk and to each other. A
watchdog stops every run after 3 ms of simulated time with ``BENCH FAIL``.

The same runs are repeated on netlists from random start states, so the
bench judges no output before ``rst_n`` has acted, reads back only memory that
the run itself wrote, and draws its data from a fixed-seed generator rather
than ``$urandom``.

Runs
----

Each run is named by its plusargs. The review findings are those of the plan
review (R1 to R16 of the first review, S1 to S6 found later, and E1 to E5 of
the release 1.2 plan).

================ ======================================================================== ========
run              what it checks                                                           findings
================ ======================================================================== ========
test=workload    Dual-channel 256-tap FIR on lanes 0 and 1 of every slot, taps split over R1
                 both MACs and read out with RDS, while all 32 channels stream each way
                 and lanes 2 and 3 pass through. Both MACs, both load units and fetch are
                 busy in about 92% of the cycles. Five frames of output are checked
                 against a golden FIR and against the model.
test=mac         Issue-to-readable latency at distances 1 to 6 after MPY and MSU, and 1   R1, R2
                 and 2 after MAC, CLR and LDA, a MAC into one accumulator every cycle,
                 the rounding and saturation corners of the instruction set, RDS of
                 halves that saturate alone (+1.62 and -1.26), ties, and sums beyond 56
                 bits, EXP and EXPA on large and small values, NORM on both MACs, NORM
                 and a MAC on one accumulator in one bundle. MAC0 readouts into r1,
                 r12, r13 and r15, with markers in r12 to r15 that a readout must not
                 change. A second program checks all 56 bits of 57 NORM results
                 (counts -64 to 13 on dense, mixed, near -1.0 and small values), as
                 described below.
test=bypass      Each of the five result sources (ALU, MAC0, MAC1, LSU1, LSU0) read at    R11
                 t+1 and t+2 by each of the eight operand ports, write priority with up
                 to five writers of one register, a load pair against an ALU or MAC write
                 to one of its registers after an idle bundle, ALU operations, CYCLES
                 (exactly 3 and 4 when read at addresses 0 and 1, and 10 over ten
                 bundles) and LOOP_COUNT (kept over OUTs to an unused address and to
                 CYCLES), and the AGU (circular buffers both ways, steps, SETAR, the wrap
                 at 1023, bank edges, and SETS and SETL with ones in immediate bits
                 [10:9], which must leave A alone).
test=sequencer   Delay slots of taken and untaken jumps, nested CALL and RET, DO counts   R10, S2
                 0, 1 and 3 with one- and two-bundle bodies, a count from LOOP_COUNT,
                 the same count again after an OUT to CYCLES,
                 nested loops ending on one address, a zero-count inner loop sharing its
                 end with an outer loop of 3, four nested levels, and every condition
                 after CMP of six pairs.
test=halt        Host halt of a FIR-like loop at its WAIT, twice, with program read-back  R5, S1
                 over SPI while halted and word 0x1FF left on the SRAM outputs. The
                 results must equal those of the model's uninterrupted run.
test=resets      Boot write and register read as the first frame after rst_n. rst_n       R3, R12,
                 pulsed in a long memory write with spi_cs_n held low while TDM streams,  S3, S5
                 spi_cs_n raised inside a data group, core reset in mid-program with TDM
                 running (late words), TDM reset in mid-slot of a full-scale word, each
                 followed by an access right after the release. A forwarding program
                 reset and released at ten phases of a frame, every slot exact from 288
                 bit clocks after its last late push, and TDM_RESET written at eight
                 phases against a slot's fetch (the slot fetched by the second tdm_bclk
                 edge whole, zeros after it).
test=spi         A register burst as the first frame after rst_n, register and memory     R3, R13
                 bursts, read-only and unused registers, program addresses wrapping at
                 512, refused memory access while the core runs, an unknown command and
                 memory space 3, aborted reads followed by a read, the mailbox both ways
                 with the MBOX condition, interrupt set, mask and clear, and a clear that
                 meets an event in every cycle.
test=tdm         All 32 receive channels in order, transmit words checked against the     S5
                 transmit rule with in-order, missing, late and early words and a
                 transmit FIFO overflow, flags read and cleared by the core just after
                 a frame sync, TX_CHAN, and a receive overflow behind a halted core. A
                 forwarding program of the peak workload's shape paused at ten phases
                 of a frame (1,466 cycles from bit 237 among them), every slot exact
                 from 288 bit clocks after its last late push.
test=tx_underrun Release 1.1: fetch windows that find the transmit FIFO empty, driven by  S5
                 a straight-line program timed from a frame sync: words for the waiting
                 lane pushed inside the window (lane 0, and lane 2 after lanes 0 and 1
                 were sent), a word for lane 2 while lane 0 waits, windows that stay
                 empty after a reset and with a full push history, lanes that step past
                 an early stale word, the slot after each, and a ninth word into a full
                 FIFO. Every lane is checked on tdm_dout, and TX_UNDERRUN, TX_LATE and
                 TX_OVERFLOW after every window.
test=tx_underrun Release 1.2's rule, in the sources since. Fetch windows that     S6, E1,
                 the transmit FIFO empty, driven by a straight-line program timed from a  E3, E4
                 frame sync: the first window after a chip reset and after a TDM reset,
                 each with a lane 0 word pushed in mid-window, a word for the waiting
                 lane pushed in mid-window (sent), the interface document's example (a
                 lane 2 word pushed between the fourth and fifth edges while lane 0
                 waits, dropped with TX_LATE at the next window), a word for lane L+k
                 counted exactly at action 8-k (sent) and one action later (dropped at
                 the next window), pushes half a bit clock either side of the deadline,
                 and the extra crossing edge, made by holding the first stage of the
                 write pointer's synchronizer for one edge (a bench-only force, in RTL
                 runs only). Every lane is checked on tdm_dout, and TX_UNDERRUN, TX_LATE
                 and TX_OVERFLOW after every window.
test=bist        BIST started over SPI in core reset passes on all ten SRAMs. Memory      R4
                 access, a second start and clearing CORE_RESET are refused while it
                 runs, a start while the core runs is refused, and a second run clears
                 BIST_DONE and BIST_PASS. The run begins with its own power-up reset,
                 after which BIST must be idle and a memory word must read back.
test=gpio        Directions after reset, host and core outputs, synchronized inputs, core R6
                 and host writing GPIO_OUT in one cycle (core value 0x0E0), and test
                 mode with scan_en low, in which gpio[5:0] are undriven and gpio[11:6]
                 driven, whatever GPIO_DIR holds. CORE_RESET is left set through test
                 mode, which releases the core, so its program must raise spi_irq
                 through MBOX_OUT. The pins are read under a low and then a high pull,
                 both while clk is high in one cycle, so a driven pin reads the same
                 under both whatever its value, even one that changes at clk edges.
================ ======================================================================== ========

NORM results
------------

An RD shows only bits [47:24] of an accumulator, so the NORM program checks
the whole result another way. Each case builds P = h * 2^24 + 2l with LDA and
a MAC, normalizes it by s and then subtracts the expected result with its
bit 0 cleared (two MSUs of the upper word by 0x400000 and one of the lower
word halved by 1, since a product never sets bit 0). The remainder must be
exactly bit 0 of the result, so EXPA of it must be 46 or 47, and an RD after
NORM by +40 must be 0x010000 or 0. The testbench computes the subtracted
words and writes them with the inputs as a table in X, and the program runs
one case per loop iteration.

Power-up in test mode
---------------------

Every run starts with test_mode high, where the reset synchronizers and the
SPI frame reset pass rst_n straight through, and then lowers rst_n, so every
internal reset falls with it. In simulation an asynchronous reset acts on its
falling edge, and otherwise only at a clock edge. A reset that is low from time
zero never clears a flop whose clock is stopped in reset, such as the SPI
registers on spi_sclk or a register behind a clock gate, and from a random
start state these flops keep their values. Random SPI registers, for example,
sent a stray request after reset and dropped the first SPI write.

The other runs lower test_mode 20 ns after rst_n falls and release rst_n at
200 ns with clk running. The bist run instead keeps clk stopped through its
rst_n pulse, then gives clk two edges and lowers test_mode, so only the
asynchronous reset has acted. A BIST start left over from the power-up state
then shows as BIST_BUSY and as a refused memory access.

The RTL assertions check only after their rst_n has been seen low, because
before that a flop, and the history that ``$past`` reads, may hold any value.

Figures
-------

``FIGURE fir256_cycles`` is the number of cycles from the issue of the first
bundle of one 256-tap output to the first bundle that can use its RDS result.
The program reads CYCLES one bundle before that first bundle and again one
bundle before the result is usable, and sends the difference through MBOX_OUT.
The schedule of the instruction set gives 134: 129 load cycles (the tables
carry one zero tap), two more MACs, the RDS two cycles later and two cycles of
write-back. The requirement is at most 136.

``FIGURE acc_latency_cycles`` is one more than the shortest distance at which
an RD returns the product of an MPY issued before it. The specification gives
3, and the requirement allows 5.

The workload also prints ``fir_stream_start_ns`` and ``fir_stream_end_ns``,
the window in which the FIR streams, for the power analysis. In the same way
``test=bist`` prints ``bist_pass0_start_ns`` and ``bist_pass0_end_ns``, a
window inside BIST pass 0 (program macro 0 with X0 and Y0), for the power
and IR run at BIST activity. The bench computes it from the end of the start
write and the pass length of 5,120 cycles, with a margin of 1 us at the start
and 200 cycles at the end.

Not covered by the testbench
----------------------------

Capture between the merged TDM, SPI and clk domains in test mode (S4) is not
a bench case. It is covered by timing in the shift mode and by the scan
simulation with a capture cycle, which also shifts ones and zeros through
the GPIO direction and reset bits (R6). The SRAM enable rule around
``A_BIST_EN`` (R4) is checked by the wrapper's assertion while ``test=bist``
runs. The four-state reset simulation covers the power-up part of R5.

Four single-cycle races of the interface document cannot be placed from the
pads, so unit benches test them at the ports of the module that decides them.
``tests/races/host_regs_races_tb.sv`` covers HALT against a host write that
clears HALT_REQ, a host write of MBOX_IN as the core reads it, and a core
write of MBOX_OUT as the host's read takes it. ``tests/races/tdm_races_tb.sv``
covers a TDM status event (RX_OVERFLOW) against the clearing OUT. Each bench
first measures when its event reaches the module, then drives both events
into that cycle and checks the outcome given in the interface document's
table of requests that meet. It also runs each event one cycle ahead of the
other, which must give the two single outcomes in turn, so a bench that
missed the cycle would fail. All four races passed in the project's
simulator (``make race-tests``) and in Verilator 5.046
(``make race-tests-verilator``), and no race is listed as a known miss.
``make race-mutants`` changes one line of a copy of the deciding module six
times, for example so that the clearing write wins over HALT or the core's
read of MBOX_IN returns the new word, and each mutant made its race fail.
CI runs all three. The benches stand in for the SPI slave and the core's read
multiplexer, so those paths and other bit clock phases are not exercised
there. For a core write of MBOX_OUT one cycle before the host's take, which
the interface document covers with the rest of the span from the host's read
request to its take, the bench checks only that the host gets the old word and
a later read the new one.

A change of ``test_mode`` is allowed only while ``rst_n`` is low (interface
document, Test mode). ``make test-mode-reset`` simulates 28 such changes on
the ECO netlist and finds every one of the 4,311 flops, and the 104 spare
flops, in its reset state after each, with no SRAM access (see the checks beside sign-off). The
simulation has zero delay, so a runt pulse from a multiplexer select rests on
the structure: while ``rst_n`` is low every reset pin that ``test_mode``
reaches is held asserted for either value of ``test_mode``.

On a netlist, gpio[11:6] carry the ends of the scan chains in test mode, and
the core that test mode releases keeps changing them at clk edges. In release
1.3's layout chain 4 ends at ``u_core.u_host.irq_q``, which drives gpio[10]
and rose between the two samples of the earlier check, taken 20 ns apart, so
the gate-level run of ``test=gpio`` failed (record 27). ``make
gpio-netlist-check`` runs ``test=gpio`` in the project's four-state simulator
on release 1.3's ECO netlist, which it rebuilds from commit 10fbdb3 in a copy
of that commit. It makes three runs:

================ ============================================== =================================
run              bench                                          outcome required
================ ============================================== =================================
mended           this test                                      pass
pad_oe_off       this test with ``tests/gpio_pad_oe_off.sv``    fail on gpio[7] alone
release13_test   release 1.3's test                             fail on its test-mode check
================ ============================================== =================================

``tests/gpio_pad_oe_off.sv`` forces the output enable of gpio[7]'s pad cell
(``u_pad_gpio_7.u_cell``) low while ``test_mode`` is high. It names a cell of
the netlist and reaches inside the design, so neither the RTL runs nor the
sign-off bench hold it. Release 1.3's test fails at 223,882.1 ns with gpio[10]
at 0 and then 1, as in sign-off, and the mended test passes. ``make
gpio-netlist-check-bad-input`` runs the forced case with ``+no_force``, which
takes the force out, and the check must reject that passing run. On RTL,
``tests/faults/gpio_test_undriven.patch`` leaves gpio[9] undriven in test mode,
and ``bench`` must catch it as a fault of the sign-off configuration.

Known weak points of the testbench, found while writing and running it:

* ``test=tdm`` used to clear the sticky TDM flags inside a transmit fetch
  window, so a TX_LATE could land between the clear and the read behind it,
  depending on the clock phases. It now reads and clears them just after a
  frame sync, about 20 bit clocks before the next window, and passed 94 cases
  of clk, tdm_bclk and start phase in both simulators, where the old test
  failed 18 in Verilator. The fix also found that in Verilator 5.046 the
  script's entries piled up from one iteration into the next (376 entries
  instead of 73), so the sign-off bench runs before this fix tested another
  script than the designed one. The test now builds each iteration in a local
  queue and checks the entry count.
* The 376 entries come from Verilator, not from the script. For a queue
  method or an element write on a queue held in a fixed unpacked array whose
  size is not a power of two, such as ``pushes[iteration].push_back(...)``
  over 20 iterations, Verilator 5.046 guards the index with a temporary copy
  of the element. It makes one temporary per statement and call, never loads
  it from the element, and copies it into the element after each use, so each
  element also receives what the statement pushed in earlier iterations. A
  stand-alone copy of the old loop gives 376 entries in Verilator and 73 in
  the project's simulator, and the same loop over four or eight elements is
  correct in both. A variable declared with an initializer in a loop body is
  not the cause, because in an automatic function both simulators initialize
  it on every iteration. In an initial or always block such a variable is
  static, and there the two simulators disagree.

  We searched ``tb/*.sv``, ``tests/*.sv``, ``tests/**/*.sv`` and
  ``model/*.sv`` for arrays of queues (a declaration ending in ``][$]``), for
  queue methods on an indexed element (``name[...].push_back(`` and the other
  methods) and for element writes into one (``name[...][...] =``). We also
  looked for declarations with an initializer, or of a queue, inside the loop
  bodies of initial and always blocks and of tasks and functions that are not
  automatic, and found none. The queue construct stood in three files:

  ======================== ======================================= ===========================================
  file                     use                                     change
  ======================== ======================================= ===========================================
  ``tb/test_tdm.sv``       ``pushes[20][$]``, push_back in the     already built in a local queue and stored
                           loops of the script                     whole, 73 entries checked
  ``tb/test_workload.sv``  ``stream[4][$]``, delete and            each stream built in a local queue and
                           push_back, correct only because 4 is a  stored whole, its length checked
                           power of two
  ``tests/scan_sim_tb.sv`` ``pattern[6][$]`` and                   both tables keyed by chain in associative
                           ``predicted[6][$]``, push_back, delete  arrays, their lengths checked
                           and element writes, wrong in Verilator
  ======================== ======================================= ===========================================

  The scan simulation runs only in the project's simulator, which handles the
  old construct, so its earlier results stand. Each length check was seen to
  fail once, on a throw-away copy that left the queue uncleared between
  iterations (``test=tdm``: 775 entries, ``test=workload``: streams of 80, 120
  and 160 samples for 40, the scan simulation: a pattern of 1,566 bits for
  783) or that added or dropped an entry (the scan simulation's captured
  values, ``test=tx_underrun``: 22 pushes for 23).
* The first transmit rule gave a fetch action that finds the FIFO empty a
  zero, TX_UNDERRUN and the next lane. The frozen RTL instead compares the
  stale word at the FIFO's read side and waits at a lane for which that word
  is late, and a word pushed into the empty FIFO is counted only from the
  third bit clock edge after the push. The interface document of release 1.1 gave the RTL's rule,
  which ``test=tx_underrun`` checks lane by lane and window by window, and both TDM
  tests take their expected values from one transmit model. The test passes
  in the project's simulator and in Verilator (the sign-off bench), and in the
  project's simulator also at clk periods of 8.2 to 8.8 ns. With the model set
  back to the first rule it fails four checks (lane 2 of slot 3, and the flags
  of slots 1, 3 and 4), while ``test=tdm`` passes under either rule, because
  none of its words is pushed inside the window that takes it. The pushes of
  ``test=tx_underrun`` are placed half a bit clock from an edge through a
  fixed latency of five cycles from the frame sync to the first bundle after
  WAIT. The program checks its own cycle counts between flag readings, but a
  change of that latency by more than about four cycles would move a push
  across an edge.
* Release 1.2 changed the rule for an empty FIFO (interface document,
  Transmit, and the erratum of release 1.1), first as a metal-only ECO with
  the RTL and test changes as patches, and the sources now carry it. Each
  case of ``test=tx_underrun`` is placed so that the outcome at the ports
  differs between the two rules, or is marked as one that cannot differ. An
  empty window from its start and a word counted after the last action give
  the same outcome under both, and so does a word for the waiting lane
  counted one action after its deadline. A word for the next lane counted
  one action late differs only in the window whose flag reading shows
  TX_LATE. In release 1.2's run ``full-11`` the test failed on release 1.1's
  RTL with 29 errors, and release 1.1's test failed on the new RTL with 6
  errors (record 26). Release 1.1's lane step is now a fault of the sign-off
  configuration (``tests/faults/tx_lane_step_release11.patch``), which
  ``bench`` must catch. The force that holds the synchronizer's first stage
  stands in for a push inside that stage's setup window, which a zero-delay
  simulation never shows. It lives in ``tests/tx_crossing_hold.sv``, which
  only ``make tx-underrun-bench`` binds in, because the sign-off bench may
  not reach inside the design, so the sign-off runs and every netlist run
  leave that case out. With release 1.1's lane step the held run fails with
  31 errors (``make tx-underrun-bench-bad-input``).
* The transmit rule of releases 1.2 to 1.5 judged a waiting word by its
  channel alone, so after a pause or a core reset of a forwarding program
  the FIFO could fill with words that looked early again, and the stream
  stayed broken. The pause cases of ``test=tdm`` and the core reset cases of
  ``test=resets`` hold every slot to its own word from the interface
  document's 288 bit clocks after the bench's upper bound on the program's
  last late push, and that rule is now a fault of the sign-off configuration
  (``tests/faults/tx_window_release15.patch``). Release 1.5's RTL fails
  ``test=tdm`` with 5 errors and ``test=resets`` with 30. Whether a pause
  locks the old rule depends on where the program stands in the frame, so
  the pause list was chosen by trial on that RTL (3 of the 10 pauses lock it),
  and an edit earlier in ``test=tdm`` can lose those cases; the fault check
  would then show it. With this program only the releases at bits 7 and 103
  lock the old rule, not those at 71 and 135.
* A TDM_RESET that asserts at once can clear the transmitter between the
  captures of one tdm_bclk edge, which a zero-delay simulation never shows.
  ``test=resets`` checks the timing that the synchronizer gives at the ports
  (the slot fetched by the second edge is sent whole), and release 1.5's
  asynchronous assertion is a fault that it catches. ``make tdm-reset-edge``
  binds ``tests/tdm_reset_edge.sv`` into ``test=resets`` and checks that the
  transmitter's bit clock reset and the transmit FIFO's read-side reset
  change only in a time step with a rising tdm_bclk edge (44 changes). On a
  copy with release 1.5's assertion (``make tdm-reset-edge-bad-input``) 22
  changes fall between edges. Like the held synchronizer stage, the check
  reaches inside the design, so only that target runs it.
* In the test-mode simulation, a fall of ``spi_cs_n`` while ``rst_n`` is low
  gave a zero-width pulse on the clear pins of 155 SPI frame flops, from
  ``spi_armed`` and ``!spi_cs_n``, because the set-dominant arming flag is
  cleared only after ``!spi_cs_n`` rises. No Q changed. The rule for
  ``test_mode`` therefore asks for ``spi_cs_n`` high, and the case is not in
  the bench.
* The two-cycle timing of ``spi_miso``'s turn-on after ``spi_cs_n`` falls
  (the SPI constraints) rests on the SPI host's assertion that it never
  samples ``spi_miso`` in the first two bits of a frame.
* The release of ``rst_n`` is tested at the bench's own timing only; its
  recovery and removal against ``spi_sclk`` rest on the input budget in the
  SPI constraints.
* ``test=gpio`` tells a driven pin from a floating one in test mode by two
  samples within one high phase of clk, so it assumes that the chain ends on
  gpio[11:6] change only at clk's rising edges and settle within an eighth of
  the period (1.06 ns). The gate-level runs have zero delay, so they hold it;
  a run with cell and pad delays was not made.
