.. ============================================================================
.. 01_first_synthesis.rst : first synthesis at full size
.. ============================================================================

======================
01  First Synthesis
======================

The full RTL with ``MEDIAN_TAPS`` = 18 was synthesized at the slow corner
with ``make synth`` (RTL of commit 380bfb4). The cell report gave the
following counts.

==========================  =========  ============
Class                       Cells      Area (um2)
==========================  =========  ============
logic                       14,176     159,383
buffers and inverters       5,229      38,690
flops                       3,991      195,514
clock gates and muxes       44         1,248
macros                      11         1,657,152
==========================  =========  ============

Without buffers and ties the netlist holds 20,391 logic cells. The
synthesis estimate of placed instances (scan growth, clock tree and repair
included) was 26,413 against the planned 29,000, so ``MEDIAN_TAPS`` stays at
18, the largest value. Run 02 then counted 29,827 placed instances, within
3% of the plan. The worst ideal-clock slack after synthesis was +0.634 ns,
so no path needed RTL work before placement.

The flop count is 3,991 against the 5,500 of the first estimate, because
the median networks rank samples with comparators and popcounts instead of
registering a sorting network. Scan replacement adds 57,930 um2.
