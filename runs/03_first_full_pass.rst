.. ============================================================================
.. 03_first_full_pass.rst : first run from a clean checkout to sign-off
.. ============================================================================

=======================
03  First Full Pass
=======================

``make signoff`` ran from a clean checkout of commit 142c98a: synthesis,
scan, floorplan, power grid, placement, clock tree, routing, fill, GDS and
the sign-off tool on all three modes. The flow took about 12 minutes on four
threads and the sign-off run 21 minutes on six.

The sign-off verdict was SIGNOFF FAIL on one item. Every other check passed,
DRC and LVS of the GDS included.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 438 s
   PASS  clocks       27 of 27 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  lvs          10 of 10 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1285 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for knapweed_dsr: run once with --record, and commit it
   SIGNOFF FAIL knapweed_dsr (not signed off): 29 passed; failed: record

The main figures of the run are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack, worst mode         +1.490 ns (func, slow corner)
hold slack, worst mode          +0.103 ns (capture, fast corner)
clock skew, port skew           0.223 ns, 0.115 ns
power, workload                 145.5 mW (98.1 mW in the macros)
static IR drop, workload        0.53% (6.3 mV)
placed cells, cell area         33,018, 543,616 um2
utilization                     58.4%
wire length                     2.18 m, 0 router violations
coverage, mutants               100% lines and branches, 93% and 95%
==============================  ==========================================

The project's own checks then ran on the same database. All passed: chain
trace and scan simulation (load, flush, capture and unload of all 16 chains,
no wrong bit), the four-state reset check on RTL and netlist, stagger
(4.3 ns worst separation at the slow corner against 2 ns), capture alignment
(0.085 ns worst against 0.3 ns), chain lengths (249 and 250), hold-buffer
share (2.40% against 8%) and both IR loads. The IR loads of this run rest on
estimated activity (0.15 transitions per cycle at the registers for the
workload, 0.5 per shift cycle for random fill), which the reports say, and
gave 0.87% and 0.35% of the supply at 1.25 times the load, against 2%.

Two faults were found besides the record. The north supply taps of the
sign-off configuration stood at y = 1,559.14 um, 30 um inside the die edge of
this outline, so the run's IR figure rests on feed points slightly inside the
chip's. And the kit's DRC deck, run on the whole GDS of a development layout of
the same floorplan with the macros' insides, flagged 2,070 Metal2 spacing and 8 N-well markers where macro rows S2 and N2
abut, because the SRAM's layout reaches 0.225 um past its abstract. The
sign-off DRC takes kit macros as black boxes and does not see this. Commit
3a6d9c6 moves N2 one cell row up and the taps to the die edge, and run 04
repeats the pass.
