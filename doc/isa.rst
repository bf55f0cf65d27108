Instruction set and pipeline
============================

Algieba executes one 128-bit bundle per cycle. The bundle has six fixed
fields, one per slot, and every slot decodes its own field. The pipeline is
exposed: there are no interlocks and no stall, and every latency below is a
rule that programs must schedule around. An all-zero bundle does nothing.

Data is 24-bit two's complement, read as a Q1.23 fraction by the MACs and as
an integer by the ALU where stated. The program memory word is the bundle.
Bits [63:0] are held by the west program SRAM and bits [127:64] by the east
one.

Bundle fields
-------------

========== =========== ======================================
bits       slot        reads and writes
========== =========== ======================================
[127:108]  MAC0        two operands, accumulators 0 to 3 of MAC0
[107:88]   MAC1        two operands, accumulators 0 to 3 of MAC1
[87:56]    ALU/shift   two operands, I/O registers, any accumulator
[55:40]    LSU0        X memory, store pair, AGU0
[39:24]    LSU1        Y memory, store pair, AGU1
[23:0]     sequencer   program counter, loop and call stacks
========== =========== ======================================

Register fields are five bits wide. The data register file holds
``NUM_DREGS`` registers (24 in this build, an even number from 12 to 24). A
register number at or above ``NUM_DREGS`` reads as zero, and a write to it is
dropped. A pair is an even register and the register after it. A pair field
ignores its lowest bit, so ``r5`` in a pair field names ``r4:r5``. In a 48-bit
memory word the even register is bits [47:24] and the odd register bits
[23:0].

MAC slots
---------

========== ====== ===================================================
bits       name   meaning
========== ====== ===================================================
[19:16]    op     operation
[15:14]    acc    accumulator number n
[13:9]     a      first operand, or destination register for RD/RDS
[8:4]      b      second operand
[3:0]             reserved, must be zero
========== ====== ===================================================

Each MAC owns four 56-bit accumulators. An accumulator is a Q9.47 number:
bit 47 carries the weight of the operand sign, and bits [55:48] are guard
bits. The product P of two operands is the 48-bit signed product shifted
left by one and sign-extended to 56 bits, so 0x400000 times 0x400000 (0.5
times 0.5) gives 0x0_0020_0000_0000_00 (0.25). Accumulation wraps modulo 2^56.

===== ====== ==================================================================
op    name   effect
===== ====== ==================================================================
0     NOP    nothing
1     MPY    acc[n] = P
2     MAC    acc[n] = acc[n] + P
3     MSU    acc[n] = acc[n] - P
4     CLR    acc[n] = 0
5     RD     r[a] = rndsat(acc[n])
6     RDS    MAC0 only: r[a] = rndsat(acc0[n] + acc1[n]), the sum taken at 57 bits. In MAC1 this op does nothing
7     LDA    acc[n] = r[a] placed at bits [47:24], sign-extended above, zero below
8-15         reserved, do nothing
===== ====== ==================================================================

``rndsat`` first rounds to 24 fraction bits by round-half-to-even on bit 24
(convergent rounding): with t = v >> 24 (arithmetic) and f = v[23:0], t is
incremented when f > 0x800000, or when f = 0x800000 and t is odd. It then
saturates t to the range -0x800000 to 0x7FFFFF. Examples:

====================== ===========
v (hex, 56 bits)       rndsat
====================== ===========
00_0000_0080_0000      0x000000 (tie, even kept)
00_0000_0180_0000      0x000002 (tie, odd rounded up)
00_0000_0180_0001      0x000002
00_7FFF_FF80_0000      0x7FFFFF (rounds to 0x800000, saturates)
FF_8000_0000_0000      0x800000 (exactly -1.0)
FE_0000_0000_0000      0x800000 (saturated)
====================== ===========

RDS adds MAC1's accumulator of the same number before the single rounding
and saturation. A FIR that splits its taps over both MACs must read out with
RDS, because two halves of +1.62 and -1.26 saturate separately to 0x7FFFFF and
0x800000, while RDS gives 0.36 (0x2E147B).

ALU/shift slot
--------------

========== ====== =========================================================
bits       name   meaning
========== ====== =========================================================
[31:27]    op     operation
[26:22]    d      destination register
[21:17]    a      first operand register
[16:12]    b      second operand register
[11:0]     aux    immediate, shift count, I/O address or accumulator select
[21:0]     imm22  immediate of LDI and LUI (overlaps a, b and aux)
========== ====== =========================================================

An accumulator select is aux[2:0]: bit 2 chooses the MAC and bits [1:0] the
accumulator. ``sat`` clips a result to the 24-bit range.

===== ====== =================================================================
op    name   effect
===== ====== =================================================================
0     NOP    nothing
1     ADD    r[d] = r[a] + r[b], wrapping
2     SUB    r[d] = r[a] - r[b], wrapping
3     ADDS   r[d] = sat(r[a] + r[b])
4     SUBS   r[d] = sat(r[a] - r[b])
5     AND    r[d] = r[a] & r[b]
6     OR     r[d] = r[a] | r[b]
7     XOR    r[d] = r[a] ^ r[b]
8     MOV    r[d] = r[a]
9     ADDI   r[d] = r[a] + sign-extended aux, wrapping
10    LDI    r[d] = sign-extended imm22
11    LUI    r[d] = {imm22[11:0], 12 zeros}
12    ORI    r[d] = r[a] | zero-extended aux
13    SHL    r[d] = r[a] << aux[4:0], zeros shifted in
14    SHR    r[d] = r[a] >> aux[4:0], sign shifted in
15    SHRL   r[d] = r[a] >> aux[4:0], zeros shifted in
16    EXP    r[d] = redundant sign bits of r[a], 0 to 23
17    EXPA   r[d] = redundant sign bits of the selected accumulator, minus 8 (-8 to 47)
18    NORM   selected accumulator = accumulator shifted by s = r[a][6:0] as a signed number: left by s when s >= 0, arithmetic right by -s otherwise
19    IN     r[d] = I/O register aux[7:0]
20    OUT    I/O register aux[7:0] = r[a]
21    ABS    r[d] = sat(abs(r[a]))
22    CMP    flags from r[a] - r[b], no register written
23-31        reserved, do nothing
===== ====== =================================================================

The redundant sign bits of a value are the leading bits equal to its sign bit,
less one: 0x3FFFFF and 0xC00000 have 1, 0x000001 has 22, and 0 and -1 have 23.
EXPA counts on all 56 bits and subtracts 8, so NORM by the EXPA result moves
the first significant bit to bit 46 (magnitude between 0.5 and 1 of the Q9.47
format). For example an accumulator of +3.25 (0x01_A000_0000_0000) gives
EXPA = -2, and NORM by -2 leaves 0x00_6800_0000_0000 (0.8125). An accumulator
of 2^-30 gives EXPA = 29.

Flags Z, N, V and C are written by every ALU operation that writes a data
register, and by CMP. Z and N come from the 24-bit value written (for CMP,
the wrapped difference). V is the signed overflow of the exact sum or
difference of ADD, SUB, ADDS, SUBS, ADDI and CMP, and C is the carry out of
bit 23 of an addition or the absence of a borrow of a subtraction, for the
same operations. Other operations clear V and C. IN, EXP and EXPA write
the flags like any other register result, and the flags are written even when
the destination is at or above ``NUM_DREGS`` and the register write is
dropped.

Load/store slots
----------------

========== ====== =========================================================
bits       name   meaning
========== ====== =========================================================
[15:13]    op     operation
[12:11]    ar     address register
[10:9]     pm     post-modify of LD and ST: 0 none, 1 plus one, 2 minus one, 3 plus step
[8:4]      r      pair of LD and ST, source register of SETAR
[3:0]             reserved in LD and ST, must be zero
[10:0]     imm11  immediate of SETA, SETL and SETS (overlaps pm and r)
========== ====== =========================================================

LSU0 reaches only X memory and LSU1 only Y memory. Each LSU has an AGU with
four address registers, each holding an address A, a base B, a length L and a
step S. Addresses are 10-bit pair addresses. Bits [9:8] select one of four
banks and bits [7:0] the row in it.

===== ====== =================================================================
op    name   effect
===== ====== =================================================================
0     NOP    nothing
1     LD     r[r]:r[r+1] = mem[A], then A is post-modified
2     ST     mem[A] = r[r]:r[r+1], then A is post-modified
3     SETA   A = B = imm11[9:0]
4     SETL   L = imm11[10:0] (0 for linear addressing, 1 to 1024 for a circular buffer)
5     SETS   S = imm11 as a signed number
6     SETAR  A = B = r[r][9:0] (the register itself, not its pair)
7            reserved, does nothing
===== ====== =================================================================

Post-modify adds d (+1, -1 or S) to A. With L = 0 the sum wraps modulo
1024. With L > 0 the buffer is B to B+L-1: a sum at or above B+L has L taken
off, and a sum below B has L added. The step magnitude must not exceed L,
and the buffer must lie inside the memory (B+L at most 1024). With pm = 0
there is no post-modify, and A is left as it is even when it lies outside the
buffer (after a SETL, for example).

Sequencer slot
--------------

========== ====== =========================================================
bits       name   meaning
========== ====== =========================================================
[23:20]    op     operation
[19:16]    cond   condition of JMP, count source of DO
[18:9]     count  immediate count of DO (when bit 19 is zero)
[8:0]      addr   jump or call target, or loop end address
========== ====== =========================================================

===== ====== =================================================================
op    name   effect
===== ====== =================================================================
0     NOP    nothing
1     JMP    jump to addr if cond holds
2     CALL   push the return address a+3, jump to addr
3     RET    pop the return address and jump to it
4     DO     loop over a+3 to addr; count is bits [18:9], or the LOOP_COUNT I/O register when bit 19 is one
5     WAIT   wait for a TDM frame event; a halt point
6     HALT   stop the core; a halt point
7-15         reserved, do nothing
===== ====== =================================================================

Conditions use the flags: 0 always, 1 EQ (Z), 2 NE, 3 LT (N xor V), 4 GE,
5 GT (not Z and not LT), 6 LE, 7 MBOX (the host mailbox holds a word), 8 to
15 never. The condition is evaluated as the JMP issues. CALL and RET are
unconditional and ignore cond.

Pipeline
--------

======= =====================================================================
stage   work
======= =====================================================================
IF      the fetch address goes to both program SRAMs; the loop-end compare
IR      SRAM read; the bundle is registered at the SRAM pins with its valid bit
ID      decode, register read with bypass, AGU address to the data SRAMs, sequencer redirect
E1      MAC product as a carry-save pair; ALU result and flags; accumulator read for RD, RDS, EXPA, NORM; data SRAM read registered; I/O access
E2      MAC accumulate; normalize shift; results forwarded to ID and written to the register file at the end of the cycle
======= =====================================================================

A bundle issues when it is in ID. For a bundle issued in cycle t:

================================== ==================================================
rule                               latency
================================== ==================================================
register results (LD, ALU, RD,     written at the end of t+2 and forwarded to the
RDS, IN)                           bundle issued at t+2; the bundle at t+1 still reads the old value
MAC, MPY, MSU, CLR, LDA, NORM      accumulator holds the new value from t+3 on
RD, RDS, EXPA, NORM read of acc    at t+1, so they see MAC operations issued at t-2 or earlier
consecutive MACs into one acc      allowed every cycle (the accumulate loop is one cycle)
flags                              written at the end of t+1, seen by a JMP issued at t+2
AGU (SETA, SETL, SETS, SETAR,      seen by an LSU operation issued at t+1
post-modify)
ST                                 written at the end of t, seen by a LD issued at t+1
OUT                                written at the end of t+1, seen by an IN issued at t+1 and a DO issued at t+2
IN side effects (FIFO pop,         at the end of t+1, seen by a JMP on MBOX issued at t+2
MBOX_IN_FULL cleared)
JMP, CALL, RET, DO                 two delay slots: the bundles at a+1 and a+2 always execute
================================== ==================================================

The issue-to-readable latency of an accumulator is therefore 3 cycles: a MAC
at t and an RD at t+2 return the new value, while an RD at t+1 returns the old
one. The requirement allows 5.

Write conflicts
---------------

Several slots of one bundle may name the same register or accumulator. The
outcome is fixed and the forwarded value is always the value written.

======================================= ============================================
conflict                                outcome
======================================= ============================================
several writes to one data register     ALU wins over MAC0, MAC0 over MAC1, MAC1 over LSU1, LSU1 over LSU0
ALU NORM and a MAC to one accumulator   the normalized value is written, the MAC update is lost
ST and LD of one LSU                    impossible, one operation per slot
two JMP-like redirects                  impossible, one sequencer field
======================================= ============================================

NORM reads its accumulator at t+1 and writes it back at the end of t+2. An
update of the same accumulator by a MAC slot operation issued at t-1 lands at
the end of t+1 and is then replaced by the normalized older value, so it is
lost as well. Programs therefore leave at least one bundle between the last
update of an accumulator and a NORM of it. An operation issued at t+1 or
later sees the normalized value.

Loads write both registers of the pair. With the priority above, a load to
``r2:r3`` and an ALU write to ``r3`` in one bundle leave the load's even word
in ``r2`` and the ALU result in ``r3``. An idle slot never writes: clock
gating stops a slot's data registers but never its valid and write-enable
flops, so a gated slot cannot replay its last write.

Sequencer
---------

After core reset the program counter is 0, both stacks are empty, and the
bundle register is invalid. The first bundle issues in the third cycle after
core reset is released. An invalid bundle executes as a NOP.

**Jumps.** JMP, CALL and RET in ID redirect the fetch address in the next
cycle, so the two bundles after them always execute (delay slots). A delay
slot of JMP, CALL, RET or DO must not be a loop end, and its sequencer field
must be NOP.
The call stack has four entries. A fifth CALL overwrites the oldest entry,
and a RET on an empty stack returns to address 0.

**Loops.** DO at address a with end address e and count c runs the body a+3
to e c times. Bundles a+1 and a+2 are delay slots and execute once, before
the body. The body needs at least one bundle (e >= a+3). A count of zero
skips the body: fetching continues at e+1 after the delay slots. The loop
stack has four levels of start, end and a 16-bit count. A fifth DO
overwrites the oldest level, and a DO with a count of zero takes no level.

The loop-end compare runs in IF on every active level. When the fetch
address equals the end address of the innermost level and its remaining
count is above one, the count is decremented and the next fetch address is
the level's start. When the count is one, the level is popped and the next
level is compared with the same address, so nested loops can end on one
address. A zero-count DO that skips its body applies the same compare of the
enclosing levels to its end address e: if the innermost enclosing level ends
at e and has a count above one, fetching continues at that level's start
instead of e+1. This keeps an outer loop running when an inner loop of count
zero shares its end.

Only the innermost level is compared with the fetch address, and the levels
below it only after a pop in the same compare. A program must therefore not
jump out of an active loop body, because the level left behind hides the
enclosing loops' ends.

A redirect in ID wins over the loop-end compare in IF, which is why a loop
end must not sit in a delay slot.

**Wait.** WAIT consumes a TDM frame event. When an event is pending as WAIT
issues, the event is cleared and execution continues. Otherwise the two
bundles behind WAIT are discarded and WAIT is fetched again, which repeats
until an event arrives. There is no stall signal; the valid bit does the
discarding. The other slots of a WAIT bundle execute every time it issues, so
WAIT is normally placed in a bundle of its own.

**Halt.** The host requests a halt with HALT_REQ, and the HALT instruction
sets HALT_REQ itself. A halt is accepted only at a halt point, that is WAIT
or HALT in ID, so no delay slot or loop-end decision is in flight. The
bundles behind the halt point are discarded, the bundles ahead of it complete
in the next two cycles, and the core is halted. With the halt point issued
at t, the core is halted from t+3 on. When HALT_REQ is cleared, the core
fetches again, from the WAIT itself (which then waits again) or from the
bundle after HALT in program order, and the first bundle issues in the third
cycle, as after core reset. A halt point must not sit in a delay slot, nor
within the last three bundles of a loop body. A program that never reaches a
halt point can only be stopped by core reset.

The halt point's own bundle issues and completes. A WAIT that halts the core
does not consume a pending frame event, so the event is still there when the
WAIT is fetched again. Core reset leaves HALT_REQ as it is. A core released
from reset with HALT_REQ set therefore runs to its first halt point and halts
there.

The host may read and write program and data memory over SPI while the core
is in reset or halted. The bundle register is invalid then, so a resumed
program never executes a word left on the SRAM outputs by an SPI access.

Memories
--------

======== ======================================= ====================================
group    macros                                  addressing
======== ======================================= ====================================
program  2 x RM_IHPSG13_1P_512x64_c2_bm_bist     512 bundles, both read every cycle
X        4 x RM_IHPSG13_1P_256x48_c2_bm_bist     1024 pairs, LSU0, bank = address [9:8]
Y        4 x RM_IHPSG13_1P_256x48_c2_bm_bist     1024 pairs, LSU1, bank = address [9:8]
======== ======================================= ====================================

Only the addressed bank's ``A_MEN`` is raised. Read data is registered at the
macro with no logic in front of the register. ``A_DLY`` is tied to 1.
Memory contents are undefined at power-up and after memory BIST.

FIR example
-----------

A 256-tap FIR splits its taps over the two MACs: MAC0 takes the even taps
and MAC1 the odd ones. Each cycle LSU0 loads a coefficient pair into
``r0:r1`` and LSU1 a sample pair into ``r2:r3``, and the bundle holds
``MAC acc0, r0, r2`` in MAC0 and ``MAC acc0, r1, r3`` in MAC1. A one-bundle
DO body of 128 iterations, a prologue of two loads and an RDS readout give
one output in 128 + 8 = 136 cycles or less.

Sample pairs are aligned, so after a new sample the pairing of samples with
taps is off by one. The program keeps two coefficient tables in X, the second
offset by one tap (c[-1] = 0), and picks the table by the parity of the
newest sample's position in the circular delay line.
