.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

==============================
Knapweed-DSR Integration Notes
==============================

1  Block
========

``knapweed_dsr`` is a flat hard block on IHP SG13G2 with 11 two-port SRAMs
and about 29,000 standard-cell instances. The planned die is about
2,477 x 1,719 um with the long side east-west, and the exact outline is given
in the LEF. The block uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its own grid. The chip may route across the block on TopMetal2
only. Its ports and registers are defined in Knapweed-DSR Interface.

2  Clocks
=========

The block has two functional clocks and four test clocks, listed below. No
clock is generated or divided inside the block.

=============  ==========  ==================================================
Clock          Period      Use
=============  ==========  ==================================================
core_clk       8.695 ns    streams, pipeline and SRAMs, asynchronous to the
                           fabric clock
fabric_clk     20 ns       AHB-Lite register port
scan_clk[3:0]  20 ns       shift clock of group g on ``scan_clk[g]``, capture
                           clock of every group on ``scan_clk[0]``
=============  ==========  ==================================================

``core_clk`` and ``fabric_clk`` are assumed to come from a ``sg13g2_buf_8``
driver and the scan clocks from a ``sg13g2_buf_4``. ``core_clk`` must run for
the core to leave reset. ``fabric_clk`` must also run, with ``fabric_rst_n``
high, before the core takes any stream, because the core starts only after
its first configuration transfer.

3  Resets and Modes
===================

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time without a clock. Each is released through a two-stage synchronizer in
its own domain, so its release needs no timing at the chip. Either reset may
be used alone, and each should be held low for at least two cycles of its own
clock. The outcome of each reset alone is defined in Knapweed-DSR Interface,
section 3.

In functional operation ``scan_mode``, ``scan_en`` and the scan clocks must be
held low, and ``scan_out`` is then 0. ``scan_mode`` changes only while every
clock is stopped. In the test modes the internal resets follow the
reset ports directly, so both reset ports must be held high while chains
shift.

4  Pins and Power
=================

The pins stand on three edges, following the data flow, as listed below. Their
exact positions are given in the LEF.

=====  =====  =======  =======================================================
Edge   Pins   Layer    Signals
=====  =====  =======  =======================================================
west   111    Metal3   ``cur_*``, ``bwd_*``, ``fwd_*`` (the compensator abuts)
east   37     Metal3   ``out_*`` (toward the frame-store writer)
south  96     Metal2   AHB-Lite, ``fabric_clk``, ``fabric_rst_n``, west channel
south  40     Metal2   scan, ``core_clk``, ``core_rst_n``, east channel
north  0               none
=====  =====  =======  =======================================================

The supplies are ``VDD`` and ``VSS``, and the SRAM array supply is joined to
``VDD`` inside the block. Each rail is fed at six TopMetal1 taps, three on the
north edge and three on the south edge, near one sixth, one half and five
sixths of the die width (about 413, 1,238 and 2,064 um). The chip's TopMetal2
must reach all six taps of each rail. The block's own static drop from its
taps to its cells is held to 2% per rail at 1.25 times the heavier of its two
loads, the damaged-reel workload and random-fill shift. The chip's drop up to
the taps adds to it and must fit the chip's own share of the supply budget.
The planned power on the workload is about 160 mW at the typical corner, which
is an estimate that rests on the SRAM's typical datasheet figure.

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
``h*``                             fabric_clk  11 ns    8.4 ns    sg13g2_buf_4  20 fF
``scan_*`` in shift and capture    scan_clk    8 ns     11.4 ns   sg13g2_buf_4  20 fF
``core_rst_n``, ``fabric_rst_n``   none                           sg13g2_buf_4
=================================  ==========  =======  ========  ============  =====

Setup uncertainty is 260 ps on ``core_clk`` and 600 ps on the other clocks,
with 50 ps for hold and 5% on-chip variation. In the test modes the stream and
AHB-Lite ports keep their budgets against ``scan_clk[0]``. The scan ports are
static in the func mode and have no budget there.

6  Scan Protocol
================

The block has 16 chains of 249 or 250 flops (run 02), in four groups of four.
Chains 4g to 4g + 3 belong to group g and are timed against ``scan_clk[g]``.
A pattern is applied in the steps below. The 20 ns periods form one grid, and
period n starts at t = 20n.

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
capture edge.

7  Hand-off Views
=================

The following views are built from the routed database of the signed-off run.

============  ================================================================
View          Content
============  ================================================================
GDS           layout of the block with the SRAMs merged
LEF           abstract with pins, supply taps and obstructions
Liberty       timing model of the block at the signed-off corners
netlist       final Verilog netlist with the scan chains
SPEF          extracted parasitics at maximum and minimum RC
SDC           constraints for each mode (``func``, ``shift``, ``capture``)
IR reports    static drop for the damaged-reel workload and random-fill shift
============  ================================================================

Until a full run passes sign-off, the views come from the best routed
database and are marked as not signed off.
