.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

==============================
Knapweed-DSR Integration Notes
==============================

1  Block
========

``knapweed_dsr`` is a flat hard block on IHP SG13G2 with 11 two-port SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) and 33,571 standard cells after routing.
Its ports and registers are defined in Knapweed-DSR Interface. The figures in
these notes come from run 05 (runs/05_release.rst), the release run, unless
another run is named. The outline is given below.

=========================  ==============================  ====================
Item                       Value                           Note
=========================  ==============================  ====================
die                        2,476.80 x 1,595.16 um          3.951 mm², origin at
                                                           the lower left
core                       2,436.48 x 1,549.80 um          20.16 um in from west
                                                           and east, 22.68 um
                                                           from south and north
utilization                58.4% routed, 57.1% placed      cells and macros over
                                                           the core
signal layers              Metal1 to Metal5
block grid                 Metal5 and TopMetal1
free for the chip          TopMetal2
=========================  ==============================  ====================

The chip may route across the block on TopMetal2 only. Every free row site
holds a decap cell (``sg13g2_decap_8`` or ``sg13g2_decap_4``), and the gaps
narrower than a decap hold plain fill.

2  Clocks
=========

The block has two functional clocks and four test clocks. No clock is
generated or divided inside the block.

=============  ==========  ==================================================
Clock          Period      Use
=============  ==========  ==================================================
core_clk       8.695 ns    streams, pipeline and SRAMs, asynchronous to the
                           fabric clock
fabric_clk     20 ns       AHB-Lite register port
scan_clk[3:0]  20 ns       shift clock of group g on ``scan_clk[g]``, capture
                           clock of every group on ``scan_clk[0]``
=============  ==========  ==================================================

Each of the four scan groups and the fabric registers take their clock
through a clock mux that the static ``scan_mode`` selects. Groups 1 to 3 have
a second mux ahead of it, in which ``scan_en`` chooses the group's own scan
clock for shift and ``scan_clk[0]`` for capture. The fabric registers' mux has
delay on its test input, so that in the test modes they arrive with group 0. The chip drives ``core_clk`` and
``fabric_clk`` from a ``sg13g2_buf_8`` and the scan clocks from a
``sg13g2_buf_4``, which the budgets of section 5 assume.

The insertion delay from each clock port to the register clock pins of the
final tree is listed below, macros left out, with the derates of sign-off
timing. Slow is 1.08 V and 125 C with max RC, typical 1.20 V and 25 C with
nominal RC, and fast 1.32 V and -40 C with min RC.

========  ============  ======  ===============  ===============  ===============
Mode      Clock         Flops   Slow ns          Typical ns       Fast ns
                                min/mean/max     min/mean/max     min/mean/max
========  ============  ======  ===============  ===============  ===============
func      core_clk      3,737   2.14/2.32/2.53   1.34/1.45/1.58   0.89/0.97/1.05
func      fabric_clk    254     1.28/1.36/1.44   0.81/0.85/0.90   0.54/0.57/0.60
shift     scan_clk[0]   1,000   2.43/2.63/2.86   1.50/1.63/1.77   1.00/1.08/1.17
shift     scan_clk[1]   997     2.25/2.45/2.62   1.40/1.52/1.63   0.92/1.01/1.08
shift     scan_clk[2]   997     2.29/2.45/2.64   1.42/1.52/1.63   0.95/1.01/1.08
shift     scan_clk[3]   997     2.32/2.47/2.66   1.43/1.54/1.65   0.95/1.03/1.10
capture   scan_clk[0]   3,991   2.40/2.60/2.86   1.48/1.61/1.77   0.97/1.06/1.17
========  ============  ======  ===============  ===============  ===============

The spread of a clock is its maximum less its minimum, at most 0.46 ns at the
slow corner. The port budgets of section 5 already count from the mean
arrival, so the chip needs only the insertion delay above to balance its own
registers that talk to the block.

3  Resets and Modes
===================

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time without a clock. ``core_rst_n`` is released through a two-stage
synchronizer in the core domain, so its release needs no timing at the chip.
``fabric_rst_n`` clears the AHB-Lite address-phase registers directly, so the
chip must release it synchronously to ``fabric_clk``, within the budget of
the AHB-Lite inputs (section 5). Either reset may be used alone, and each
should be held low for at least two cycles of its own clock. The outcome of
each reset alone is defined in Knapweed-DSR Interface, section 3.

At power-up both resets are held low while both clocks start. The order of
release is free, but every ``*_tready`` stays low until the fabric side has
made its first configuration transfer (Knapweed-DSR Interface, section 3.2),
so ``fabric_clk`` must run with ``fabric_rst_n`` high before the first
frame. Registers should be written before the first frame start that is to
use them. From release 1.1 on, ``fabric_clk`` must also run while
``core_rst_n`` is low and for at least four of its cycles after the
release, so that both handshakes restart from a known state (Knapweed-DSR
Interface, section 3.2).

In functional operation ``scan_mode``, ``scan_en`` and the scan clocks must be
held low, and ``scan_out`` is then 0. ``scan_mode`` changes only while every
clock is stopped. In the test modes the internal resets follow the reset
ports directly, so both reset ports must be held high while chains shift.

4  Pins and Power
=================

4.1  Pins
---------

The pins stand on three edges, following the data flow, as counted from the
final DEF below. Their exact positions are given in the LEF.

=====  =====  =========  ======================================================
Edge   Pins   Layer      Signals
=====  =====  =========  ======================================================
west   111    Metal3     ``cur_*``, ``bwd_*``, ``fwd_*`` (the compensator abuts)
east   37     Metal3     ``out_*`` (toward the frame-store writer)
south  136    Metal2     AHB-Lite, scan, ``core_clk``, ``core_rst_n``,
                         ``fabric_clk``, ``fabric_rst_n``
north  0                 none
=====  =====  =========  ======================================================

4.2  Supply Taps
----------------

The supplies are ``VDD`` and ``VSS``. The SRAM array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block. Each rail is fed at
six taps, 10 um squares on the TopMetal1 straps, three at the south edge and
three at the north edge. The chip's TopMetal2 must land on all six taps of
each rail. Their centres are listed below.

=====  ===========================  ===========
Rail   x (um)                       y (um)
=====  ===========================  ===========
VDD    404.8, 1,230.4, 2,056.0      2.0 and 1,593.16
VSS    420.8, 1,246.4, 2,072.0      2.0 and 1,593.16
=====  ===========================  ===========

4.3  Power and Static IR Drop
-----------------------------

The power of the two loads is given below at the typical corner, from the
switching activity of a simulation of the final netlist. The SRAM power rests
on the typical Liberty view of the kit's macro, so the macro share is an
estimate.

=================================  ========  =========  =====================
Load                               Total mW  Macros mW  Worst drop at 1.25x
=================================  ========  =========  =====================
func, damaged-reel workload        144.0     100.0      0.90% (VDD, 10.8 mV)
shift, random fill                 27.5      0.7        0.27% (VDD, 3.3 mV)
=================================  ========  =========  =====================

The drops are the block's own, from its taps to its cells, with ideal taps.
The chip's drop up to the taps adds to them, so the chip's grid must hold its
own drop to the supply budget less the block's share, which is at most
0.90% of 2% per rail. Both IR reports and their drop maps are hand-off views
(section 7).

5  Port Timing Budgets
======================

The budgets below give the time that the chip may use outside the block,
counted from the mean clock arrival at the block's port registers. The block
uses the rest of the period less the setup uncertainty, and every minimum
delay is 0 ns. The scan ports of a group are timed against its own
``scan_clk``.

=================================  ==========  =======  ========  ============  =====
Ports                              Clock       Outside  Inside    Driver        Load
=================================  ==========  =======  ========  ============  =====
``cur_*``, ``bwd_*``, ``fwd_*``    core_clk    3.5 ns   4.935 ns  sg13g2_buf_2  10 fF
``out_*``                          core_clk    4.3 ns   4.135 ns  sg13g2_buf_4  40 fF
``h*``, rise of ``fabric_rst_n``   fabric_clk  11 ns    8.4 ns    sg13g2_buf_4  20 fF
``scan_*`` in shift and capture    scan_clk    8 ns     11.4 ns   sg13g2_buf_4  20 fF
``core_rst_n``                     none                           sg13g2_buf_4
=================================  ==========  =======  ========  ============  =====

Setup uncertainty is 260 ps on ``core_clk`` and 600 ps on the other clocks,
with 50 ps for hold and 5% on-chip variation. In the test modes the stream and
AHB-Lite ports keep their budgets against ``scan_clk[0]``. The scan ports are
static in the func mode and have no budget there.

6  Scan Protocol
================

The block has 16 chains of 249 or 250 flops, 3,991 flops in all, in four
groups of four. Chains 4g to 4g + 3 belong to group g and are timed against
``scan_clk[g]``. A pattern is applied in the steps below. The 20 ns periods
form one grid, and period n starts at t = 20n.

1. With every clock low, set ``scan_mode`` to 1, hold both reset ports high
   and set ``scan_en`` to 1. Then leave one period without a scan clock
   pulse.
2. Shift for as many periods as the longest chain. In every shift period
   ``scan_clk[g]`` rises at 5g ns and falls 10 ns later. Drive each
   ``scan_in`` within 8 ns after the rising edge of its group, and strobe each
   ``scan_out`` from 12 ns after that edge until the group's next edge.
3. Leave one dead period with no rising scan clock edge. Lower ``scan_en``
   between 5 and 8 ns into it, when every scan clock is low again.
4. Pulse ``scan_clk[0]`` once, rising at the start of the next period. The
   other scan clocks stay low.
5. Leave a second dead period and raise ``scan_en`` between 0 and 8 ns into
   it.
6. Shift the next load in while the captured data shift out, as in step 2.

``scan_en`` is a constant in the timing of both test modes, so the dead
periods alone give it time to settle. They also let the group clock muxes
switch with every clock low, and keep the last shift edge away from the
capture edge. The figures of the final tree are given below.

====================================================  ==========  ==========
Item                                                  Measured    Limit
====================================================  ==========  ==========
smallest separation of shift edges between groups     4.39 ns     2 ns
largest capture offset from the mean of all groups    0.116 ns    0.3 ns
chain lengths                                         249 to 250  within 10
====================================================  ==========  ==========

Both figures are the worst over the slow corner with max RC, the typical
corner and the fast corner with min RC.

7  Hand-off Views
=================

``make handoff`` writes the views below from release 2.0's final database
into ``build/knapweed_dsr_1p/handoff``, after ``make signoff`` has built the
layout and the IR reports. Each view is read back once by the tool that
takes it, and the target fails if a view cannot be written or read, if a
written clock differs from the table below, or if a timing model differs
from the netlist (section 8.1). Releases 1.0 to 1.4 are built at commit
4c45a21, and the hand-off targets that sections 9 to 12 give for them are
those of that commit.

==============================  ==================================  ==========================
View                            Content                             Read back
==============================  ==================================  ==========================
``knapweed_dsr.gds``            layout with the SRAM layouts and    KLayout: top cell, cells,
                                the decap and fill cells            outline
``knapweed_dsr.v``              final netlist with the scan chains  equivalence with the
                                                                    flow's final netlist
``knapweed_dsr_power.v``        the same with ``VDD``, ``VSS`` and  equivalence, supply
                                the macros' ``VDDARRAY!``           ports left out
``knapweed_dsr.lef``            abstract with pins, TopMetal1       layout tool: size, pins,
                                supply straps and taps, and         taps on their straps,
                                obstructions on Metal1 to Metal5    nothing on TopMetal2
``knapweed_dsr_slow.lib``,      timing model of the func mode at    timing analysis: clocks,
``knapweed_dsr_fast.lib``       the slow and fast corners           arcs, pin capacitance
``knapweed_dsr_shift_*.lib``,   timing models of the shift and      the same
``knapweed_dsr_capture_*.lib``  capture modes at both corners
``knapweed_dsr_min.spef``,      parasitics at min and max RC        timing analysis with the
``knapweed_dsr_max.spef``                                           netlist, every loaded net
``knapweed_dsr_func.sdc`` and   constraints of each mode as the     timing analysis: period,
shift and capture twins         timing tool writes them             waveform and port of
                                                                    every clock
``ir/``                         IR reports and drop maps of both    drop map against its
                                loads                               report's worst drop
==============================  ==================================  ==========================

The read-back expects the clocks below in each written constraint file and
nothing else. The period of ``core_clk`` is that of the speed grade.

=========  ==============  ===============  ============  ================
Mode       Clock           Port             Period        Rise, fall
=========  ==============  ===============  ============  ================
func       ``core_clk``    ``core_clk``     8.695 ns or   0, half the
                                            7.407 ns      period
func       ``fabric_clk``  ``fabric_clk``   20 ns         0, 10 ns
shift      ``scan_clk_g``  ``scan_clk[g]``  20 ns         5g, 5g + 10 ns
capture    ``scan_clk_0``  ``scan_clk[0]``  20 ns         0, 10 ns
=========  ==============  ===============  ============  ================

The timing models name each clock by its port. The views of release 1.0
are those of run 05. None of them is kept in the repository.

8  Timing Model Limits
======================

The Liberty views model each of the three modes, the func mode with
``core_clk`` and ``fabric_clk``, shift with ``scan_clk[3:0]`` and capture
with ``scan_clk[0]``. They hold setup and hold arcs of the input ports,
clock-to-output arcs of the output ports and the pin capacitances, at the
slow corner with max RC and at the fast corner with min RC. Each mode and
corner is written in a session of its own, from that mode's constraints
without their driving cells, so the chip's own drivers are counted once. A
mode's model holds only with the chip's constraints of the same mode, and
the limits below apply.

- Exceptions given with ``-through`` or ``-to`` are left out of the model,
  so a path that they relax appears at its full length. The model can only
  be tighter than the block.
- ``core_rst_n`` has one setup arc to ``core_clk``, the recovery check of
  its synchronizer against the propagated clock. The constraints bound the
  reset's spread to one period without clock latency, which is tighter by
  the clock insertion delay at the synchronizer (2.21 ns at slow). That
  bound is not carried into the arc, so the chip should keep its own bound
  on the reset release. The release is synchronized inside the block, so no
  hold arc is given.
- ``fabric_rst_n`` has a setup arc and a hold arc to ``fabric_clk``, the
  recovery and removal checks of the flops that it clears directly (the
  address-phase registers and its synchronizer). The chip times its release
  against them as it times the AHB-Lite inputs.
- In the test modes the resets reach every register straight from their
  ports. ``core_rst_n`` then has a setup arc to each scan clock, the
  recovery check of that clock's registers, and ``fabric_rst_n`` has one to
  ``scan_clk[0]`` and a combinational arc to ``hreadyout``, through the
  reset of the flop that drives it.
- In shift a stream port whose logic reaches registers of another scan
  group has an arc to that group's clock as well (``out_tready`` to
  ``scan_clk[3]``). The constraints bound such paths between groups to one
  shift period, which the model does not carry.
- The SRAM timing inside the model rests on the kit's slow and fast Liberty
  views of the macro. Paths through the macros stay inside the block and do
  not reach a port.
- The typical corner has no model.
- The clock-to-output arcs carry no on-chip variation, and the chip's timing
  must derate them as it derates its own cells. The setup and hold arcs
  already carry the block's 5%.
- The clock-to-output tables keep only some of the library's index points
  of clock slew and load. The writer raises each late table by the largest
  amount by which a linear reading between its kept points falls short of
  the block's delay at the points that it dropped, so the chip never reads a
  late delay below the block's. At the table's own points a late delay
  therefore stands above the block by that margin, at most 4.6 ps in the
  func mode and 11.7 ps in the test modes at the slow corner of release 1.2,
  whose test clocks pass the delay lines ahead of the mode muxes. Early
  tables carry no margin, so a reading between their points can fall below
  the block's delay, which is on the safe side for the chip's hold.

8.1  Model Check
----------------

``make model-check``, a step of ``make handoff``, times every arc of
the six models on the final netlist, with the hand-off parasitics of the
model's corner and the model's mode constraints without driving cells, one
mode and corner per session. Clocks, inputs and outputs are set to the table
point nearest to their slew or load under the written constraints. Each
clock-to-output delay table is read instead at its own point nearest to the
port's clock slew and load, where the netlist is timed as well, and a late
table is compared less its margin (section 8). The check works that margin
out from the netlist's own delays at the library points, which are the clock
slews of the clock pin's tree delay table and the loads that the model's
clock-to-output tables keep. A single reading of a late table would
otherwise differ from the netlist by up to the whole margin, which exceeds
the bar in the test modes of release 1.2. Clock uncertainty is left out on
both sides, and the model's delays are derated as the chip will derate
them. Each input arc is timed from an input delay on its own clock, on paths
that end at registers of that clock, and each clock-to-output arc counts
from its clock's rising edge, which a shift clock has 5 to 15 ns into the
period. The reset ports are timed on the recovery and removal checks that
the model gives them, and the max-delay bound of ``core_rst_n`` is taken out
in that session. A value may differ from the netlist by 10 ps, and a missing
arc or model fails the check. The table of every arc goes to
``model_check.txt`` in the hand-off folder, with the margin taken off each
late value.

The results on the layouts of run 05 (release 1.0) and run 08 (release 1.2),
rebuilt byte for byte, are given below. Every clock-to-output value agrees
within 0.2 ps. The largest differences are on setup arcs and, in the test
modes of release 1.0, on the late combinational arc from ``fabric_rst_n`` to
``hreadyout``, which is read as before. No value exceeds the bar.

=======  =======  ======  ======  ======================================  ===========
Release  Mode     Corner  Values  Largest difference                      Late margin
=======  =======  ======  ======  ======================================  ===========
1.0      func     slow    1,166   0.8 ps (``hsel`` setup)                 3.8 ps
1.0      func     fast    1,166   1.4 ps (``hsel`` setup)                 1.5 ps
1.0      shift    slow    1,373   3.4 ps (``hreadyout`` combinational)    9.4 ps
1.0      shift    fast    1,373   1.4 ps (``hsel`` setup)                 2.7 ps
1.0      capture  slow    1,366   3.4 ps (``hreadyout`` combinational)    9.4 ps
1.0      capture  fast    1,366   1.4 ps (``hsel`` setup)                 2.7 ps
1.2      func     slow    1,166   2.4 ps (``hwdata[1]`` setup)            4.6 ps
1.2      func     fast    1,166   1.9 ps (``hwdata[1]`` setup)            1.9 ps
1.2      shift    slow    1,373   2.4 ps (``hwdata[1]`` setup)            11.7 ps
1.2      shift    fast    1,373   1.9 ps (``hwdata[1]`` setup)            3.5 ps
1.2      capture  slow    1,366   2.4 ps (``hwdata[1]`` setup)            11.7 ps
1.2      capture  fast    1,366   1.9 ps (``hwdata[1]`` setup)            3.5 ps
=======  =======  ======  ======  ======================================  ===========

9  Release 1.1
==============

Release 1.1 is a functional ECO of release 1.0's routed layout. It changes
what the status registers show and the ID, and nothing else that the chip
sees. The changes for the chip are listed below, and Knapweed-DSR Interface,
section 9, gives them for the register map.

=========================  ==================================================
Item                       Release 1.1 against release 1.0
=========================  ==================================================
outline, pins, pin order   unchanged, held by the frozen check of sign-off
macros, grid, supply taps  unchanged
placement and clock tree   unchanged apart from the listed ECO cells and the
                           new flop's place on a group 0 clock leaf
ID                         0x4B44_0212 (version 0x02)
status registers           loaded at each frame end and each framing error,
                           frame fields 0 after a core reset until the first
                           frame completes
core reset                 ``fabric_clk`` must run across it (section 3)
timing views               written again from the ECO layout
=========================  ==================================================

The hand-off views of release 1.1 are written by ``make eco1-handoff`` into
``build/eco1/handoff`` and read back as in section 7, the model check
included. In run 07 (runs/07_release_1_1.rst) they were read back in 56 s,
both netlists proved equivalent to the ECO's final netlist, the abstract kept
release 1.0's 286 pins, outline and taps, and the model check found every
one of 1,166 values per corner within 10 ps of the netlist, the largest
4.8 ps at slow and 1.5 ps at fast, both on ``hrdata[9]``. Release 1.1 has
33,593 standard cells after routing, 22 more than release 1.0, and its
sign-off power on the workload is 145.8 mW. The sign-off configuration of release 1.1 is
``signoff/knapweed_dsr_eco1.toml``.

10  Release 1.2
===============

Release 1.2 is the 135 MHz speed grade. It has release 1.1's function,
register map and ID with ``core_clk`` at 7.407 ns, and it is a new layout
from synthesis, not an ECO. It takes the place of release 1.1 in the chip
without a change of floorplan: the outline, the pins and their order and
the supply taps are release 1.1's, and sign-off's frozen check holds the
outline and pins to release 1.1's final layout. The abstract's
obstructions on Metal1 to Metal5 follow the new routing, and TopMetal2
stays free for the chip, as in section 1. Releases 1.0 and
1.1 stay the 115 MHz grade. The grade is given in Knapweed-DSR
Specification, section 12.

The items that the chip sees are compared below. Release 1.1's figures are
those of run 07, apart from the insertion delay, which is run 05's because
the ECO left the clock trees as they were. Release 1.2's figures are those
of its release run.

=============================  ========================  ====================================
Item                           Release 1.1 (115 MHz)     Release 1.2 (135 MHz)
=============================  ========================  ====================================
``core_clk`` period            8.695 ns                  7.407 ns
``fabric_clk``, ``scan_clk``   20 ns                     20 ns
outline, pins, pin order       2,476.80 x 1,595.16 um,   the same, held by the frozen check
                               286 pins
supply taps                    section 4.2               the same
LEF obstructions               Metal1 to Metal5          Metal1 to Metal5, new routing
port budgets outside           3.5, 4.3, 11 and 8 ns     the same
left inside, input streams     4.935 ns                  3.647 ns
left inside, output stream     4.135 ns                  2.847 ns
``core_clk`` insertion delay,  2.32 ns                   2.91 ns (table below)
slow mean
scan chains                    16, 249 to 250 flops      16, 249 to 250 flops,
                                                         stitched anew
power, workload (sign-off)     145.8 mW                  171.2 mW
IR drop at 1.25 x, workload    0.90% (VDD)               1.01% (VDD), 1.02% (VSS)
IR drop at 1.25 x, shift       0.27% (VDD)               0.26% (VDD)
timing models                  func at 8.695 ns          func at 7.407 ns
ID                             0x4B44_0212               0x4B44_0212
=============================  ========================  ====================================

The insertion delays of release 1.2 from the own clock measurement of its
routed layout, with the same derates and corners as the table of section
4, are these. The registers' branches are longer than in release 1.1
because the tree makes the macros' lead of about 1.5 ns on them, and at
the fast corner the lead shrinks to about 0.6 ns.

========  ============  ======  ===============  ===============  ===============
Mode      Clock         Flops   Slow ns          Typical ns       Fast ns
                                min/mean/max     min/mean/max     min/mean/max
========  ============  ======  ===============  ===============  ===============
func      core_clk      3,737   2.67/2.91/3.13   1.65/1.82/1.95   1.10/1.21/1.30
func      fabric_clk    254     1.22/1.29/1.37   0.76/0.81/0.86   0.51/0.54/0.58
shift     scan_clk[0]   1,000   3.23/3.44/3.65   2.00/2.13/2.26   1.33/1.42/1.50
shift     scan_clk[1]   998     2.85/3.06/3.26   1.76/1.90/2.02   1.15/1.25/1.34
shift     scan_clk[2]   997     3.07/3.30/3.53   1.91/2.05/2.18   1.27/1.36/1.44
shift     scan_clk[3]   996     3.22/3.42/3.64   1.99/2.11/2.25   1.31/1.40/1.49
capture   scan_clk[0]   3,991   3.02/3.42/3.80   1.85/2.12/2.35   1.21/1.40/1.54
========  ============  ======  ===============  ===============  ===============

The ID is the same in both grades, so software cannot tell them apart from
the block. Where software must know the grade, the chip has to provide it.

The hand-off views of release 1.2 are written from
``build/knapweed_dsr_135`` by ``make grade-handoff`` into its
``handoff`` folder and read back as in section 7, the model check included.
The timing models hold the func mode at 7.407 ns, with the limits of
section 8. The sign-off configuration of release 1.2 is
``signoff/knapweed_dsr_135.toml``.

10.1  Changing Grades
---------------------

A chip built with release 1.1 changes to release 1.2 in the steps below,
and back in the same way.

1. Replace every hand-off view of the block (GDS, both netlists, both
   Liberty models, both SPEF files, the constraints and the IR reports)
   with those of release 1.2. The abstract has release 1.1's size, pins
   and taps, so the chip's floorplan, pin routing and TopMetal2 taps stay.
2. Drive ``core_clk`` at 135 MHz. The compensator and the frame-store
   writer run on the same clock, so their paths to the block must meet
   the same outside budgets of 3.5 and 4.3 ns at 7.407 ns.
3. Time the chip again with release 1.2's models, and balance the chip's
   registers that talk to the block to its new insertion delay.
4. Run the chip's static IR drop again with release 1.2's power, and hold
   the chip's own drop to 2% per rail less the block's share.
5. Generate the block's test patterns again from release 1.2's netlist,
   because its chains are stitched on its own placement. The scan protocol
   of section 6 is unchanged.
6. Run the chip's DRC and LVS with release 1.2's GDS and netlist.

The rules of section 3 apply to both grades, ``fabric_clk`` running across
a core reset included. The bounds of Knapweed-DSR Interface that are given
in ``core_clk`` cycles stay, so they are shorter in time at 135 MHz.

11  Release 1.3
===============

Release 1.3 is release 1.2's netlist laid out again with 63 islands of
spare cells in its base layers, so that a later fix of a few gates can be
made in metal alone. Its function, register map, ID and clocks are release
1.2's, and so are its outline, pins, pin order and supply taps, which
sign-off's frozen check holds to release 1.2's final layout. It takes the
place of release 1.2 in the chip without a change of floorplan. The abstract's
obstructions on Metal1 to Metal5 follow the new routing. The islands are
given in Knapweed-DSR Specification, section 13.

The items that the chip sees are compared below. Release 1.2's figures are
those of run 08, release 1.3's those of run 09.

=============================  ========================  ====================================
Item                           Release 1.2               Release 1.3
=============================  ========================  ====================================
``core_clk`` period            7.407 ns                  7.407 ns
outline, pins, pin order,      release 1.1's             the same, held by the frozen check
supply taps
LEF obstructions               Metal1 to Metal5          Metal1 to Metal5, new routing
standard cells, routed         33,959                    35,797, 1,134 of them spares
``core_clk`` insertion delay,  2.91 ns                   3.32 ns (table below)
slow mean
scan chains                    16, 249 to 250 flops      16, 249 to 250 flops, stitched anew;
                                                         the 63 spare flops are in no chain
power, workload (sign-off)     171.2 mW                  171.7 mW
IR drop at 1.25 x, workload    1.01% (VDD), 1.02% (VSS)  1.04% (VDD), 1.02% (VSS)
IR drop at 1.25 x, shift       0.26% (VDD)               0.29% (VDD)
timing models                  func                      func, shift and capture, each at
                                                         the slow and fast corner
spare list                     none                      ``knapweed_dsr_spares.tsv`` and its
                                                         map ``knapweed_dsr_spares.png``
ID                             0x4B44_0212               0x4B44_0212
=============================  ========================  ====================================

The insertion delays of release 1.3 from the own clock measurement of its
routed layout, with the derates and corners of section 4, are these. The
tree is about 0.4 ns deeper than release 1.2's at the slow corner, so the
chip's registers that talk to the block must be balanced again.

========  ============  ======  ===============  ===============  ===============
Mode      Clock         Flops   Slow ns          Typical ns       Fast ns
                                min/mean/max     min/mean/max     min/mean/max
========  ============  ======  ===============  ===============  ===============
func      core_clk      3,737   3.07/3.32/3.61   1.92/2.07/2.25   1.29/1.39/1.50
func      fabric_clk    254     1.14/1.21/1.29   0.72/0.76/0.81   0.48/0.51/0.55
shift     scan_clk[0]   1,000   3.79/4.03/4.30   2.34/2.49/2.64   1.55/1.65/1.75
shift     scan_clk[1]   998     3.26/3.46/3.70   2.03/2.15/2.31   1.34/1.43/1.54
shift     scan_clk[2]   997     3.57/3.81/4.12   2.21/2.37/2.55   1.47/1.58/1.69
shift     scan_clk[3]   996     3.46/3.69/3.90   2.15/2.29/2.42   1.43/1.53/1.62
capture   scan_clk[0]   3,991   3.42/3.86/4.30   2.12/2.39/2.64   1.39/1.58/1.75
========  ============  ======  ===============  ===============  ===============

The hand-off views of release 1.3 are written from
``build/knapweed_dsr_spares`` by ``make spares-handoff`` into its
``handoff`` folder and read back as in section 7, the model check included,
with the spare list and its map beside them. The sign-off configuration of
release 1.3 is ``signoff/knapweed_dsr_spares.toml``.

11.1  Changing to Release 1.3
-----------------------------

A chip built with release 1.2 changes to release 1.3 in the steps of
section 10.1, with release 1.3's views in place of release 1.2's. The chip's
registers that talk to the block are balanced to the insertion delays
above, and the test patterns are generated again from release 1.3's
netlist, whose spare flops are in no chain and hold their outputs open.

11.2  Metal-only Changes
------------------------

A later fix is made on release 1.3's layout by the metal-only ECO stage
(Knapweed-DSR Specification, section 13.5). It rewires spare pins and
reroutes the touched nets, so the base layers up to the contacts stay and
every mask from Metal1 up may change. The stage writes the changed
database, DEF, netlist and GDS. The other views of a changed block (LEF,
Liberty, SPEF, constraints and IR reports) must be written again from the
changed database, as release 1.4's hand-off does (section 12.3). A changed
block is signed off in full before the chip takes it, because the stage
times only the changed paths. The spare list in the hand-off gives, for
each spare, its place and pins, so that the chip team can see what the
islands still hold.

12  Release 1.4
===============

Release 1.4 is release 1.3's routed layout with one metal-only change that
gives the 135 MHz grade an ID of its own (Knapweed-DSR Specification,
section 14). A spare XOR2 of the island at the top of the channel between
the first two macros of the south SRAM row sets bit 12 of ``hrdata`` when
``ID`` is read. Function, clocks and limits are release 1.3's in every
other respect, and the block takes release 1.3's place in the chip without
a change of floorplan.

The items that the chip sees are compared below.

=============================  ========================  ====================================
Item                           Release 1.3               Release 1.4
=============================  ========================  ====================================
outline, pins, pin order,      release 1.1's             the same, held by the frozen check
supply taps
abstract (LEF)                 release 1.1's size, pins  the same size, pins and taps, with
                               and taps                  TopMetal2 free for the chip
cells and their places         35,797 standard cells     the same, held by the frozen check,
                               (run 09)                  with one spare XOR2 in use
scan chains                    16, 249 to 250 flops      the same chains and order
clock trees, power grid        release 1.3's             the same
timing models                  func, shift and capture   the same apart from the paths to
                               at slow and fast          ``hrdata[12]`` and ports whose nets
                                                         run beside the new wires
ID                             0x4B44_0212               0x4B44_1212
masks                          full set                  metal masks only, listed in the
                                                         release record
=============================  ========================  ====================================

12.1  Masks to Re-spin
----------------------

Only metal masks are made again. The layers that change are found by a
per-layer comparison of release 1.3's and release 1.4's GDS, which holds
them to the rules of Knapweed-DSR Specification, section 14.4. The touched
nets are routed with Metal4 as their top layer, so the list is expected to
hold at most Metal1 to Metal4 with Via1 to Via3. It must hold every layer
that the touched nets were routed on and none that sign-off's frozen table
holds. Metal1 stays, because the Metal1 pad of each new Via1 lies inside a
cell pin. The release run (run 10) measured the list below, which is handed
over with the views as ``knapweed_dsr_masks.txt``. Every other mask, the
base layers, Via4, Metal5 and the top metals included, is release 1.3's.

======  ======  ======  ======  ======  ======
Via1    Metal2  Via2    Metal3  Via3    Metal4
======  ======  ======  ======  ======  ======

12.2  What Software Reads
-------------------------

Release 1.4 reads ``ID`` as 0x4B44_1212. Software that must know the grade
reads the speed grade field, bits [15:12], which is 1 for the 135 MHz grade
and 0 for the 115 MHz grade. Releases 1.2 and 1.3 read 0x4B44_0212, grade 0,
although they run at 135 MHz, so a chip that still carries either must take
the grade from elsewhere. The function revision, bits [11:8], reads 2 in
both grades. Knapweed-DSR Interface, section 7.2, lists the ID of every
release.

12.3  Hand-off of Release 1.4
-----------------------------

The hand-off views of release 1.4 are those of release 1.3 (section 11),
written from release 1.4's database in ``build/knapweed_dsr_eco2`` by
``make eco2-handoff`` into its ``handoff`` folder and read back as in
section 7, the model check included. They are the GDS, the
abstract, the Liberty models of the three modes at the slow and fast
corners, both netlists, both SPEF files, the constraints by mode, both IR
reports and the spare list as it now stands, with its map. The list of
masks to re-spin is added as ``knapweed_dsr_masks.txt``. The sign-off
configuration of release 1.4 is ``signoff/knapweed_dsr_eco2.toml``.

A chip built with release 1.3 changes to release 1.4 by replacing the
block's views and the listed masks. The clock trees are unchanged, so the
insertion delays of section 11 hold and the chip's registers need no new
balance. The chains are unchanged too, but the test patterns are generated
again from release 1.4's netlist, because the expected value of
``hrdata[12]`` differs whenever the data-phase address holds 0, the offset
of ``ID``. The chip's timing is run again with release 1.4's models. The
largest change is the arc to ``hrdata[12]``, 1.77 ns slower at the slow
corner. Nets beside the new wires in the channel see more coupling, and the
setup of ``hwdata[3]`` in shift and capture grew by 49 ps (run 10).

13  Release 2.0
===============

Release 2.0 is the 135 MHz grade with single-port line buffers on a die of
its own (Knapweed-DSR Specification, section 15). Its function, register
map, ``ID``, clocks, modes, port budgets and scan protocol are release
1.4's, and its present layout also has the stream intake and the timed
release of ``fabric_rst_n`` that section 14 names. It does not drop into
release 1.4's place, because its outline, pins, taps and abstract are new.
The outline, the pin and tap places, the power and the IR drop below are
those of the final layout, which passed sign-off with its record (run 18).

The outline is given below.

=========================  ==============================  ====================
Item                       Value                           Note
=========================  ==============================  ====================
die                        2,127.36 x 1,436.40 um          3.056 mm², origin at
                                                           the lower left
core                       2,087.04 x 1,391.04 um          20.16 um in from west
                                                           and east, 22.68 um
                                                           from south and north
utilization                55.8% placed, 58.5% routed      cells and macros over
                                                           the core
macros                     11 ``RM_IHPSG13_1P_256x64_      two columns at the
                           c2_bm_bist``                    west and east edges
signal layers              Metal1 to Metal5
block grid                 Metal5 and TopMetal1
free for the chip          TopMetal2
=========================  ==============================  ====================

13.1  Pins
----------

The pins stand on the same edges as in release 1.4 but at new places, as
counted from the final DEF below. Every stream pin faces the lowest logic
band, beside the stream ingress. Their exact positions are given in the
LEF.

=====  =====  =======  =============================  ==========================
Edge   Pins   Layer    Signals                        Span (um)
=====  =====  =======  =============================  ==========================
west   111    Metal3   ``cur_*``, ``bwd_*``,          y = 154.14 to 352.38
                       ``fwd_*``
east   37     Metal3   ``out_*``                      y = 267.54 to 323.82
south  96     Metal2   AHB-Lite, ``fabric_clk``,      x = 30.24 to 794.40
                       ``fabric_rst_n``
south  40     Metal2   scan, ``core_clk``,            x = 815.52 to 1,311.84
                       ``core_rst_n``
north  0               none
=====  =====  =======  =============================  ==========================

13.2  Supply Taps
-----------------

Each rail is fed at six 10 um taps on the TopMetal1 straps, three at the
south edge and three at the north edge, at one sixth, one half and five
sixths of the new die width. The chip's TopMetal2 must land on all six taps
of each rail. Their centres, from the power grid stage's tap report, are
listed below. The tap check found all 12 on TopMetal1 straps of their rail
(run 18).

=====  ===========================  ===========
Rail   x (um)                       y (um)
=====  ===========================  ===========
VDD    346.56, 1,055.68, 1,764.80   2.0 and 1,434.4
VSS    362.56, 1,071.68, 1,780.80   2.0 and 1,434.4
=====  ===========================  ===========

13.3  Power and Static IR Drop
------------------------------

Sign-off measured 140.9 mW on the workload at the typical corner, 72.1 mW
of it in the macros, against the locked goal of 155 mW, and a static drop
of 0.63% (run 18). The project's own IR check measured both loads on the
same layout from the switching activity of a simulation of its final
netlist, as below. The macro power rests on the kit's typical Liberty view
of the macro.

========  ==========  ==========  ======================  ======================
Load      Power       Macros      VDD drop, x1.25         VSS drop, x1.25
========  ==========  ==========  ======================  ======================
workload  137.0 mW    73.3 mW     12.96 mV, 1.080%        14.04 mV, 1.170%
shift     37.7 mW     3.9 mW      4.51 mV, 0.376%         5.36 mV, 0.447%
========  ==========  ==========  ======================  ======================

The block's drop must stay within 2% per rail at 1.25 times the heavier
load, and the chip's grid holds its own drop to the supply budget less the
block's share, as in section 4.3.

13.4  Changing to Release 2.0
-----------------------------

A chip built with release 1.4 changes to release 2.0 in the steps below.

1. Make a new place for the block in the chip's floorplan for the outline
   of this section, and route the streams, the AHB-Lite port, the scan
   ports and the clocks and resets to the pin places of section 13.1. The
   edges are those of release 1.4, and the stream ports still face the
   compensator on the west and the frame-store writer on the east.
2. Land the chip's TopMetal2 on the twelve taps of section 13.2.
3. Replace every hand-off view of the block with release 2.0's, the
   abstract included, which carries the new size, pins, taps and Metal1
   to Metal5 obstructions.
4. Time the chip with release 2.0's models, and balance the chip's
   registers that talk to the block to its insertion delays. The port
   budgets outside the block stay at 3.5, 4.3, 11 and 8 ns.
5. Run the chip's static IR drop with release 2.0's power.
6. Generate the test patterns from release 2.0's netlist. Its 4,836 flops
   form 16 chains of 302 or 303 flops, so a load takes 303 shift cycles.
   The scan protocol of section 6 is unchanged.
7. Run the chip's DRC and LVS with release 2.0's GDS and netlist.

Release 2.0 reads ``ID`` as 0x4B44_1212, like release 1.4, and no register
of the block tells the two dies apart. A chip that must know which die it
carries takes that from its own identification.

13.5  Hand-off of Release 2.0
-----------------------------

The hand-off views of release 2.0 are those of release 1.4 (section 12.3),
written from release 2.0's database in ``build/knapweed_dsr_1p`` by ``make
single-port-handoff`` into its ``handoff`` folder and read back as in
section 7, the model check included. The IR reports and their drop maps
are those of release 2.0's own checks, which run first, with their
voltages in ``build/knapweed_dsr_1p_checks/measure``.
The spare list comes with a map of the islands over the column floorplan,
with the ingress fence and each macro named. ``make
single-port-handoff-bad`` holds the read-back and the model check to fail
on a spoiled abstract, slow model and set of constraints.

On the final layout (run 18) the GDS held the 11 macros, the six models
lay within 1.2 ps of the netlist's timing (bar 10 ps), both netlists were
equal to the final netlist, and the abstract measured 2,127.36 x
1,436.40 um with 286 pins (284 signal pins) and its 12 supply taps on
TopMetal1 pins of their rails. The parasitics at both corners, the
constraints of each mode read back, both IR reports, the spare list and
its map were written, and every spoiled view of the bad case failed.
The func models hold 1,167 values each, among them the setup and hold arcs
of ``fabric_rst_n`` to ``fabric_clk`` (section 8), which read as below at
the model check's table point.

=====  ==========  =========
Model  Setup, ns   Hold, ns
=====  ==========  =========
slow   −0.651      +0.892
fast   −0.284      +0.378
=====  ==========  =========

14  Earlier Layouts
===================

The signed-off layouts of releases 1.0 to 1.4 and the first layout of
release 2.0 (commit 350881b) predate the stream intake of Knapweed-DSR
Interface, section 4.4, and the timed release of ``fabric_rst_n`` of
section 3. Release 2.0's present layout (run 18) has both. A chip that uses
one of the earlier layouts must release ``fabric_rst_n`` synchronously to
``fabric_clk``. It must also keep the three input streams within one beat
of each other at a stripe end, or feed them from independent sources that
do not wait for one another, because in those layouts an input that holds
the rest of its stripe takes no beat until the flush is over.
