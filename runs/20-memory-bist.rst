Memory BIST on the final netlist for hand-off
=============================================

Two runs of the bench's ``test=bist`` on the final (ECO) netlist of ``full-6``, layout of
run 16. The test starts BIST over SPI with the core in reset, waits for BIST_DONE and reads
BIST_PASS, one bit for each of the ten SRAMs (bit 0 program SRAM 0, bit 1 program SRAM 1,
bits 2 to 5 X0 to X3, bits 6 to 9 Y0 to Y3). It runs BIST twice and checks that the second run
clears the first one's result, and that memory access, a second start and clearing CORE_RESET
are refused while BIST runs.

The sign-off command's gate-level simulation ran it on the synthesized and the final netlists,
from three random start states and from all ones::

    gatesim final/test=bist pass: passes from seed1, seed2, seed3, ones
    gatesim synth/test=bist pass: passes from seed1, seed2, seed3, ones

``make bist-fault`` runs the same test on the final netlist twice in the simulator: as built,
and with read data bit 17 (``A_DOUT[17]``) of Y bank 2 held at 0. As built it passes
(``43 checks, 0 errors``, ``BENCH PASS``), and with the stuck bit each BIST run reads
0x2FF, which marks Y2 alone as failed::

    ERROR at 147449.5 ns: first BIST: BIST_PASS of all ten SRAMs: got 2ff, expected 3ff
    ERROR at 330139.5 ns: second BIST: BIST_PASS of all ten SRAMs: got 2ff, expected 3ff
    bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone

Pass 0 of BIST, which runs program SRAM 0 with banks X0 and Y0, lasts from 14,149 to 54,842 ns
of the test; ``bist-3`` takes its power and IR over that window (record 17).

Not run: a stuck bit in any other SRAM or any other bit, and faults other than a stuck read
bit (the BIST's March C- covers them by design, not by a run here).
