Interface
=========

This is what a user of Algieba sees at the pads and in the registers. The
instruction set and the pipeline are in the instruction-set document.

Ports
-----

=============== ====== ============ =====================================================
port            dir    clock        function
=============== ====== ============ =====================================================
clk             in                  core clock, 118 MHz (25 MHz during scan shift)
rst_n           in     async        chip reset, active low
tdm_bclk        in                  TDM bit clock, 12.288 MHz
tdm_fsync       in     tdm_bclk     frame sync
tdm_din[3:0]    in     tdm_bclk     TDM input lanes
tdm_dout[3:0]   out    tdm_bclk     TDM output lanes
spi_sclk        in                  SPI clock, up to 25 MHz, mode 0
spi_cs_n        in     spi_sclk     SPI chip select, active low
spi_mosi        in     spi_sclk     SPI data in
spi_miso        out    spi_sclk     SPI data out, high impedance while spi_cs_n is high
spi_irq         out    async        interrupt, active high
gpio[11:0]      inout  async        general-purpose pins; scan in on [5:0] and out on [11:6] in test mode
test_mode       in     static       test mode, changed only while rst_n is low
scan_en         in     clk          scan shift enable, used in test mode only
core_run        out    async        high while CONTROL.CORE_RESET is clear and the core
                                    is not halted. It is registered in clk, so it follows
                                    CORE_RESET and the halted state one cycle later (low
                                    from cycle t+4 when a halt point issues in cycle t)
=============== ====== ============ =====================================================

Resets
------

================ ======================================= ===========================================
reset            asserted by                             clears
================ ======================================= ===========================================
chip             rst_n low (asynchronous; release        everything; CONTROL comes up with CORE_RESET
                 synchronized in clk and tdm_bclk)       and TDM_RESET set
core             CONTROL.CORE_RESET                      sequencer, slots, register file, accumulators,
                                                         AGUs, flags, LOOP_COUNT, cycle counter and
                                                         frame event
TDM              CONTROL.TDM_RESET                       both sides of both TDM FIFOs, the serializers
                                                         and the TDM status flags
SPI frame        spi_cs_n high, or chip reset            SPI shift register, bit counter and held read data
================ ======================================= ===========================================

Memories, host registers, GPIO and TDM keep running through a core reset. A
core reset in mid-program discards all bundles in flight. TDM keeps running
through a core reset, so words that the core does not write in time are
handled by the late-word rule below.

core_run rises one clk cycle after CORE_RESET clears, and cycle 0 (the first
fetch, CYCLES = 0) begins two cycles after core_run rises.

TDM_RESET reaches the bit clock side through a two-flop synchronizer in
tdm_bclk, so it takes effect just after the second tdm_bclk edge after the
write, and tdm_bclk must run for it to act. It then clears the bit clock
side of both FIFOs, and the core side follows two clk edges after its
synchronizer has seen that. From the write on, the core already sees the
receive FIFO empty, TX_CHAN and TDM_STATUS as 0, and its pushes dropped
without a flag. Each serializer finishes the slot that it is sending, or
whose words it has fetched, when the reset takes effect, and sends zeros from
the next slot on, so no word is cut short. Clearing TDM_RESET releases the
FIFO read and write sides in order: the bit clock side at the second
tdm_bclk edge after the write, and the core side three bit clock edges plus
four clk edges after the write. Receive then starts at the next frame sync.
Transmit starts with slot 0 of the next frame, or of the frame after it when
the release falls in the last eight bit clocks of a frame, because the words
of slot 0 are fetched there. Until the core side is released, the receive
FIFO reads as empty, pushes are dropped without a flag and TX_CHAN reads 0.
Frame syncs are still counted, so the frame event keeps coming through a TDM
reset.

Stop tdm_bclk only while TDM_RESET is set, and at least 32 bit clocks after
it takes effect, so that the serializers have finished their slot. tdm_dout
then stays zero while TDM_RESET is set. After tdm_bclk restarts, the output is
free until the end of the first frame that a frame sync starts, and follows
the rules from the next frame on.

After rst_n rises, the SPI interface ignores the rest of any frame in
progress. It answers only a frame whose spi_cs_n falls after spi_cs_n has been
high with rst_n released.

SPI
---

The SPI slave uses mode 0: spi_mosi is sampled on the rising edge of
spi_sclk, and spi_miso changes after the rising edge for capture at the next
rising edge. Bytes are sent most significant bit first. A frame starts when
spi_cs_n falls and ends when it rises. spi_miso drives 0 while the frame is
in its command, address and dummy bytes. Its level is guaranteed from the
third rising edge of spi_sclk in a frame, because the pad's turn-on after
spi_cs_n falls is allowed two spi_sclk cycles. spi_miso is free in the data
bytes of a write frame and for the rest of a frame with an unknown command.

========= ========== ============================================ ==============================
command   name       bytes after the command                      data group
========= ========== ============================================ ==============================
0x01      REG_WRITE  address (1), then data groups                4 bytes
0x02      REG_READ   address (1), dummy (1), then data groups     4 bytes
0x03      MEM_WRITE  address (2), then data groups                16 bytes (program) or 6 (X, Y)
0x04      MEM_READ   address (2), dummy (1), then data groups     16 bytes (program) or 6 (X, Y)
========= ========== ============================================ ==============================

Every further data group in a frame moves to the next address, and a register
burst wraps from 0xFF to 0x00. A memory address has the space in bits [15:14]
(0 program, 1 X, 2 Y) and the word in bits [9:0] (a bundle for the program
space, which wraps at 512, and a pair for X and Y, which wraps at 1024). Bits
[13:10] of a memory address are ignored. Space 3 holds no memory: a write to
it is ignored, a read returns zeros, and both set SPI_ERROR. Its data group is
6 bytes. A program word is sent as bundle bits 127 down to 0, a data word as
bits 47 down to 0. Other command codes are ignored for the rest of the frame
and set SPI_ERROR.

A write takes effect within 16 clk cycles after the last bit of its data
group. A read is requested once the address is complete, and the read for each
further group when the host samples the first bit of the group before it. The
clk domain has its data ready within 12 clk cycles of the request, so spi_sclk
must not run faster than two thirds of clk. Its data is held in the clk domain
until the SPI side has taken it, and the dummy byte gives the crossing time. A
new request replaces held read data, and spi_cs_n high drops it, so a read
aborted after its address cannot shift a later read.

Memory accesses over SPI are allowed only while the core is in reset or
halted and memory BIST is not running. Otherwise a write is dropped, a read
returns zeros, and SPI_ERROR is set. A frame cut short by spi_cs_n rising
writes no partial data group and does not set SPI_ERROR.

Host registers
--------------

Host registers are 32 bits wide, read and written over SPI. Unused bits read
as zero, and a write to a read-only register or an unused address is ignored.

======= ============== ====== ===================================================================
address name           access fields
======= ============== ====== ===================================================================
0x00    CHIP_ID        R      0x414C4731
0x01    CONTROL        RW     0 CORE_RESET (1 after chip reset), 1 HALT_REQ, 2 TDM_RESET (1 after
                              chip reset), 3 BIST_START (write 1 to start, reads 0)
0x02    STATUS         R      0 CORE_RUN, 1 HALTED (0 while the core is in reset), 2 BIST_BUSY,
                              3 BIST_DONE, 4 MBOX_IN_FULL, 5 MBOX_OUT_FULL, [17:8] BIST_PASS for
                              program 0, 1, X 0 to 3 and Y 0 to 3
0x03    IRQ_STATUS     R/W1C  0 MBOX_OUT, 1 HALTED, 2 BIST_DONE, 3 TDM_ERROR, 4 SPI_ERROR
0x04    IRQ_ENABLE     RW     same bits as IRQ_STATUS
0x05    MBOX_IN        RW     [23:0] word for the core; a write sets MBOX_IN_FULL
0x06    MBOX_OUT       R      [23:0] word from the core; a read clears MBOX_OUT_FULL
0x07    GPIO_DIR       RW     [11:0] 1 drives the pin
0x08    GPIO_OUT       RW     [11:0] output levels
0x09    GPIO_IN        R      [11:0] synchronized pin levels
0x0A    PC             R      [8:0] fetch address; while the core is halted, the address that it
                              fetches first on resume
0x0B    TDM_STATUS     R      8 RX_OVERFLOW, 9 TX_UNDERRUN, 10 TX_LATE, 11 TX_OVERFLOW, as in the
                              core's TDM_STATUS register
======= ============== ====== ===================================================================

spi_irq is high while an IRQ_STATUS bit is set whose IRQ_ENABLE bit is set. An
IRQ_STATUS bit is set on the event (the core writes MBOX_OUT, the core halts,
BIST finishes, a TDM status flag rises, SPI_ERROR rises) and stays set until
the host writes 1 to it. When an event and a clearing write meet in one cycle,
the bit stays set.

CONTROL.BIST_START is accepted only while CORE_RESET is 1 and BIST is idle;
otherwise it is ignored and SPI_ERROR is set. CORE_RESET here is the value
before the write, and a write that starts BIST leaves CORE_RESET at 1 whatever
its bit 0 holds.

A read of MBOX_OUT clears MBOX_OUT_FULL when the host samples the first bit
of its data group. A read aborted before that point leaves the word and the
flag in place, and so does the early request of the next group in a burst that
stops before MBOX_OUT.

When the core writes GPIO_OUT in the cycle in which a host write to GPIO_OUT
takes effect, the core's value is kept.

Core I/O registers
------------------

The ALU reaches these with IN and OUT.

======= ============== ====== ===================================================================
address name           access meaning
======= ============== ====== ===================================================================
0x00    RX_DATA        IN     sample at the head of the receive FIFO, which is popped; 0 when empty
0x01    RX_CHAN        IN     channel of the head word, or 0x20 when the FIFO is empty
0x02    TX_DATA        OUT    push the sample with channel TX_CHAN, then TX_CHAN = TX_CHAN + 1 mod 32
                              (also when the push is dropped)
0x03    TX_CHAN        IN/OUT channel of the next pushed word
0x04    TDM_STATUS     IN/OUT [3:0] receive count, [7:4] transmit count, 8 RX_OVERFLOW,
                              9 TX_UNDERRUN, 10 TX_LATE, 11 TX_OVERFLOW; OUT writes 1 to clear [11:8]
0x08    MBOX_IN        IN     host's word; clears MBOX_IN_FULL
0x09    MBOX_OUT       OUT    word for the host; sets MBOX_OUT_FULL and IRQ_STATUS.MBOX_OUT
0x0A    MBOX_STATUS    IN     0 MBOX_IN_FULL, 1 MBOX_OUT_FULL
0x0C    GPIO_IN        IN     synchronized pin levels
0x0D    GPIO_OUT       IN/OUT output levels
0x10    LOOP_COUNT     IN/OUT [15:0] count of DO with the register count source
0x11    CYCLES         IN     [23:0] clk cycles since core reset was released, wrapping
======= ============== ====== ===================================================================

IN of an unused address or an OUT-only register returns 0, and OUT to an
unused address or an IN-only register is ignored. A push to a full transmit
FIFO is dropped and sets TX_OVERFLOW. A pop of an empty receive FIFO returns 0
and changes nothing.

IN and OUT reach the register in E1, one cycle after they issue. CYCLES is 0
in the first cycle after core reset is released and keeps counting while the
core is halted, so an IN of CYCLES in the bundle at address 0 returns 3.

TDM
---

A frame has eight slots of 32 bit clocks on each of the four lanes. All
inputs are sampled and all outputs launched on the rising edge of tdm_bclk.
The frame starts at the rising edge k at which tdm_fsync is sampled high
after being sampled low, so a sync wider than one bit clock starts one frame.
Bit n of the frame (0 to 255) is sampled on tdm_din at edge k+n. Slot s is
bits 32s to 32s+31, and its first 24 bits carry the sample, most significant
bit first. The last 8 bits are ignored on input and sent as zeros. A frame is
256 bit clocks long, and tdm_fsync must repeat exactly.

Channel c of lane L and slot s is c = 4s + L, so the four words of a slot are
consecutive channels.

The output is delayed by one bit: bit n of a frame is launched at edge k+n
and sampled by the receiver at edge k+n+1. The transmitter counts bits from
the frame sync of the frame before, so it sends nothing but zeros until it
has seen one frame sync.

**Receive.** When the 24 sample bits of a slot are in, the four words of the
slot are pushed into the receive FIFO in lane order, with their channel
numbers. The FIFO holds 8 words. A word that finds the FIFO full is dropped
and sets RX_OVERFLOW. The core sees a word no later than 8 clk cycles plus 4
bit clocks after the last sample bit.

**Transmit.** The transmit FIFO holds 8 words with their channel numbers. The
words of slot s are taken during the last eight bit clocks of slot s-1 (the
fetch window), one FIFO action per bit clock, starting at lane 0. Action n (1
to 8) of the window is taken at the n-th edge of the window, the edge that
launches bit 23+n of slot s-1 (bit 32s-9+n of the frame). The first action
therefore falls on the first of that slot's eight zero bits, and the last on
the edge before the one that launches bit 0 of slot s. For slot 0 the window
is the last eight edges of the frame before.

When the FIFO counts a word (see below), the transmitter fixes the window that
the word is for. If slot n is being sent at the count, the word is for the
window of its own slot among slots n+1 to n+4, the window in progress or next
to start and the three after it. A word for one of slots n-3 to n is late
from the count on, since its window has passed. Each action judges the word
at the head of the FIFO against its window and against the lane L that the
action fills, whose expected channel is e = 4s + L:

============================================== ======================================================
head                                           action
============================================== ======================================================
for this window, channel e                     popped and sent on lane L, next lane
late: for an earlier window, or for this       popped and dropped, TX_LATE, same lane
window and a channel below e
early: for a later window, or for this window  kept, TX_UNDERRUN, next lane
and a channel above e
FIFO empty                                     nothing popped, TX_UNDERRUN, same lane
============================================== ======================================================

A word that waits in the FIFO keeps its window, so it can only become late,
never early again. Every word leaves the FIFO, sent or dropped, by the end of
the fourth window after the one in progress or next to start at its count,
at most 160 bit clocks after the count.

Once lane 3 has moved on, the rest of the window takes no action. A lane that
gets no word in its window sends zero for the whole slot. Words that the core
pushes in channel order and on time are sent in their own slots and never
meet the empty row of the table. On time means that the word of slot s is
pushed no earlier than the end of the window of slot s-4, at least four bit
clocks before the window of slot s starts, and while fewer than eight earlier
words pushed in order and on time wait in the FIFO. Late words never push
later channels out of their slots.

After a core reset, a pause of the program or an underrun, the FIFO can hold
words that were pushed late or out of order, and pushes can find it full.
None of those words stays longer than stated above. Once the core pushes in
channel order and on time again, every slot whose window starts 288 bit
clocks or more after the last push that was not in order and on time carries
its own word, so the stream is whole again within two frames. The 288 bit
clocks cover the pushes in between that find the FIFO full of such words. For example, a
program that forwards the words left in the receive FIFO after a pause has
those whose slots have passed dropped with TX_LATE and the others sent once,
in their slots.

An action that finds the FIFO empty keeps its lane, so the lane waits until a
word is counted. Every waiting action raises TX_UNDERRUN, eight times in a
window that is empty from its start. An empty FIFO still shows a word at its
read side, which we call the stale word. It is the word in the location that
the next push will fill, that is the word accepted eight pushes earlier, or a
zero sample with channel 0 when fewer than eight pushes have been accepted
since the last chip or TDM reset. The transmitter ignores it, so an empty
window behaves the same in steady streaming and after a reset.

A word pushed into an empty FIFO is in the location at once, but the
transmitter counts it only from the third bit clock edge after the push, when
the write pointer has crossed to tdm_bclk through its two-flop synchronizer.
Here the push is the clk edge at which the write pointer moves. Until the word
is counted, the actions find the FIFO empty and the lane waits. Only a push
that falls inside the setup window of the synchronizer's first stage at an
edge can miss that edge, and it is then counted one edge later. Either count
is allowed there, since the crossing decides it.

Once counted, the word is judged by the table. A word for the waiting lane L
is sent at once. A word for lane L+k, k lanes past the waiting one, is early
for k actions, which step the lanes to its own, so it is sent k actions after
it is counted. It must therefore be counted by action 8-k, and a push meets
that when it comes before the edge of action 6-k, that is less than 5-k bit
clocks after the window's first edge. The deadline depends only on k, not on
which lane waits. With lane 0 waiting from the start of the window, k is the
target lane:

=========== ================= ===================== ==============================
target lane counted by action push before the edge  that edge launches bit
                              of action             of slot s-1
=========== ================= ===================== ==============================
0           8                 6                     29
1           7                 5                     28
2           6                 4                     27
3           5                 3                     26
=========== ================= ===================== ==============================

A word pushed exactly in time is sent at action 8, whatever its lane. A word
counted after its deadline stays at the head. The lanes step on it until the
window ends, its lane sends zero, and at the first action of the next window
it is late, so it is popped and dropped with TX_LATE. A push inside the setup
window of its deadline edge is therefore either sent at action 8, or kept and
dropped as late at the next window.

This is the cost of the release 1.2 rule. Release 1.1 stepped the lanes on
the uncounted word and sent some words for lanes L+2 and L+3 later than this
deadline (see the erratum below). For example, with the FIFO empty and lane 0 of slot 3
waiting from the start, a word for lane 2 pushed between the fourth and fifth
edges of the window is counted at the seventh. Actions 7 and 8 find it early
and step to lanes 1 and 2, and no action is left to pop it. All four lanes of
slot 3 send zero, all eight actions raise TX_UNDERRUN, and the word is dropped
with TX_LATE at the first action of the window of slot 4. Pushed one bit clock
earlier, between the third and fourth edges, it is counted at the sixth and
sent on lane 2 at the eighth. Release 1.1 sent it in both cases.

TX_UNDERRUN and TX_LATE are sticky flags of TDM_STATUS. Every action that
raises one sends an event to the clk domain, where the first event after the
core has cleared the flag sets it and raises IRQ_STATUS.TDM_ERROR. Later events
leave both as they are, unless an event meets the clearing OUT. The frame event
is not affected. A window can raise TX_UNDERRUN eight times, but the core and
the host see one flag and one interrupt.

**Frame event.** Each frame sync sets the frame event in the clk domain, at
most 8 clk cycles plus 2 bit clocks after edge k. WAIT consumes it. The event
is a single flag, so a frame sync that arrives while an event is pending is
merged with it.

GPIO
----

Each pin is an output when its GPIO_DIR bit is 1. Inputs reach GPIO_IN through
two-flop synchronizers in clk, so a level is seen within three clk cycles.
After chip reset all pins are inputs.

Memory BIST
-----------

The host sets CONTROL.BIST_START while the core is in reset. BIST then runs
March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all ten
SRAMs through their BIST ports at clk speed, with the all-zero and all-one
words as data. It runs in four passes, each on at most one program macro, one
X bank and one Y bank: program 0 with X0 and Y0, program 1 with X1 and Y1, X2
with Y2, and X3 with Y3. A pass takes 10 accesses per word of its largest
macro, so the whole run takes about 15,400 cycles (130 us).

While BIST runs, STATUS.BIST_BUSY is 1, the core stays in reset, SPI memory
accesses are refused, and CORE_RESET cannot be cleared. At the end,
BIST_DONE and IRQ_STATUS.BIST_DONE are set and BIST_PASS holds one bit per
SRAM. BIST_DONE clears when the next BIST starts, and BIST_PASS reads as zero
whenever BIST_DONE is 0. Memory contents are lost.
``A_MEN`` and ``A_BIST_MEN`` are held low in the cycle before and the cycle
after every change of ``A_BIST_EN``.

Test mode
---------

With test_mode high, tdm_bclk and spi_sclk domains run on clk through clock
multiplexers, the reset synchronizers are bypassed, and CORE_RESET,
TDM_RESET and spi_cs_n reset nothing, so only rst_n resets. gpio[5:0] are
inputs carrying scan in of chains 0 to 5, and gpio[11:6] are outputs carrying
scan out of chains 0 to 5, whatever GPIO_DIR holds. scan_en opens every clock
gate and selects the scan path. test_mode must be low in normal use.

test_mode may change only while rst_n is low. rst_n must be low for at least
40 ns before the change and must stay low for at least 40 ns after it, with
scan_en low and spi_cs_n high. The clocks may run or be stopped at either
level. While rst_n is low every flip-flop is held in reset and no SRAM is
enabled, so the pulses that the clock multiplexers make on the TDM and SPI
clocks as they switch change nothing. Note that gpio[11:6] become outputs as
soon as test_mode rises, also in reset.

Requests that meet
------------------

==================================================== ===============================================
case                                                 outcome
==================================================== ===============================================
two slots write one data register                    ALU, then MAC0, MAC1, LSU1, LSU0 (instruction set)
MAC and NORM on one accumulator in one bundle        NORM's value is written
SPI memory access while the core runs                refused: write dropped, read returns 0, SPI_ERROR
SPI memory access while BIST runs                    refused, as above
BIST start while the core runs or BIST is busy       ignored, SPI_ERROR
core and host write GPIO_OUT in one cycle            core's value
IRQ event and clearing write in one cycle            bit stays set
HALT and a host write clearing HALT_REQ in one cycle HALT_REQ stays set
host writes MBOX_IN as the core reads it             core gets the old word, MBOX_IN_FULL stays set
core writes MBOX_OUT from read request to take       host gets the old word, MBOX_OUT_FULL stays set
                                                     (the cycles of the request and the take included)
TDM status event and clearing OUT in one cycle       flag stays set, and TDM_ERROR is raised again
receive FIFO full                                    new word dropped, RX_OVERFLOW
transmit FIFO full                                   pushed word dropped, TX_OVERFLOW
transmit FIFO empty at a fetch action                nothing popped, TX_UNDERRUN, lane waits,
                                                     whatever the stale word holds
transmit head early at a fetch action                word kept, zero sent, TX_UNDERRUN, next lane
word pushed into an empty FIFO in its window         counted at the third edge, sent on lane L+k
                                                     (lane L waiting) if counted by action 8-k, else
                                                     zero sent and the word dropped with TX_LATE at
                                                     the next window
push in the first synchronizer stage's setup window  counted at the third or the fourth edge, either
                                                     allowed
late word at the head                                dropped, TX_LATE
pop of an empty receive FIFO                         returns 0
host writes MBOX_IN while MBOX_IN_FULL               new word replaces the old
core writes MBOX_OUT while MBOX_OUT_FULL             new word replaces the old
core reset in mid-program                            bundles in flight discarded; TDM keeps running
TDM reset in mid-slot                                slot finished, then zeros; FIFOs cleared
chip reset during an SPI frame                       rest of the frame ignored
spi_cs_n high during a read                          held read data dropped
SPI access in the first cycle after a reset ends     served normally (each reset alone)
==================================================== ===============================================

Erratum of release 1.1 and earlier
----------------------------------

Up to release 1.1 an action that found the transmit FIFO empty judged the
stale word as if it were the head. The action kept its lane while that word
was late and moved to the next lane otherwise, with TX_UNDERRUN in both cases,
and it never popped or sent the stale word. A word pushed into an empty FIFO
is in the location at once, so the actions between the push and the count
stepped the lanes on that word before it could be popped. Words that the core
pushes in channel order at least four bit clocks before their window are sent
the same way under both rules.

The cases below tell the two rules apart at the ports. Lane 0 waits from the
start of the window, as it does in steady streaming, and the word is pushed
inside the window and counted at action m. After a chip or TDM reset, and
until eight words have been pushed, the stale word is the zero word of channel
0 (the zero stale word). It matches lane 0 in the window of slot 0 and is
early in those of slots 5 to 7, which the last two rows show.

=============================== ========================================= ========================================
case                            release 1.1 and earlier                   release 1.2
=============================== ========================================= ========================================
lane 0, m up to 8               lanes step past lane 0 before the count,  sent on lane 0 at action m
                                zero sent, word dropped with TX_LATE at m
lane 1, m up to 7               as for lane 0                             sent on lane 1 at action m+1
lane 1, m = 8                   zero sent, TX_LATE at action 8            zero sent, TX_LATE at the first action
                                                                          of the next window
lane 2, m = 7 or 8              sent at action m                          zero sent, TX_LATE at the next window
lane 3, m = 6 or 7              sent at action m+1                        zero sent, TX_LATE at the next window
slot 0, zero stale word         lane 0 passed at action 1 and lane 1      as in the rows above
                                waits, so words for lanes 0 to 2 are
                                dropped as late, and a lane 3 word
                                counted by action 8 is sent
slots 5 to 7, zero stale word   the lanes step on the stale word, one per as in the rows above, TX_UNDERRUN at
                                action, until a push replaces it. A word  all eight actions
                                pushed after the edge of action 4 finds
                                all four passed and is dropped as late at
                                the next window, and only actions 1 to 4
                                raise TX_UNDERRUN
=============================== ========================================= ========================================

Every window in the table raises TX_UNDERRUN under both rules. Where one rule
drops a word that the other sends, the dropping rule also raises TX_LATE, and
IRQ_STATUS.TDM_ERROR if the flag was clear. A window of the last row that
stays empty sets the same flags under both rules, unless the core clears
TX_UNDERRUN between its fourth and last actions.

The release 1.1 outcome also depended on the crossing. Every action between
the push and the count judged the word, two actions in simulation and three
when the write pointer takes one edge more to cross in silicon. A word two
lanes past the waiting one that simulation sent could then pass its own lane
and be dropped as late, so which lane took the first word after an underrun
was not fixed by the RTL.

Two cases give the same outcome at the ports under both rules, so a test of
either alone cannot tell which rule a chip follows. A window that is empty
from its start and stays empty sends zero on all four lanes and sets
TX_UNDERRUN with one interrupt, and only the number of waiting actions differs
(the last row of the table). A word counted after the last action is not
popped in its window under either rule. Its lane sends zero, and it is dropped
with TX_LATE at the first action of the next window. Release 1.1 stepped the
lanes on it, which the ports do not show.
