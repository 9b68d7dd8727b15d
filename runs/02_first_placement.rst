.. ============================================================================
.. 02_first_placement.rst : first placement on the planned floorplan
.. ============================================================================

======================
02  First Placement
======================

``make place`` at commit 4bc1443 took the netlist of run 01 through the
floorplan, scan replacement, power grid, global placement with scan
stitching and detailed placement. The figures below come from the stage
reports of that run.

==========================  ============================
Item                        Figure
==========================  ============================
die                         2,476.80 x 1,591.38 um
core                        2,436.48 x 1,546.02 um
placed instances            29,827
standard-cell area          497,247 um2
utilization                 57.2% (56.7% at global place)
worst setup slack           +0.905 ns (+0.568 at global place)
total negative slack        0
scan chains                 16 of 249 to 250 flops
==========================  ============================

The worst paths are the SRAM reads of current stage 1 into their capture
registers (7.20 ns from the clock with the derate, 0.91 ns of slack), as the
plan expected, so the read registers stand next to the macro pins. The
clocks were ideal, and hold was not repaired. The core came out 1,546 um
tall instead of the planned 1,640 um, because the standard cells are smaller
than the first estimate.

Scan stitching moved 93 clock pins to balance the groups from 1,157, 1,148,
1,127 and 559 flops to 1,000, 997, 996 and 998. The floorplan check passed on
outline, utilization, macro rows and orientation, keep-outs, pin sides,
routing layers and chains, and its bad case failed on each of those items.
