Algieba-DSP specification
=========================

Algieba is a dual-MAC VLIW audio DSP for automotive amplifiers, built flat as
one chip in IHP SG13G2 with a 56-pad ring, ten kit SRAMs and about 31,000
standard cells. The core runs at 118 MHz (8.474 ns) from the ``clk`` pad. The
part sits on the amplifier heat sink, so it is signed off at 125 C junction
for a 15-year life: setup at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners.

A host boots the program over SPI, the core filters 32 TDM channels each way,
and twelve GPIO pins carry mute and fault lines. The instruction set and
pipeline are in the instruction-set document, and everything seen at the
pads and in the registers is in the interface document. This document covers
the structure, clocking, floorplan, power and test of the chip.

Structure
---------

The chip is one level, ``algieba``: the pad ring and ``dsp_core`` below it. A
hardened core inside the ring would split the IR budget between two levels and
add abstracts, with no gain in run time at this size, so flat timing across a
hierarchy does not apply.

=============== ===================================================================
unit            contents
=============== ===================================================================
dsp_cpu         sequencer, bundle register, two MAC slots, ALU/shift slot, two LSUs
                with AGUs, register file with bypass, LOOP_COUNT and CYCLES
memory_system   two program SRAMs, four X and four Y banks, read registers, host
                port, March C- BIST
tdm             four-lane TDM8 receiver and transmitter, two asynchronous FIFOs
spi_slave       mode-0 SPI slave in the spi_sclk domain
host_regs       host registers, interrupts, mailboxes, GPIO registers, memory access
clock_reset     test clock multiplexers, reset synchronizers, core, TDM and SPI resets
gpio            input synchronizers, output and direction control with test forcing
=============== ===================================================================

``NUM_DREGS`` in the core package sets the register file size. The plan is 16
and 12 to 24 are accepted. It is fixed at the first synthesis to bring the
cell count nearest 31,000 (see Size).

Clocks and modes
----------------

============ ============ ========================= ==================================
clock        period       source                    domain
============ ============ ========================= ==================================
clk          8.474 ns     ``clk`` pad               core, memories, host registers
             40 ns        ``clk`` pad in shift      scan shift at 25 MHz
tdm_bclk     81.38 ns     ``tdm_bclk`` pad          TDM serializers, FIFO far sides
spi_sclk     40 ns        ``spi_sclk`` pad          SPI shift register and frame logic
============ ============ ========================= ==================================

The three clocks are asynchronous to each other. Data crosses between them
only through two-flop synchronizers, Gray-coded FIFO pointers, a toggle
handshake with held data, and the reset synchronizers. Setup uncertainty is
250 ps, hold uncertainty 50 ps, and every cell and net is derated by 5% early
and late.

The modes are ``func`` (normal operation), ``mbist`` (memory BIST at 118 MHz,
with the same clocks as ``func``) and ``shift`` (test_mode high, clk at
25 MHz, with the TDM and SPI domains on clk through their clock multiplexers).
The shift mode leaves scan_en free, so that both shift and capture paths
between the merged domains are timed for setup and hold.

Size
----

The architecture's estimate is 31,000 cells, about 4,000 of them flip-flops.
The count at the first synthesis and the resulting ``NUM_DREGS`` are recorded
in the run table.

RTL freeze
----------

The RTL is frozen at the sources of commit e287f29, with ``NUM_DREGS`` = 24.
The whole sign-off runs on the routed layout asked for no further RTL change,
so from here on an RTL change needs a reason from a report, a review finding or
a failing test, and the change and its reason go into the run table.

The frozen netlist has 30,496 standard cells, 4,311 of them flip-flops. The core
outline follows from it:

==================================================  ==============================
Item                                                Value
==================================================  ==============================
Standard cells at their scan twins' area            528,065 um2
Ten SRAMs                                           867,004 um2
Square core for 53% utilization                     sqrt(1,395,069 / 0.53) = 1,622.4 um
Core on the site and row grid (3,381 by 429 rows)   1,622.88 x 1,621.62 um
Utilization at the floorplan                        53.0%
Clock channel between the program SRAMs             1,622.88 - 2 x 784.48 = 53.92 um
Die: core plus 380 um a side, on an even um         2,384 x 2,384 um
==================================================  ==============================

The two program SRAMs sit flush with the core's west and east edges, and the
clock channel between them takes the rest of the width. It carries only the
``clk`` trunk from pad 49 and no cells, so any width from 40 um up serves. The
380 um a side holds the supply rings (60 um), the I/O cells (180 um) and the
bond pads with the seal ring offset (140 um), as the Floorplan document derives
under Core and die.

Board
-----

Every output drives a 10 pF board load. Every input is driven through its
10 pF by a 3.3 V CMOS output of 50 to 90 ohms, which gives a 10-90% edge of
2.2 RC = 1.1 to 2.0 ns at the pad. The constraints set that edge on every
input (1.1 ns for hold, 2.0 ns for setup). It lies inside the range over which
the input pads are characterized, whose tables end at 3.5 ns at every corner.

The bidirectional and tri-state pads (``gpio[11:0]`` and ``spi_miso``) see the
board's 10 pF plus their own 0.24 to 0.27 pF and a few fF of wire, 10.29 pF in
all. No bidirectional or tri-state pad of the kit has delay tables past 10 pF at
any corner, so the timing at these 13 pads rests on delays extrapolated about
3% past the characterized load. Output-only pads would stay inside their tables
but would cut the GPIO inputs and the SPI output's release, which a reused board
may rely on.

Verification
------------

A reference model of the core, written from the instruction-set document,
predicts every result that the testbench checks. The testbench drives only
the chip's pads. The verification document lists its runs and the review
findings that each covers.
