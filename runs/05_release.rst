.. ============================================================================
.. 05_release.rst : closure of the open findings and release 1.0
.. ============================================================================

================
05  Release 1.0
================

Run 04 signed the block off, and a reading of that result left ten points
open. This run closes them and builds release 1.0. It is a ``make signoff``
in a clean checkout at commit a9f68b6, followed on the same build by
``make handoff`` and ``make kit-drc``. Its flow stages were built in that
checkout at commit 5eb6e05, and only the ECO stage's script changed since
(section 5). The changes since run 04 are these:

- The frame search waits for a lagging stream for as long as it delivers
  beats, and releases held heads only after 16 idle cycles (review row C6).
  The new bench run ``test=lag`` fails on the earlier RTL at a lag of 16.
- Decap cells fill every free row site before detailed routing, and plain
  fill only the gaps that remain.
- The repair on extracted wires is a stage of its own (``flow/eco.tcl``)
  between routing and finish. On this layout it found nothing to repair and
  left the database unchanged.
- The supply taps of the sign-off configuration are compared with the final
  DEF first in ``make signoff``.
- Stagger and capture alignment are measured at the slow corner with max RC
  and the fast corner with min RC, with the capacitance scaling of sign-off.
- The placed utilization is held to 56% within 2 points.
- The scan simulation loads patterns that open the clock gates, and counts a
  flop as observed only when its capture changed it and matched.
- The flooded frame (``make bench-flooded``) checks bit 21 of the counts.
- ``make handoff`` writes and reads back the hand-off views.

The record of figures (``runs/signoff.csv``) was renewed with ``--record``
before this run, on a second build of the same layout (the same DEF and
netlist, byte for byte), because the new frame search added 54 excepted
endpoints.

1  Sign-off
===========

The sign-off verdict was SIGNOFF PASS, with 30 checks passed and frozen,
rebuilt, levels and faults not applicable. Lines of its report follow.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 856 s
   PASS  bench        16 of 16 items passed, 1580 s
   PASS  clocks       27 of 27 items passed, 1650 s
   PASS  power        4 of 4 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2338 s
   PASS  gatesim      24 of 24 items passed, 2345 s
   PASS  lvs          10 of 10 items passed, 2361 s
   PASS  mutants      2 of 2 items passed, 2562 s
   PASS  routing      6 of 6 items passed, 4344 s
   PASS  drc          3 of 3 items passed, 4453 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS knapweed_dsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench ran its twelve runs, ``test=lag`` among them, on the RTL and
through the gate-level simulation of the final netlist. The goals held the
die area at 3,950,892 um2 against at most 3,990,000, and the throughput at
1.000 against at least 0.999. The mutants check caught 30 of 30 mutants, and
19 of 20 on control logic. Its survivor is bit 21 of the flag count, as in
run 04. The sign-off IR check gave 0.51% on VSS and 0.50% on VDD at the
workload, against 1.6%.

2  Figures
==========

The table compares the main figures with run 04.

==============================  ==============  ==============
Figure                          Run 04          Run 05
==============================  ==============  ==============
setup slack, worst mode         +1.468 ns       +1.295 ns
hold slack, worst mode          +0.111 ns       +0.079 ns
synthesized cells               23,776          23,814
placed instances                30,134          30,301
routed standard cells           34,099          33,571
decap cells                     none            109,967
cell area                       552,592 um2     547,742 um2
utilization, routed             58.5%           58.4%
power, workload (sign-off)      145.3 mW        145.7 mW
hold-buffer share               4.66%           3.23%
stagger, worst separation       4.29 ns         4.39 ns
capture alignment, worst        92 ps           116 ps
IR drop at 1.25 x, workload     0.89%           0.90%
IR drop at 1.25 x, shift        0.27%           0.27%
flops observed in capture       1,203           3,816
kit DRC markers                 not run         0
==============================  ==============  ==============

Run 04 measured stagger and capture alignment with one RC model, and run 05
at the slow corner with max RC and the fast corner with min RC, so the two
columns differ in method as well as in layout. The worst capture offset is
now the fabric registers at the slow corner, still well inside 300 ps. The
setup slack fell by 0.17 ns and the hold slack by 32 ps. The netlist changed
with the frame search and the tree and repairs were built anew, and the
change was not traced path by path. Run 04's capture figure counted flops
whose predicted capture differed from their load over six random captures,
while run 05 counts flops whose captured value changed and matched the
prediction over nine captures, so the two counts are not alike.

3  Own Checks
=============

``make signoff`` ran the project's own checks on the final layout after the
sign-off tool, and compared the supply taps before it.

.. code-block:: text

   check-taps: PASS (signoff/knapweed_dsr.toml against build/knapweed_dsr/final.def)
   minimum     4.390 ns, slow corner with max RC, group 0 to group 1, limit 2.00 ns
   worst       +0.116 ns from the overall mean, slow corner with max RC, fabric registers, limit 0.300 ns
   spread      1 flops (249 to 250), limit 10
   share       3.23 % of cell area, limit 8.0 %
   ir_workload 144.0 mW: VDD 0.897 %, VSS 0.879 % at 1.25 times, limit 2.00 %
   ir_shift    27.5 mW: VDD 0.273 %, VSS 0.265 % at 1.25 times, limit 2.00 %
   PASS observe  3816 of 3991 flops change in some capture as predicted (95.6%), floor 90%
   scan-sim: PASS
   reset-x: PASS (RTL and final netlist, 7073 samples, 0 wrong)
   bench-flooded: 2104960 flagged of 2104960, 2104960 replaced, BENCH PASS

Every own check passed. The IR lines are condensed from the two IR reports,
whose loads rest on simulations of the final netlist: the bench's workload
over 2,000 cycles of its second frame, and random fill shifted through all
chains.

The capture of 175 flops is not observed, as the scan simulation lists them.
The reasons by class were read from the RTL and not proven flop by flop:

- configuration registers (54), since one capture writes at most one
  register through the single registered address phase,
- the sequencer's active configuration (41), loaded only at a frame start,
- sequencer counters and limits (29), whose step rests on comparisons with the
  configuration that the load search treats as unknown,
- density monitor counters and flags (14) and configuration crossing copies
  (11), which load only at a frame end, on an error or on a handshake,
- skid buffer entries (7) and the output head and valid (6), where one
  capture writes one entry and the head loads only with ``out_tready`` high,
  while the load sets hold it low to open the tail's gate,
- 13 bits in the median networks, the line store, the detector and
  the dilation, not analysed.

4  Kit DRC and Hand-off Views
=============================

``make kit-drc`` ran the kit's KLayout deck (main rule set, 37 rule tables,
density and the extra rules left out) on the merged GDS with the SRAM layouts
inside. It found no marker in any table, in 2,950 s on four cores. The
Metal2 spacing and N-well rules are clean, and so is the Metal1 spacing rule
(M1.b) with the decap cells in place. The earlier layout with abutted macro rows had given 2,070 Metal2 spacing and 8
N-well markers with this deck, so the one-row gap of run 04 is now confirmed
by the deck as well as by geometry. The sign-off tool's own DRC, which runs
the extra rules with the macros as black boxes, is the sign-off.

``make handoff`` wrote the views into ``build/handoff`` and read each back.
Its summary lines follow, with the equivalence lines shortened to their
verdict.

.. code-block:: text

   gds         knapweed_dsr.gds, top cell knapweed_dsr, 259 cells, bounding box 0.00 0.00 2476.80 1595.16 um (die 2476.80 x 1595.16)
   gds         11 instances of RM_IHPSG13_2P_512x32_c2_bm_bist drawn on 27 layers, 14673 fill cells, 158222 cell instances as in the DEF
   netlist     knapweed_dsr.v against build/knapweed_dsr/final.v: EQUIVALENT
   netlist     knapweed_dsr_power.v against build/knapweed_dsr/final.v: EQUIVALENT
   abstract    knapweed_dsr.lef, macro knapweed_dsr, 2476.80 x 1595.16 um (die 2476.80 x 1595.16)
   abstract    286 pins (layout 286): 284 signal, VDD POWER, VSS GROUND
   abstract    pin shapes by layer: Metal3 148, Metal2 136, TopMetal1 282
   abstract    obstructions by layer: Metal1 24, Metal2 3189, Metal3 3412, Metal4 4734, Metal5 3992
   abstract    12 supply taps, each on a TopMetal1 pin of its rail
   model       knapweed_dsr_slow.lib, cell knapweed_dsr, 284 pins, clocks core_clk, fabric_clk, 302 pin capacitances, 1.08 V 125.0 C
   model       knapweed_dsr_slow.lib arcs: hold_rising 151, setup_rising 153, rising_edge 140, min_pulse_width 2, minimum_period 2, min_clock_tree_path 2, max_clock_tree_path 2
   model       knapweed_dsr_fast.lib, cell knapweed_dsr, 284 pins, clocks core_clk, fabric_clk, 302 pin capacitances, 1.32 V -40.0 C
   model       knapweed_dsr_fast.lib arcs: hold_rising 151, setup_rising 153, rising_edge 140, min_pulse_width 2, minimum_period 2, min_clock_tree_path 2, max_clock_tree_path 2
   parasitics  knapweed_dsr_min.spef, 34112 nets, 290.9 pF in all; 358 unannotated drivers, 358 of them on unloaded nets, 0 partly annotated
   parasitics  knapweed_dsr_max.spef, 34112 nets, 370.2 pF in all; 358 unannotated drivers, 358 of them on unloaded nets, 0 partly annotated
   constraints knapweed_dsr_func.sdc, clocks core_clk, fabric_clk
   constraints knapweed_dsr_shift.sdc, clocks scan_clk_0, scan_clk_1, scan_clk_2, scan_clk_3
   constraints knapweed_dsr_capture.sdc, clocks scan_clk_0
   ir          ir_workload.rpt, VDD worst 8.62 mV, VSS worst 8.44 mV, map ir_workload.png
   ir          report verdict PASS ir_workload
   ir          ir_shift.rpt, VDD worst 2.62 mV, VSS worst 2.54 mV, map ir_shift.png
   ir          report verdict PASS ir_shift

The plain netlist holds the 109,967 decap cells that the flow's final
netlist leaves out, and the proof drops them as cells without outputs. The
358 drivers without parasitics in both SPEF files are outputs that nothing
reads (the unused port B read data of the SRAMs and three top read bits).

5  Not Run or Open
==================

The following was not run, or stays open, and none of it is a sign-off
item.

- The flow stages were built by ``make signoff`` from a clean checkout of
  5eb6e05. The sign-off run and the own checks ran at a9f68b6 on that
  build, where make reran only the ECO stage, whose script had changed
  (a copied database now gets the date of the copy). The ECO stage again
  changed nothing, so the layout is that of 5eb6e05.
- The record of figures was renewed for size, placement, slack and the
  exception counts only. Wire length and power stayed within the record's
  tolerance and keep the figures of run 04.
- The sign-off bench still leaves one mutant, bit 21 of the flag count,
  because the flooded frame that catches it takes 54 s against the 40 s that
  all bench runs share. ``make bench-flooded`` runs that frame in the
  project's own checks, and its spoiled twin fails.
- The timing models were not compared with flat timing of the block in a
  chip, and they leave out exceptions given with ``-through`` or ``-to``.
  The test modes have no model.
- The min and max RC parasitics of the hand-off and of the stagger and
  capture checks scale the nominal rules' capacitance by 1.12 and 0.88, as
  sign-off timing does. The kit's own min and max extraction rules were not
  used.
- The kit DRC left out the deck's extra rules, density and antenna checks.
- The power of both loads rests on the typical Liberty view of the SRAM and
  on activity from simulations without cell delays, so it is an estimate.
- CI passed at commit 5eb6e05 in 24 min 25 s, past the 20 minutes that it
  aims at, while this run's flow shared the machine.
