Placed timing and the register file region
==========================================

Runs 7 and 9 read -1.879 ns of setup slack at placement, 22% of the period, where a placement
that nearly meets timing was wanted. The clock-tree stage's repair closed it, but the cause had
not been found. The worst paths ran from the bundle register through the register file's read
decode and bypass into the AGU address registers, with single wires of 1.2 to 1.6 ns.

Measuring the slack stage by stage in the detailed placement script showed where it was lost:

=======================================================  ==================
step                                                     worst slack ns
=======================================================  ==================
after global placement and scan stitching                +0.043
after electrical repair                                  +0.035
after legalization (the stage as it was)                 -1.06 to -1.88
=======================================================  ==================

The legalizer keeps every cell that is not in a region's group out of that region, but the
global placer does not, and had put 294 of the register file's neighbours inside its region:
bypass and decode gates of the CPU level and repair buffers. Legalization then pushed them to
the region's edges, up to 254 um away (``_25173_``, an a22oi_1 of the bypass, went from x =
1,209 to 1,462 um), and the gates left behind drove the long wires. The region's outline was
exactly the line where the displaced cells piled up (x = 937 and 1,462 um, y = 1,070 and
1,599 um in die coordinates).

The fix, in ``flow/regions.tcl``, adds every cell that stands inside a region to that region's
group before each legalization, at placement, in the clock-tree stage, at global route and in
the ECO. Detailed placement now also repairs setup with ideal clocks (margin 0.1 ns) and
legalizes again, which moves nothing more.

====================================  ==================  ==================
figure                                run 9               run 12
====================================  ==================  ==================
placed setup, func, ideal clocks      -1.879 ns           +1.102 ns
largest legalization move             254 um              130 um
cells over 30 um moved                316                 94
placed utilization (floorplan check)  53.4%               53.0%
register file region density          45.4%               44.9%
setup after the clock tree            +0.944 ns           +0.826 ns
setup at global route                 +0.665 ns           +0.806 ns
setup of the final database           -0.277 ns           +0.046 ns
ECO setup, slow corner                +0.100 ns           +0.212 ns
ECO hold, fast corner                 +0.092 ns           +0.098 ns
ECO cells added and resized           166 and 34          406 and 30
router markers after the ECO          0                   0
====================================  ==================  ==================

The remaining moves of up to 130 um are buffers that global placement put in the 20 um gap
between the two bank pairs of each data column, which is blocked, and which the legalizer
takes to the pin channels. They sit on paths with slack and were left as they are.
