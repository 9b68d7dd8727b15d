.. ============================================================================
.. 11_release_2_0_placement.rst : release 2.0 trial synthesis and placement
.. ============================================================================

=============================================
11  Release 2.0 Trial Synthesis and Placement
=============================================

``make GRADE=135 SPARES=1 MEMORY=1P place`` at commit c10796a synthesized
release 1.4's sources with the single-port line store and took them through
the floorplan, scan replacement, power grid, global placement with scan
stitching, the spare islands and detailed placement on the new die.
``make GRADE=135 SPARES=1 MEMORY=1P placement-review`` then timed the port
paths, counted the nets that cross between bands and routed the placement
globally as a trial. The figures below come from the stage reports and the
review of that run, with ideal clocks.

Synthesis
=========

The first synthesis of the single-port sources gave 27,813 cells with 4,717
registers, against 23,813 cells and 3,991 registers for release 1.4's
patched sources. Each macro wrapper adds 66 flops (the even pixel of the
pair being gathered, the odd pixel of the pair read, and two control flops),
twice the 32 that the plan counted, because the write side needs the held
even pixel as much as the read side needs the odd one. After the changes
below the netlist holds 27,568 cells with 4,836 registers (the three bands'
address registers added 119). The synthesized netlist is equivalent to its
RTL (the equivalence check of the same commit, 11 macros compared at their
pins).

Floorplan
=========

The outline follows from the cell area at 56% with an aspect ratio of 1.5.
The first attempt sized it for the synthesized cells with their scan flops,
and placement came out at 58.3%, over the 2-point band, because repair and
the 45 spare islands add 11.9% to the cell area. The floorplan now sizes
for that growth (``floorplan(cell_growth)``).

=====================  ==========================  ==========================
Item                   First attempt               c10796a
=====================  ==========================  ==========================
die                    2,085.12 x 1,402.38 um      2,126.40 x 1,436.40 um
die area               2,924,131 um2               3,054,361 um2
core                   2,044.80 x 1,357.02 um      2,086.08 x 1,391.04 um
channel                475.5 um                    516.8 um
bands                  211.7 to 213.4 um           223.0 to 224.8 um
placed instances       35,125                      35,254
cell area              593,452 um2                 591,785 um2
utilization            58.3%                       55.7%
worst setup slack      +0.631 ns                   +0.793 ns
=====================  ==========================  ==========================

The die is 22.7% smaller than release 1.4's 3,950,890 um2, within the goal
of 3,160,000 um2. The rows stand as planned: N1, band A, N2 and M1 back to
back, band M, M2 and S2 back to back, band B and S1, with two macro columns
at the core edges. Scan stitching balanced the groups from 1,158, 1,992,
1,127 and 559 flops to 1,208 to 1,211 and built 16 chains of 302 or 303
flops.

Causes and Fixes
================

The first global placement missed setup by 8.51 ns. Stage 1 took its
addresses from the north band's column copy, as in release 1.4, but stage 1
now faces band M while stages 2 and 3 face band A, so the address logic sat
in band A and reached the macro pins in band M through the channel, past a
macro row. The single-port line store now keeps a stall flop, a column copy
and address registers for each band, which brought global placement to
-1.02 ns. The rest was the write address, computed from the read address
and followed by the decrement of a held pair and the address multiplexer.
Registering each write address beside its read address brought global
placement to +0.35 ns.

Global placement then stopped in scan stitching, because synthesis now
drives the wider ``scan_mode`` net through a pair of inverters and the
clock muxes' selects no longer hang on the port's net. The stitch follows
the net through buffers and inverter pairs.

After the clock tree the forward stream's inputs missed setup by 0.130 ns
at the slow corner. The placer had pulled the stream ingress about 800 um
into the channel after the join's loads, so each input buffer drove that
wire and hold repair added a 1.6 ns delay cell on top. The floorplan now
fences the ingress into the west 400 um of band B and the free slot of row
S1 below it, beside the stream pins, and the clock tree stage ends at
+0.232 ns in func at the slow corner with hold met in every scene.

Judging the Floorplan
=====================

The review of the placement at c10796a gave these worst slacks with ideal
clocks.

====================  ==========  ==========
Ports                 Setup, ns   Hold, ns
====================  ==========  ==========
current stream        +1.498      +0.301
backward stream       +1.301      +0.364
forward stream        +1.283      +0.584
input ready           +2.336      +0.349
output stream         +1.648      +0.447
output ready          +1.043      +0.139
register port         +5.293      +0.248
====================  ==========  ==========

The register port's row comes from the corrected review script on the
placement of commit 1792eaa, the same floorplan with the larger spare
islands. The first version of the script took every input for that row and
repeated the output ready path.

1,137 nets cross between bands through the channel: 613 between bands A and
M, 501 between bands M and B, and 23 that reach band A from band B. The
trial global routing overflowed no layer's real tracks (63 gcell edges
exceed the capacity left after the layer adjustments, all at the macro
corners beside the channel in band A), and the worst setup slack on its
wires is +0.676 ns. Most logic stands in the channel, and the far ends of
the bands are sparse. The row order stays as planned: the stream paths and
the crossings meet timing with margin, and the congestion lies at macro
corners, not in the crossings.

Not Run
=======

The placement check of the floorplan script (``make check-floorplan``) holds
release 1.0's row geometry and was not run on this die. Hold was repaired
only from the clock tree stage on.
