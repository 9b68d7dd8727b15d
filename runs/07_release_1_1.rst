.. ============================================================================
.. 07_release_1_1.rst : ECO 1 and the sign-off of both releases
.. ============================================================================

================
07  Release 1.1
================

Release 1.1 sends the status registers to the fabric side at each framing
error as well as at each frame end, clears the last frame's fields with the
core reset and moves the ID to 0x4B44_0212 (Knapweed-DSR Interface, sections
7.3 and 9). It is built as a functional ECO of release 1.0's routed layout.
This run is ``make signoff`` in a clean checkout at commit 430071c: release
1.0 rebuilt to GDS, its sign-off and own checks, the ECO layout with its
sign-off and own checks, and the kit DRC of both layouts, side by side.

Release 1.0 came out of the clean checkout byte for byte as in run 05: the
synthesized netlist, the routed DEF, the final DEF and the final netlist
compare equal with ``cmp``. An earlier clean build at commit fdcf463 gave
the same files. Its figures are therefore those of run 05, and this record
gives release 1.1 against them.

1  The ECO
==========

The patches in ``eco/`` were applied to a copy of the release sources
(``make eco1-sources``), and the patched RTL was synthesized with the
release's synthesis script. Synthesis of the same RTL gives a netlist equal
byte for byte, but the patched netlist differs from the released one in the
structure of 2,352 endpoint cones, because the mapper reshuffles logic far
from the change. The endpoints to patch were therefore found by function:
the two netlists were compared with registers paired by their RTL names,
the suffix for the reset kind cut, and every point whose function differs
was listed. The list held the expected 50 points:

- ``hrdata[8]`` and ``hrdata[9]``, the ID version bits,
- the data input of ``u_config_sync.status_request`` and the enable of the
  status clock gate ``u_config_sync.u_status_gate``,
- the reset pins of the 45 frame-end status flops (review row E1),
- ``u_density.status_send`` removed and ``u_density.status_pending`` added.

``flow/eco1.tcl`` then worked on release 1.0's ``final.odb``. The lines
below are from its report (``build/eco1/reports/eco1.rpt``).

.. code-block:: text

   cells_added              43
   cells_removed            21
   cells_resized            0
   buffers_added            4
   decap_cells_taken        53
   worst_site_distance_um   38.1
   nets_rerouted            158
   router_violations        0
   chain_lengths            250 250 250 250 249 250 249 249 249 250 249 249 249 250 249 249
   repair                   none needed

   scene            setup_before setup_after tns_before  tns_after hold_before hold_after
   func_slow            0.703     0.704      0.000      0.000     0.179     0.179
   func_fast            2.688     2.688      0.000      0.000     0.086     0.085
   shift_slow           3.393     1.829      0.000      0.000     0.210     0.210
   shift_fast           6.292     5.743      0.000      0.000     0.051     0.051
   capture_slow         3.686     2.297      0.000      0.000     0.219     0.217
   capture_fast         6.415     5.896      0.000      0.000     0.064     0.063

Of the 54 gates in the patched cones, 38 were copied and 16 (the ID's
address decode) were taken from gates of the released layout with the same
logic. The reset pins of 20 flops joined core-reset leaf nets with room
under the fanout limit of 8 within 60 um, and the other 25 took four new
``sg13g2_buf_2``. The pending flop is an ``sg13g2_sdfrbpq_1`` on the clock
leaf that ``status_send`` left, at the end of chain 1, the nearest group 0
chain end, 257 um away, so the chains stay at 249 and 250 flops. The new
cells took the sites of 53 decap cells, every other cell stayed locked, and
only the nets whose pins changed were rerouted. No timing repair was needed.
The stage took 61 s, and ``make eco1`` about 3 minutes with synthesis and
the GDS.

The timing in the table is the flow's own, with the router's margins
(section 5). Its drop in shift and capture setup is on the patched ID read
path to ``hrdata[9]``, as sign-off's reports show (section 3). The copied
``sg13g2_nand4_1`` there drives the wire to the port's output buffer, and
the path ends at the 11 ns output budget of a 20 ns test clock, so it keeps
over 4.5 ns of slack at sign-off. In func mode the worst ``fabric_clk``
path, at the same 11 ns budget, keeps 4.67 ns.

2  Sign-off
===========

Both sign-off runs gave SIGNOFF PASS, and every step of ``make signoff``
passed. The summary of the target and lines of the ECO's sign-off report
follow.

.. code-block:: text

   release-signoff  PASS 109 min
   eco1             PASS 3 min
   eco1-signoff     PASS 111 min
   release-checks   PASS 42 min
   eco1-checks      PASS 30 min
   eco1-checks-bad  PASS 4 min
   kit-drc          PASS 54 min
   eco1-kit-drc     PASS 54 min

   PASS  equiv        6 of 6 items passed, 904 s
   PASS  frozen       7 of 7 items passed, 1670 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  bench        16 of 16 items passed, 2510 s
   PASS  slack        57 of 57 items passed, 5382 s
   PASS  power        4 of 4 items passed, 6303 s
   PASS  routing      6 of 6 items passed, 6450 s
   PASS  drc          3 of 3 items passed, 6521 s
   PASS  gatesim      24 of 24 items passed, 6572 s
   PASS  ir           2 of 2 items passed, 6651 s
   PASS  mutants      2 of 2 items passed, 6676 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS knapweed_dsr-eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's run ended ``SIGNOFF PASS knapweed_dsr: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` with the figures of run 05.
The ECO's equivalence check proved the ECO netlist against the patched
RTL's netlist. The frozen check held ports, pins, pin order, outline,
placement and clock tree to release 1.0's final DEF, with its listed
exceptions, and counted 43 cells added, 21 removed, none resized or moved
and 159 nets rerouted, inside the goals of 71, 30 and 170 that were set
from the plan of the patch before the first layout. The bench ran its
twelve runs with the new phases on the patched RTL and at gate level on the
ECO netlist. The mutants check caught 30 of 30 mutants and 19 of 20 on
control logic, the survivor again bit 21 of the flag count.

The record of figures (``runs/signoff.csv``) had no rows for release 1.1
when this run started. They were written with ``--record`` by a full
sign-off run of ``signoff/knapweed_dsr_eco1.toml`` on the first ECO layout,
which copied all 54 gates of the patched cones, rerouted 177 nets against
the planned 170 and so failed only its nets-rerouted goal. Those rows were
committed as 609bea2 while this run's flow stages ran, and the checkout was
moved to that commit, which changes that file alone, before either sign-off
run had read it. The final layout differs from the first by the 16 gates
taken from the released layout, and its figures lie within the record's
tolerance.

3  Worst Paths
==============

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner are listed below, from sign-off's timing reports
(``make worst-paths``). Release 1.0's column is this run's sign-off of the
rebuilt layout, which gave the slacks of run 05 to the last digit.

The slacks are in ns. Each path names its startpoint and endpoint and the
largest stage delays on it.

=======  =====  ==========  ==========  ================================  ========================================================
Mode     Check  Release     Release     Path (release 1.1)                Dominant stages (release 1.1)
                1.0         1.1
=======  =====  ==========  ==========  ================================  ========================================================
func     setup  +1.2952     +1.2950     ``out_tready`` to                 port delay cell ``input12475`` 0.660, hold delay cell
                                        ``u_output.head[16]``             ``hold13502`` 0.354, ``and2_2`` 0.278
func     hold   +0.0931     +0.0931     ``u_line_store.above_channel      flop clock to Q 0.132, straight into the next flop's
                                        [59]`` to ``above[54]``           scan input
shift    setup  +5.0227     +4.5946     ``u_registers.data_phase_         port delay cell ``output12526`` 1.162, copied
                                        address[7]`` to ``hrdata[9]``     ``nand4_1`` ``eco1_37`` 1.020, flop clock to Q 0.432
shift    hold   +0.0932     +0.0931     ``u_line_store.above_channel      flop clock to Q 0.132, straight into the next flop's
                                        [59]`` to ``above[54]``           scan input
capture  setup  +5.0075     +4.5789     ``u_registers.data_phase_         as in shift
                                        address[7]`` to ``hrdata[9]``
capture  hold   +0.0794     +0.0786     ``u_density.last_replaced_count   flop clock to Q 0.131, hold buffer ``hold14876`` 0.042
                                        [6]`` to ``status_holding[24]``
=======  =====  ==========  ==========  ================================  ========================================================

Release 1.0's worst shift and capture setup paths end at ``hrdata[11]``,
through the port delay cell ``load_slew13707`` (0.821 ns) and the released
read mux, with +5.0227 and +5.0075 ns. The ECO's copy of the ``hrdata[9]``
cone put a slower path ahead of them. The other worst paths are the same
paths as in release 1.0, within a picosecond.

4  Figures
==========

The table compares release 1.1 with release 1.0, both from this run.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
setup slack, worst mode         +1.295 ns       +1.295 ns
hold slack, worst mode          +0.079 ns       +0.079 ns
synthesized cells               23,814          23,829
routed standard cells           33,571          33,593
cell area                       547,742 um2     547,918 um2
utilization, routed             58.39%          58.40%
wire length                     2.197 m         2.199 m
timed endpoints                 26,181          26,316
power, workload (sign-off)      145.7 mW        145.8 mW
IR drop, sign-off (workload)    0.51%           0.51%
hold-buffer share               3.23%           3.23%
stagger, worst separation       4.39 ns         4.39 ns
capture alignment, worst        116 ps          116 ps
IR drop at 1.25 x, workload     0.90%           0.90%
IR drop at 1.25 x, shift        0.27%           0.27%
flops observed in capture       3,816           3,794
kit DRC markers                 0               0
model check, largest            3.5 ps          4.8 ps
==============================  ==============  ==============

The worst hold slack moved from +0.0794 to +0.0786 ns on the same capture
path. The model check of release 1.0 ran on the views of run 05, which this
run did not write again. The 135 more timed endpoints were not traced one by one.

5  Port Paths and the West Delay Cells
======================================

The flow's ECO stage of release 1.0 gives +0.703 ns at func slow on
``fwd_tvalid`` to ``u_ingress.u_forward.entry[29]``, while sign-off gives
+1.295 ns worst, on ``out_tready`` to ``u_output.head[16]``. Run 06
(``runs/06_port_paths.rst``) traced the gap path by path. On the same path
it is 0.956 ns on ``fwd_tvalid`` and 0.576 ns on ``out_tready``, and nearly
all of it is the router's own timing margins, which multiply late data
delays by 1.15 and add a crosstalk allowance. Sign-off times its SPEF on the
Liberty tables alone. The rest is the capacitance scaling of sign-off's
slow corner (80 and 44 ps against the flow) and the reference register of
the port budgets, which the ECO stage picks before extraction (60 ps
against the flow). Derates, clock latency, driving cells and loads are
alike in both.

The delay cells that hold repair put on 100 of the 106 west inputs that load
logic are not needed against the specification's budgets, provided each
input keeps a port buffer: with ``sg13g2_buf_1`` in their place the worst
hold slack over the west inputs at the fast corner is +0.067 ns in func,
+0.065 ns in shift and +0.060 ns in capture, against +0.184, +0.181 and
+0.176 ns with the cells. The router's own fast-corner timing, with its
crosstalk allowance, gave -0.060 ns on 82 inputs with ``sg13g2_buf_1``,
which is why repair added them. They cost 1,633 um2 (0.30% of the cell
area) and 0.52 ns of setup slack on a west input. They stay in both
releases, because removing them would change release 1.0's stages.

6  Own Checks
=============

``make signoff`` ran the project's own checks on both layouts. Release
1.0's passed as in run 05, and so did their bad cases, which CI no longer
runs. The lines below are from the checks of the ECO layout
(``make eco1-checks``).

.. code-block:: text

   check-taps: PASS (signoff/knapweed_dsr_eco1.toml against build/eco1/final.def)
   minimum     4.390 ns, slow corner with max RC, group 0 to group 1, limit 2.00 ns
   worst       +0.116 ns from the overall mean, slow corner with max RC, fabric registers, limit 0.300 ns
   spread      1 flops (249 to 250), limit 10
   share       3.23 % of cell area, limit 8.0 %
   ir_workload 144.0 mW: VDD 0.897 %, VSS 0.879 % at 1.25 times, limit 2.00 %
   ir_shift    27.5 mW: VDD 0.273 %, VSS 0.265 % at 1.25 times, limit 2.00 %
   PASS observe  3794 of 3991 flops change in some capture as predicted (95.1%), floor 90%
   scan-sim: PASS
   reset-x: PASS (patched RTL and ECO netlist, 7073 samples, 0 wrong)
   bench-flooded: 2104960 flagged of 2104960, 2104960 replaced, BENCH PASS
   ECO change  +22 cells, +176 um2 of cell area since release 1.0's final layout
   PASS utilization       57.12 % placed with the ECO's change (56 % within 2 points)
   eco1-bench-release: failed as expected on id core_reset_in_transfer fabric_reset_in_transfer
       stopped_fabric_clock core_reset_waiting_frame_end fabric_reset_error broken_first_frame
       capture_cycle_errors rapid_errors stalled_error_bound, every other phase passed

The IR lines are condensed from the two IR reports. Both loads were
simulated again on the ECO netlist. The ECO changed neither the clock
trees nor the hold cells, so stagger, capture alignment and the hold-buffer
share are those of release 1.0, and the drops moved by less than their last
digit. The ECO has no placed stage of its own, so its utilization check
adds the ECO's change in cell area to release 1.0's placed figure and holds
that to the band, while every other floorplan item is checked on the ECO's
final database. The scan simulation traced the new chain order from the ECO
netlist and passed through all 16 chains. It observes 22 fewer flops in
capture than on release 1.0, which was not traced flop by flop.

The patched bench passed all twelve runs of the sign-off bench on the
patched RTL and at gate level on the ECO netlist. On release 1.0's RTL
(``make eco1-bench-release``) exactly the ten phases of the change failed,
each on the behaviour that the ECO changes, and every older phase passed.

``make kit-drc`` ran the kit's deck (37 rule tables, extra rules and density
left out) on both GDS files with the SRAM layouts inside. Neither had a
marker, release 1.0's in 3,245 s and the ECO's in 3,242 s.

7  Hand-off of Release 1.1
==========================

``make eco1-handoff`` wrote the views of the ECO layout into
``build/eco1/handoff`` and read each back in 56 s. Both netlists are
equivalent to the ECO's final netlist, the abstract has the same 286 pins
and outline as release 1.0's, and the 12 supply taps sit on their straps.
The model check compared 1,166 values of each corner's timing model with
the netlist's timing, every value within the bar of 10 ps.

.. code-block:: text

   largest slow: -4.8 ps at hrdata[9] fabric_clk delay_late fall, 0 of 1166 values missing or over 10 ps, PASS
   largest fast: -1.5 ps at hrdata[9] fabric_clk delay_late fall, 0 of 1166 values missing or over 10 ps, PASS

8  Not Run or Open
==================

- The run started at commit 430071c and was moved to 609bea2 for the
  record of figures (section 2). No other file changed.
- The changed endpoints are found by the equivalence tool, whose list
  the ECO takes as given. No spoiled netlist pair was tried on that step,
  though it fails when the two netlists compare equal or a point is left
  undecided.
- The frozen check's exceptions in ``signoff/knapweed_dsr_eco1.toml`` are
  typed in from the ECO report, so a change of the patch means editing them.
- The 45 flops that gained a reset keep their release names, whose suffix
  still says no reset. Equivalence pairs them by their RTL names.
- The worst shift and capture setup slack fell by 0.43 ns, on the patched
  ``hrdata[9]`` read path. It stays above 4.5 ns and was not optimized.
- The delay cells on the west inputs are kept, though not needed (section
  5), because they are part of release 1.0's stages.
- The timing models cover the func mode only. They were compared with the
  block's own netlist and parasitics, not with flat timing in a chip.
- Review row E8 (``fabric_clk`` stopped across a core reset) is met by a
  rule of the interface and is not tested.
- The sign-off bench still leaves bit 21 of the flag count as a mutant
  survivor, caught by ``make bench-flooded``, which passed on both
  releases.
- Power and IR rest on the SRAM's typical Liberty view and on activity
  from simulations without cell delays, so they are estimates.
- A stage target called with ``RESULTS=build/eco1`` meets the ECO's own
  rules for the same files, and make then compares the patched netlist with
  itself and deletes the list of changed endpoints. Only the targets named
  for the ECO (``eco1``, ``eco1-checks``, ``eco1-handoff``) are meant for
  that folder. The README's picture was drawn with the picture script
  called directly for that reason.


