.. ============================================================================
.. specification.rst : plan, floorplan, clocking and budgets of the block
.. ============================================================================

==========================
Knapweed-DSR Specification
==========================

1  Design
=========

Knapweed-DSR removes dirt and sparkle from scanned film in the archive
film-to-video converter. The motion compensator delivers the current frame and
the backward- and forward-compensated frames as three lockstep AXI4-Stream
inputs. The block marks pixels that stand out sharply from both compensated
frames, widens the marked area, and replaces each marked pixel with a median
of the compensated neighbourhood. One pixel is accepted in every cycle of the
115 MHz core clock, and the result leaves on one AXI4-Stream output. A 32-bit
AHB-Lite port on the 50 MHz fabric clock holds the configuration and status.
Release 1.2 is a speed grade of the same design with a 135 MHz core clock
(section 12), and release 1.3 is that grade laid out again with spare cells
for changes in the metal layers alone (section 13). Release 1.4 gives the
grade an ID of its own by such a change (section 14). Release 2.0 is the
same function on single-port line buffers and a smaller die (section 15).

The block is implemented flat as one level, ``knapweed_dsr``, on IHP SG13G2.
It contains 11 two-port SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``) and about
29,000 placed standard-cell instances. What is seen at the ports, including
the bit-exact processing, is defined in Knapweed-DSR Interface. The chip-level
view is given in Knapweed-DSR Integration Notes.

2  Units
========

The RTL is written with one module per file. Macros, clock gates, clock muxes
and synchronizers stand behind wrappers. The units are listed in the following
table in the order of the data flow.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
``stream_ingress``     two-entry skid buffer per input stream, lockstep join,
                       marker checks, search for the frame start after an error
``stripe_sequencer``   column, line and stripe counters against the programmed
                       geometry, and the three-line flush after each stripe
``line_store``         the 11 SRAM wrappers as three cascades, read-ahead
                       addressing and the stored flag bits
``spike_detector``     one rank-order detector per colour, three stages
``flag_dilation``      3x3 or 5x5 dilation of the pixel flag
``density_monitor``    flag count per frame and the window choice for the next
``median_filter``      one per colour over both compensated 3x3 windows, four
                       stages, ``MEDIAN_TAPS`` samples
``output_stage``       replacement select, overlap removal, held-beat stall
                       and the two-entry output buffer
``ahb_registers``      AHB-Lite slave and register file in the fabric domain
``config_sync``        configuration and status crossings between the domains
``reset_sync``         two-stage reset synchronizer with the scan bypass
``scan_clock_select``  group and fabric clock muxes for the three modes
=====================  ========================================================

The window choice follows *FPGA implementation of an adaptive window size
image impulse noise suppression system* (section 3.2.1, Window Size Selector).
The median leaves the flagged current pixel out of its population and averages
the two middle values of an even count, following the same paper (section
3.2.5, Median Filter). ``MEDIAN_TAPS`` is 18, which covers both full 3x3
windows. It moves the area more than any other choice, so 14 and 10 are
accepted after trial synthesis, with throughput kept at one pixel per cycle.

3  Line Store
=============

Each SRAM is read on port A and written on port B in every cycle. The macros
form three cascades in which a stage's read word is written into the next
stage, so every macro keeps one fixed role and no rotation multiplexer is
needed. While input line r + 3 arrives, the backward and forward cascades hold
lines r + 2, r + 1, r and r − 1 in stages 0 to 3, and the current cascade
holds lines r + 2, r + 1 and r in stages 0 to 2.

The detector works on line r + 2. It takes the compensated lines r + 1 and
r + 2 from stages 1 and 0 and line r + 3 from the live input. The median for
output line r uses compensated stages 1 to 3, and the current pixel comes from
current stage 2. The pixel flag needs no macro of its own. Bits 30 and 31 of a
current stage 1 word of line L hold the flags of lines L and L − 1, and those
of a stage 2 word hold the flags of lines L − 1 and L − 2. Each move takes the
flag that it keeps from the destination macro's own read of the word that it
overwrites, so no write waits on the read of another macro. The 5x5 dilation
for line r thus has line r + 2 from the detector and lines r + 1 to r − 2 from
the two stored words.

Every macro has its own read address, which leads its write address by the
columns that its consumers need and by at least one. A macro is therefore
never read and written at one address in one cycle, which it could not resolve
(the SRAM's datasheet, Introduction). The lead stays below 16 columns less the
write delay, so a read at a line wrap finds the previous line even on the
narrowest stripe.

4  Pipeline and Latency
=======================

The longest path runs through the detector. Output pixel (x, r) in the 5x5
mode needs the flag at (x + 2, r + 2), and that flag needs the compensated
samples at (x + 2, r + 3). That input arrives 3 lines and 2 cycles after input
(x, r), that is 3w + 2 cycles later on a stripe of w columns. The bound of
3w + 11 cycles (Knapweed-DSR Interface, section 4.5) therefore leaves 9 cycles
from the handshake of the critical input to the first offer on the output.
The 3x3 mode runs through the same stages, so its latency is the same.

The planned use of those 9 cycles is listed below, counted from the cycle in
which the critical input is accepted into its skid buffer.

======  =======================================================================
Cycle   Stage
======  =======================================================================
0       handshake into the skid buffer
1       join pop, stored words (read ahead, channel crossing included) aligned
        with the live column
2 to 4  rank-order detection per colour
5       vertical and horizontal flag dilation, median result ready
6       replacement select into the output buffer
7       ``out_tvalid`` with the pixel
8, 9    spare, for transport registers across the die
======  =======================================================================

The median for (x, r) needs columns up to x + 1 only. Its window registers
take that column one slot before the detector's critical column, so its four
stages finish in cycle 5 alongside the dilation. The pipeline meets the bound
with 2 cycles to spare, which are kept for registers on the 2.5 mm paths
between the bands.

A held output beat (``out_tvalid`` high and ``out_tready`` low) is registered.
In the next cycle it freezes every SRAM enable and, through the enable of each
bank's clock gate (``sg13g2_slgcp_1``), every pipeline register. The gates'
test enable is ``scan_en``, so they are open in the shift mode. The held
signal is registered in one flop in each band and each channel, all fed from
the east port, so no net crosses the die in the cycle after a register. With
``out_tready`` arriving 4.3 ns after the clock, about 3.8 ns remain for the
2.5 mm run to the farthest stall flop.

5  Throughput, Flush and Frame Time
===================================

With the sources valid in every cycle and the sink ready, the block takes a
stripe at one beat per cycle and then runs three lines of flush slots (3w)
and at most 16 drain slots (Knapweed-DSR Interface, sections 4.4 and 4.5).
The 2048x1556 format uses four stripes of 416 columns and a last stripe of
414 columns. Its frame time is derived in the next table.

=================================  =================  =========================
Item                               Cycles             Note
=================================  =================  =========================
stripe bodies                      3,233,368          1556 x (4 x 416 + 414)
flush lines                        6,234              3 x 2078
drain slots, at most               80                 5 x 16
frame, at most                     3,239,682          28.17 ms at 8.695 ns
=================================  =================  =========================

The frame takes 70.4% of the 40 ms frame time at 25 fps and leaves 11.8 ms.
The flush and drain cost 0.195% of the frame. The throughput figure leaves
them out (Knapweed-DSR Interface, section 4.5), so the bench reports them as
their own figure (``frame_cycles``). On a short test stripe the flush share
is much larger (3 of 7 lines at the smallest height).

6  Clocks, Resets and Modes
===========================

``core_clk`` runs at 115 MHz (8.695 ns), and ``fabric_clk`` at 50 MHz
asynchronous to it. In the test modes the tester drives the four ``scan_clk``
ports at 50 MHz. Each of the four scan groups takes its clock through a clock
mux wrapper selected by the static ``scan_mode`` and by ``scan_en``, and no
select changes while a clock that it passes can pulse. The modes are defined
by case analysis as follows.

=======  =========  =======  =============================================  ========
Mode     scan_mode  scan_en  Group clock                                    Stagger
=======  =========  =======  =============================================  ========
func     0          0        ``core_clk``, fabric side ``fabric_clk``       off
shift    1          1        ``scan_clk[g]`` for group g, edges 0 to 15 ns  on
capture  1          0        ``scan_clk[0]`` for every group                off
=======  =========  =======  =============================================  ========

The fabric registers belong to group 0 and take ``scan_clk[0]`` in both test
modes. In the func mode the four group trees are balanced to each other as one
``core_clk`` tree.

Both resets are asserted asynchronously. The core reset is released through
a two-stage synchronizer in the core domain. The fabric reset reaches the
register file through a two-stage synchronizer, and it clears the AHB-Lite
address-phase registers directly, so that a transfer pending at the reset is
dropped. Its release is therefore timed on ``fabric_clk`` like an AHB-Lite
input (Knapweed-DSR Integration Notes, section 5). With ``scan_mode`` high,
the internal reset of each domain is taken straight from its port through a
mux after the synchronizer, so shifting never resets a domain. The reset of
each domain alone is defined in Knapweed-DSR Interface, section 3.

Configuration reaches the core through a request and acknowledge loop that
runs continuously and leaves a pending set in the core. At each frame start
the core copies the pending set into its active set, so a frame always runs on
one consistent set. Status crosses back at each frame end and each framing
error, one transfer at a time, under a request and acknowledge handshake
that returns to zero. A request that meets a transfer in flight waits for
it. The control bits cross through two-flop synchronizers
(``sync_cell``), and the held data is timed with a bounded delay and no hold
check.

7  Memories and Read Path
=========================

The SRAM is 685.49 x 219.77 um with its pins on Metal2 along the bottom edge
and blockage on Metal1 to Metal4 (the SRAM's datasheet, Physical Layout). Its
BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 as the
datasheet demands, the bit masks are tied to all ones, and every enable is held
low while ``scan_mode`` is high.

Read data leaves the macro 6.62 ns after the clock at the slow corner (the
SRAM's datasheet, Timing Characteristics), which is the critical figure of the
block. The budget of one read bit from the macro clock to its capture register
is derived below for the slow corner.

==============================================  =========
Item                                            ns
==============================================  =========
clock period                                    8.695
setup uncertainty                               −0.260
clock to read data, 10 fF load                  −6.620
5% late derate on that delay                    −0.331
load of about 25 fF (one flop within 100 um)    −0.033
setup of ``sg13g2_sdfrbp_1``                    −0.350
clock derate past the common point              −0.100
left for wire and clock skew                    1.001
planned early arrival at the macro clock pins   +0.500
left for wire                                   1.501
==============================================  =========

Each read bit is therefore registered within about 100 um of its pin, in the
band that the macro's pins face. The input side of the macro has about 6 ns of
slack, because its worst setup in the slow-corner Liberty is 0.85 ns (memory
and write enables), so the macro clock pins take about 0.5 ns of useful skew.
The same skew shortens the hold that the macro inputs need, which is about
1.03 ns on the write data at the slow corner and 0.40 ns at the fast corner
with sharp edges.

8  Floorplan
============

8.1  Area and Outline
---------------------

The core area follows from the 56% utilization target. Utilization is the
area of the standard cells, scan flops included, plus the area of the macros,
divided by the core area. Tie cells, antenna diodes and buffers count as
standard cells. Tap cells would count too, because they take row sites ahead
of placement, but the SG13G2 library has none. Fill and decap cells are
physical-only spacers in the gaps that placement leaves, and they are not
counted. The placed design is held to 56% within 2 points (54% to 58%). In
run 05 the figure was 56.0% at the floorplan, 57.1% after detailed placement
and 58.4% after routing, where the clock tree and the repairs add cells. The
cell counts below are planned values, and the areas of the scan flop and the
macro come from their Liberty files.

==============================================  ===========  ==========
Item                                            Count        mm²
==============================================  ===========  ==========
scan flops ``sg13g2_sdfrbp_1``, 68.95 um²       5,500        0.379
other cells, about 10.5 um² on average          23,500       0.247
standard cells                                  29,000       0.626
SRAM macros, 150,650 um² each                   11           1.657
cells and macros                                             2.283
core at 56%                                                  4.077
==============================================  ===========  ==========

The core width is set by three macro columns of 685.49 um and two channels of
190 um, 2,436.5 um in all. The height then follows from the area, 1,673 um,
which gives an outline of 1.46 to 1, close to 3:2, with the long side
east-west. The die adds about 20 um a side and is about 2,477 x 1,719 um.
Macros cover 40.6% of the core, and the standard cells fill about 26% of the
area left between them. The floorplan computes the height from the
synthesized cell area, so these figures are estimates until the first
placement. With the Q-only scan flop (``sg13g2_sdfrbpq_1``, 63.50 um²) the
core would be about 22 um lower.

8.2  Macro Rows
---------------

The outer macro columns stand at the west and east edges of the core. From
north to south there are four macro rows and two logic bands, listed below.
The bands are each about 397 um high.

=======  =====================================  ===========  ============
Row      Macros, west to east                   Orientation  Pins face
=======  =====================================  ===========  ============
N1       backward stages 1, 2, 3                R0           band A
band A   median networks, reliability logic
N2       forward stages 1, 2, 3                 MX           band A
S2       backward stage 0, forward stage 0      R0           band B
band B   ingress, sequencer, detector,
         dilation, output, registers
S1       current stages 0, 1, 2                 MX           band B
=======  =====================================  ===========  ============

N2 stands one cell row (3.78 um) above S2, and the east slot of S2 is left
free next to the output stage. The SRAM's layout reaches 0.225 um past its
abstract, so abutted rows would break the Metal2 and N-well spacing rules
between the macros.
The data enter band B at the west edge and leave it at the east edge, where
current stage 2 holds the line being sent. Every read bit enters the band
that its macro faces (192 bits into band A, 160 into band B), so none crosses
a macro.

Metal5 runs east-west and TopMetal1 carries supply only, so no signal can
cross a macro row from north to south. About 130 signals cross the middle rows
through the west channel (the backward and forward cascades from stage 0 to
stage 1 and the stage 1 words for the detector). About 45 cross through the
east channel (the median result and the stall). Each channel has about 390
tracks on each of Metal2 and Metal4.

8.3  Pins
---------

The pins are placed on three edges, following the data flow. Their counts are
listed in the next table.

=====  =====  =======  =======================================================
Edge   Pins   Layer    Signals
=====  =====  =======  =======================================================
west   111    Metal3   ``cur_*``, ``bwd_*``, ``fwd_*``, within band B
east   37     Metal3   ``out_*``, within band B
south  96     Metal2   AHB-Lite, ``fabric_clk`` and ``fabric_rst_n``, in the
                       west channel opening between the S1 macros
south  40     Metal2   scan, ``core_clk`` and ``core_rst_n``, in the east
                       channel opening
north  0               supply taps only
=====  =====  =======  =======================================================

8.4  Power Grid
---------------

The grid uses Metal1 rails (0.44 um), Metal5 straps running east-west and
TopMetal1 straps running north-south. Over the logic the Metal5 straps are
2.5 um wide with one pair every eight rows (30.24 um), which takes about 16%
of the layer and leaves the rest for the read bits. Over the macros they are
4 um wide at a 20 um pitch and reach the Metal4 ``VDD!``, ``VSS!`` and
``VDDARRAY!`` pins, and the array supply is joined to ``VDD``. The TopMetal1
straps are 12 um wide with 4 um between the two rails of a pair, 16 pairs
in each third of the die width (a pair every 51.6 um at release 1.0's
width), and one pair centred on each tap line. The chip feeds each rail through six
TopMetal1 taps, three on the north edge and three on the south edge, at one
sixth, one half and five sixths of the die width. Signals use Metal1 to Metal5
only.

Every row site that placement and repair leave free holds a decap cell
(``sg13g2_decap_8``, then ``sg13g2_decap_4``), placed before detailed routing
so that the router sees their Metal1. Plain fill takes only the gaps of one to
three sites. The damaged reel switches most of the logic every cycle, and the
decap cells give the rails their on-die charge. The kit's DRC deck, run on
the merged layout with them, found no marker, the Metal1 spacing rule (M1.b)
included (run 05).

8.5  Static IR Drop
-------------------

Static drop scales with current. A drop of 2% per rail at 1.25 times a load
is therefore the same as 1.6% at that load, which is how sign-off checks it on
the damaged-reel workload. At 1.20 V this is 19.2 mV per rail. The project's
own script checks the random-fill shift load against the same figure.

The damaged-reel power is estimated below at the typical corner. The macro
figure rests on the typical power of the SRAM's datasheet, counted once per
port and cycle, and is therefore an estimate.

=========================================================  ======
Item                                                       mW
=========================================================  ======
11 macros, two accesses per cycle at 47.61 uW/MHz each     120
logic and clock tree                                       40
total, about 133 mA per rail at 1.20 V                     160
=========================================================  ======

A resistor model of the grid above, with the load spread evenly and ideal
taps, gives a largest drop of 7.4 mV, with the Metal1 rails sharing the
east-west current with Metal5. With about 2 mV more in the via stacks and
the rails near the cells, the estimate is 9.4 mV, or 0.8% at the workload
against the limit of 1.6%. Shift drives no macro but is expected to draw about
as much as the damaged reel, and the grid covers any load up to about twice
the estimate.

9  Test
=======

9.1  Scan Groups and Chains
---------------------------

Every register is a scan flop. The 3,991 flops of the synthesized netlist
(run 01) form 16 chains in four groups of four, so a chain holds 249 or 250
flops, well within the allowed spread of 10 flops, and a load takes 250
shift cycles (5.0 us). The groups
start along the data flow (group 0 the fabric side, ingress, sequencer and
output, group 1 the line store and detector, groups 2 and 3 the median
networks) and are balanced into quarters of the placed flops after the first
global placement. Chains and the registers behind one clock gate stay inside
one group, so few paths run between groups.

9.2  Stagger and Capture Alignment
----------------------------------

In the shift mode the rising edges of ``scan_clk[0]`` to ``scan_clk[3]`` lie
at 0, 5, 10 and 15 ns of each 20 ns period, so every two groups are at least
5 ns apart at the ports, the wrap from group 3 to the next group 0 edge
included. The edges must stay at least 2 ns apart at the registers for the
tester's supply, so the insertion delays of the four group trees may differ by
less than 3 ns at every corner.

In the capture mode every group takes ``scan_clk[0]``, so the capture edges
align to within the skew of the block's own trees, and the tester's skew
between ports plays no part. Each group's mean arrival, the fabric registers
included, must lie within 300 ps of the overall mean at every corner. The
fabric registers have a short tree of their own and are balanced to group 0
by delay on the test input of their clock mux after the tree.

``scan_en`` changes only inside a dead period of at least one full 20 ns
period with all scan clocks low, so no shift-to-capture launch is left untimed
and no mux change makes an edge (Knapweed-DSR Integration Notes, section 6).

9.3  Paths Between Groups
-------------------------

The D setup and hold arcs of the scan flop carry no scan-enable condition, so
the shift mode would time the functional paths between groups against 5 ns of
stagger. These paths carry no data in that mode, because ``scan_en`` selects
the scan input, every clock gate is open and the macro enables are low. The
shift constraints bound them with a ``set_max_delay`` and a false hold path,
each with its reason. The chains, and each group's ``scan_in`` and
``scan_out`` against that group's scan clock, stay timed. Outside the test
modes ``scan_mode`` holds every ``scan_out`` low.

10  Timing Budgets
==================

The limits that sign-off holds the block to are listed below.

===========================  ================================================
Item                         Limit
===========================  ================================================
core clock                   8.695 ns, uncertainty 260 ps setup, 50 ps hold
fabric and scan clocks       20 ns, uncertainty 600 ps setup, 50 ps hold
on-chip variation            5% early and late, slow (1.08 V, 125 C) and fast corners
input streams                3.5 ns outside the block, west edge
output stream                4.3 ns outside the block, east edge
AHB-Lite                     11 ns outside the block, south edge
scan                         8 ns outside the block, south edge
static IR drop               1.6% per rail at the workload
cells                        58,000
===========================  ================================================

The port budgets count from the mean clock arrival at the port registers. The
cell ceiling is twice the planned 29,000, and the project's own count of
placed instances holds the size.

Hold buffers must stay under 8% of the standard-cell area. With 0.626 mm² of
cells that is 50,100 um², or about 3,060 cells of ``sg13g2_dlygate4sd3_1``
(16.33 um²). Most of the need comes from the macro inputs. With the planned
0.5 ns early macro clock, each of the 352 write data bits still needs about
0.3 ns at the slow corner and each of the 198 address bits about 0.12 ns,
which is one delay cell each. The enables need none. Paths between groups in
the shift mode have no hold check, and capture hold between groups depends only
on the block's own skew. The planned total is about 1,000 delay cells, or
2.6% of the cell area, which is an estimate until the routed design is
measured.

11  Verification and Sign-off
=============================

The self-checking testbench and its reference model are written from
Knapweed-DSR Interface alone. Its sustained run (``test=workload``) is the
damaged reel: 30% of pixels flagged, the 5x5 window, input at one beat per
cycle and the sink always ready. It gives the throughput figure and the
activity for power.

The installed sign-off tool (``signoff``) checks the three modes (``func``,
``shift``, ``capture``) at the slow and fast corners with extracted
parasitics. It covers the testbench, coverage, mutants, equivalence,
crossings, timing, IR drop at the workload, DRC and LVS. The project's own
scripts cover the rest, each with a spoiled input on which it must fail:

- the supply taps of the sign-off configuration against the final DEF,
- the load, capture and unload of all 16 chains on the final netlist across
  both ``scan_en`` changes, with the share of flops whose capture is
  observed,
- the four-state check in the simulator that no control output is unknown
  after reset,
- the flooded frame, which flags every pixel of five 512-column stripes and
  checks the top bits of the counts,
- on the routed design, the stagger and capture alignment at the slow corner
  with max RC and the fast corner with min RC, the chain lengths, the
  hold-buffer share, the clocks and the IR drop of both loads,
- on the placed design, utilization, keep-outs, pin sides, macro
  orientation, routing layers and chains,
- on the clock tree, the macro lead against its floor and ceiling
  (section 12.3),
- on the hand-off views, the period, waveform and port of every clock in
  each written constraint file, and the timing models of the func, shift
  and capture modes against the final netlist's timing in the same mode,
  within 10 ps.

The planned values of this specification stand as derived. The measured
figures are given in the README and in the run records.

12  Speed Grade of 135 MHz
==========================

Release 1.2 is release 1.1's function with ``core_clk`` at 135 MHz
(7.407 ns) at the slow corner, 1.08 V and 125 C, with the 5% on-chip
variation. Its RTL is release 1.0's with the patches of release 1.1. No
change of RTL is planned. A change would need a path report that shows it,
would go in as a further patch on release 1.1's sources and would be judged
by the unchanged bench. The block replaces release 1.1 in the chip without
other changes, because the outline (2,476.8 x 1,595.2 um), the pins and
their order and the supply taps are those of release 1.1. Releases 1.0
and 1.1 stay the 115 MHz grade, buildable and signed off.

12.1  Clock and Frame Time
--------------------------

Every target other than the core clock stays as in sections 4 to 11,
because the fabric, the tester and the neighbouring blocks set it. The
fabric and scan clocks stay at 50 MHz, the scan clocks with their 5 ns
stagger, and the uncertainties stay at 260, 600 and 50 ps. The port
budgets stay at 3.5, 4.3, 11 and 8 ns outside the block. Latency stays
within 3w + 11 cycles at one pixel per cycle. The 16 chains stay in four
groups within 10 flops of each other with aligned capture, the static IR
drop within 2% per rail at 1.25 times the heavier load, the hold buffers
under 8% of the cell area and the placed utilization within 2 points of
56%.

The figures that follow from the core period are compared below for both
grades.

==============================================  ============  ============
Item                                            115 MHz       135 MHz
==============================================  ============  ============
core period                                     8.695 ns      7.407 ns
left inside the block on the input streams      4.935 ns      3.647 ns
left inside the block on the output stream      4.135 ns      2.847 ns
left for the run from ``out_tready`` to the     about 3.8 ns  about 2.5 ns
farthest stall flop (section 4)
2048x1556 frame, at most 3,239,682 cycles       28.17 ms      24.00 ms
share of the 40 ms frame time at 25 fps         70.4%         60.0%
share of the 33.3 ms frame time at 30 fps       84.5%         72.0%
==============================================  ============  ============

Power and static IR drop grow with the clock. Scaled from release 1.1's
0.90% at 1.25 times the workload (run 07), the drop of the grade is about
1.06% against 2%, which is an estimate. The grade's own IR check takes the
workload's activity at 7.407 ns.

12.2  Slack by Path Group
-------------------------

The grade is planned from release 1.1's layout of run 07. Its endpoints are
sorted into the path groups below by ``make path-groups`` on sign-off's
timing reports and by ``make path-groups-flow`` on the final database,
timed the way the flow's ECO stage times it, with the router's margins (late
data delays times 1.15 and a crosstalk allowance) that every stage keeps.
The table gives the worst setup slack of each group in the func mode at the
slow corner, at 8.695 ns and projected to 7.407 ns. A path captured on
``core_clk``, or bounded by a maximum delay of one core period, loses
1.288 ns, and ``fabric_clk`` paths keep their slack. The projection was
worked out from the reports of the same layout and was not timed again.
Slack is in ns.

====================  =========  =========  ==============  ==============
Group                 Sign-off   Sign-off   Flow, margins   Flow, margins
                      8.695 ns   7.407 ns   8.695 ns        7.407 ns
====================  =========  =========  ==============  ==============
macro read            +1.963     +0.675     +0.881          −0.407
macro inputs          +2.525     +1.237     +1.616          +0.328
stall and enables     +3.719     +2.431     +2.871          +1.583
stream ports          +1.295     +0.007     +0.704          −0.584
AHB                   +4.674     +4.674     +2.374          +2.374
crossings and resets  +7.009     +5.721     +6.500          +5.212
internal              +2.348     +1.060     +0.864          −0.424
====================  =========  =========  ==============  ==============

The groups are tried in the order crossings and resets, AHB, stream ports,
macro read, stall and enables, macro inputs and internal, and the first
that fits takes a path. The stream ports' worst paths are ``out_tready`` to
``u_output.head[16]`` at sign-off and ``fwd_tvalid`` to
``u_ingress.u_forward.entry[29]`` under the margins. The internal group's
worst path under the margins runs through a median network's rank
comparators (``g_colour[1].u_median.window[92]`` to
``u_filter.cross_rank_q[37]``), which the margins slow by about 1.6 ns.

Three groups miss under the margins at 7.407 ns, and the routing stage does
not start detailed routing on a miss of more than 0.1 ns, so the grade must
close them under the margins. The macro read paths are closed by the clock
lead (section 12.3), the stream ports by their port cells (section 12.4),
and the internal paths by synthesis and repair at the shorter period. The
projection leaves out the on-chip variation on the longer register tree
that a larger lead needs. Port paths count from the mean register arrival
and get no reconvergence credit, so each 0.1 ns of added insertion delay
costs them about 0.01 ns of setup and hold.

12.3  Macro Clock Lead
----------------------

With ideal clocks the read path of the first placement had +0.905 ns at
8.695 ns (run 02), so −0.383 ns at 7.407 ns, or about −0.48 ns with the
0.1 ns clock derate past the common point (section 7). Release 1.0 clocks
every macro 1.0 ns ahead of the register mean of its group (the clock tree
setting ``cts(macro_lead)``), and its clock tree stage fails only below half
of that lead. Under the margins release 1.1's read paths need 0.407 ns more,
so the grade needs a lead of 1.4 ns at the slow corner. It sets the same
setting to 1.5 ns, which leaves 0.1 ns for the tree builder's error, and its
stage fails when any macro stands less than 1.4 ns ahead of the registers
of its group. No second early clock is added.

The tree builder makes the lead by delaying the registers' branches while
the macros stay near the tree's least insertion delay, so the lead scales
with the tree's delay. At the fast corner it is about 0.6 ns, against read
data that leave the macro 2.35 ns after its clock, so the read paths keep
their hold. A larger lead adds to the hold slack of the macro inputs and
takes from that of the read data into the registers, so the read data's
hold at the fast corner bounds the lead. The stage therefore also fails
when a macro stands more than a ceiling ahead at the fast corner, the lead
at which the worst read hold of any scene would reach zero, less 0.1 ns. The
ceilings are given below, from the clock tree stage of run 08's layouts of
both grades, which rebuild byte for byte.

=====  ===============  ===============  ==============  ========
Grade  Least fast lead  Worst read hold  Zero-hold lead  Ceiling
=====  ===============  ===============  ==============  ========
115    0.413 ns         1.630 ns         2.04 ns         1.9 ns
135    0.591 ns         1.400 ns         1.99 ns         1.85 ns
=====  ===============  ===============  ==============  ========

The stage report gives the worst read hold (``macro_read_hold_ns``) beside
that of the macro inputs. The lead is taken from the setup of the macro
inputs (address, enables and write data) ns for ns. Their enable setup is
up to 0.97 ns at the slow corner (the macro's Liberty view). Under the margins release 1.1's inputs
had +0.328 ns projected at a lead of 1.0 ns, so the extra 0.5 ns must come
from the new synthesis and repair. Setup and hold of the macro inputs are
timed at the grade's lead at the slow and fast corners by sign-off, and the
flow reports the lead that each macro reaches in every mode and corner
(``6_clock_tree_macro_leads.rpt``). Each macro is compared with the
registers of its scan group, which stand within 0.15 ns of the other
groups' (``cts(max_skew)``).

12.4  Port Cells
----------------

Release 1.0's hold repair put delay cells (``sg13g2_dlygate4sd3_1``) on the
stream ports because of the router's crosstalk allowance (run 06). At the
slow corner they take from 0.66 ns at sign-off up to 1.16 ns under the
router's margins. At 7.407 ns those cells pull against setup, and
``fwd_tvalid`` and ``out_tready`` come to −0.585 and −0.569 ns under the
margins (section 12.2).

In the grade each stream port buffer (``cur_*``, ``bwd_*``, ``fwd_*`` and
``out_*``, inputs and outputs) is chosen in the clock tree stage, after setup
repair and before hold repair. The cells are tried in the order
``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``, and the port takes the first that meets the
router's hold at the fast corner by 0.02 ns, on every path through it. A
larger cell is not taken where it would leave setup through the port below
the stage's 0.05 ns margin. Such a port keeps the largest cell that setup
allows, and hold repair then adds what each load still needs on that load's
own branch. A port that fans out both to a stall flop and to the pop logic
of the output buffer (``out_tready``) thus keeps a small cell on the trunk.
Hold repair leaves the chosen cell as it is. The choice of every port, with
its hold and setup slack, is reported by the stage
(``6_clock_tree_port_cells.rpt``).

The router's margins stay in every stage, and the routing stage still stops
before detailed routing when a scene misses by more than 0.1 ns under them.
Sign-off times setup and hold again on every stream port of the new layout
in all three modes (Knapweed-DSR Design Review, row S3).

12.5  Floorplan
---------------

The floorplan stage derives the core height from the synthesized cell area
at 56%, rounded to whole rows in each band (section 8.1). For the grade it
instead reads the die, the core and so the rows, the macro places and every
pin place from a table written from release 1.1's final layout. The table
(``flow/outline_135.tsv``) is committed with the script that writes it
(``flow/outline_table.tcl``). A larger netlist therefore cannot move the
die edge, the macro rows, the pin windows or the north taps. With the
calculation, a netlist under 2% larger than release 1.1's would add a row
to each band. The die would then be 2,476.80 x 1,602.72 um and the north
taps at y = 1,593.16 um would move. Its area of 3,969,617 um² would still
meet the goal of 3,990,000 um², which only three such steps would break, so
the sign-off check of the frozen outline and pins is what guards the
outline (Knapweed-DSR Design Review, row S1).

The cell area is budgeted against the fixed core as derived below.

==============================================  ======================
Item                                            Value
==============================================  ======================
core, 2,436.48 x 1,549.80 um                    3,776,057 um²
release 1.1, placed utilization                 57.12%
upper limit, 56% plus 2 points                  58.00%
cell area left above release 1.1                about 33,000 um²
==============================================  ======================

The room is about 6.6% of release 1.1's placed cell area, for the repair of
the shorter period and any growth of the netlist. The band applies to the
placed design, as in release 1.0, whose clock tree and repairs then took it
from 57.1% to 58.4% after routing. The floorplan stage of the grade also
fails when the synthesized cells and macros, with the area of scan, already
fill more than 58% of the fixed core.

12.6  Building Each Grade
-------------------------

Releases 1.0 to 1.4 are built at commit 4c45a21, where ``make signoff``
builds and signs off every release, and the make targets that sections 12
to 14 give for them are those of that commit. This checkout builds release
2.0 alone (section 15.10). At that commit every release is built from one
checkout, as listed below. The layout scripts are release 1.0's, with the
grade as a parameter, and their values for release 1.0 leave its database
as it was.

=======  ==========  ============================  ==========================  ===============================================
Release  Core clock  Command                       Build folder                Built from
=======  ==========  ============================  ==========================  ===============================================
1.0      115 MHz     ``make final``                ``build/knapweed_dsr``      release 1.0's sources, as released
                     (``GRADE=115``, the default)
1.1      115 MHz     ``make eco1``                 ``build/eco1``              ECO on release 1.0's final layout with the
                                                                               patches in ``eco/``
1.2      135 MHz     ``make GRADE=135 final``      ``build/knapweed_dsr_135``  full synthesis of release 1.1's patched sources
=======  ==========  ============================  ==========================  ===============================================

The core period is one setting per grade, ``CORE_PERIOD_NS``, which is
8.695 by default in the func constraints and 7.407 for the grade. The
grade's sign-off configuration, ``signoff/knapweed_dsr_135.toml``, gives it
as a mode variable and includes the locked limits of the grade
(``signoff/knapweed_dsr_135.limits.toml``). Its frozen table holds ports,
pins, pin order and outline to release 1.1's final layout. The shift and
capture constraints are the same in both grades. The grade's sign-off, own
checks and hand-off views are made by ``make grade-signoff``,
``make grade-checks`` (with ``grade-checks-bad``) and ``make grade-handoff``.

In release 1.2's checkout, ``make signoff`` signs off releases 1.0, 1.1
and 1.2, each with its own configuration and checks, and fails if any of
them fails. It also compares the rebuilt netlists (``1_synth.v`` and
``final.v``) and DEF (``final.def``) of all three releases with checksums
committed in ``runs/``, so a change to a script of both grades that moves a
release shows at once. The sums of releases 1.0 and 1.1 come from run 07,
and those of release 1.2 from a rebuild at its release commit, equal to run
08's.
The GDS writer puts the time into each library and cell record, so each
release's GDS is compared with a sum taken with those time stamps set to
zero, committed from run 08. Sign-off and the kit's DRC judge the GDS as
well (Knapweed-DSR Design Review, row S4).

13  ECO-ready Base (Release 1.3)
================================

Release 1.2 has no spare cells, so a fault found after its masks are made
can only be fixed with new base layers. Release 1.3 is release 1.2 laid out
again with islands of spare cells, so that a later fix of a few gates can be
made in the metal layers alone. Its netlist, clocks, limits, outline, pins
and supply taps are those of release 1.2, and it drops into the same place
in the chip. Nothing new is seen at the pins. The islands are part of the
GDS, the abstract and the netlists, and the list of spare cells is handed
over with the views.

13.1  Spare Islands
-------------------

An island holds 18 kit cells in two abutted rows of 25.44 um, 7.56 um high
and 192.3 um² in all. Its cells are listed below from west to east, with row
1 to the south.

=====  ===================================================================
Row    Cells
=====  ===================================================================
1      ``sg13g2_dfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_tiehi``, ``sg13g2_tielo``
2      2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 2 ``sg13g2_inv_2``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2``,
       2 ``sg13g2_antennanp``, 2 ``sg13g2_tielo``
=====  ===================================================================

Every spare input is tied, and the outputs and diode pins are left open.
Each island has three low ties and one high tie, so that none drives more
than the Liberty fanout limit of 8. The net ``low_0`` takes the flop's
``CLK`` and ``D``, the mux's ``A0``, ``A1`` and ``S``, the XOR2's ``A`` and
``B`` and the buffer's ``A``, ``low_1`` the NAND2 and NOR2 inputs and
``low_2`` the inverters and the AOI and OAI inputs, 8 each. The net ``high``
takes the flop's ``RESET_B``.

The spare flop is a plain ``sg13g2_dfrbpq_1`` with its clock tied low. It
belongs to no scan chain, so the 16 chains keep 249 or 250 flops. A change
that puts it to use gets a register outside the chains, and its reset must
be wired from a reset net as well as its clock. The islands serve logic
fixes of a few gates (a decode, a qualifier, an inverted or swapped control
bit, a held register bit). They hold no delay cell and no strong buffer,
so a hold fix or a fix on a critical path is not what they are for. The 63
islands take 12,117 um², or 0.32 points of the fixed core of 3,776,057 um².
Release 1.2 placed 57.2% (run 08), so release 1.3 is planned at about 57.5%,
inside the limit of 58%.

13.2  Island Places
-------------------

The islands stand in the two logic bands and in the free east slot of row
S2, at the targets listed below.

=======================  =====  ==============================================
Islands                  Count  Target
=======================  =====  ==============================================
grid in bands A and B    48     12 columns at 203.04 um, two rows a band
grid in the east slot    4      one row, in the columns that fit the slot
channel mouths           8      middle of each channel blockage end, just
                                inside the band or slot that it opens into
units                    3      centre of the globally placed cells of
                                ``u_registers``, ``u_config_sync`` and
                                ``u_output``
=======================  =====  ==============================================

The grid pitch of 200 um (``spares(pitch)``) is rounded to whole steps of
the core width and of each band's height. The slot takes a grid row and a
mouth island rather than a single island, because it holds about 3,200 logic
cells in release 1.2's placement, and one island would leave some of them
about 290 um away. No island stands in a channel blockage, whose cells the
floorplan check counts against its keep-out limit (Knapweed-DSR Design
Review, row T3).

The islands are created in the detailed placement stage, right after it
loads the globally placed database, so the floorplan's scan replacement and
the chain stitching have already run. Each island takes the legal place
nearest to its target within 60 um, on existing rows and at least 5 um from
the others, and the stage fails where none is found. The islands are fixed
(FIRM) before electrical repair, so that placement and repair work around
them. Every spare cell except the flop is marked don't-touch, and so are the
tie nets. The flop is only fixed, because a don't-touch flop stops the clock
tree builder (Knapweed-DSR Design Review, row T1).

13.3  Spare List and Stage Check
--------------------------------

The island step writes the spare list, ``spares.tsv``, into the results
folder. Spare cells are named ``spare_<island>_<cell>_<n>`` (``tielo_0`` for
a tie) and tie nets ``spare_<island>_low_<n>`` and ``spare_<island>_high``,
because the netlist readers refuse a cell and a net of one name. Lines
starting with ``#`` are comments, and columns are separated by spaces, the
last one holding the rest of the line. An ``island`` line gives the island
and the origin of its first cell in um. A ``cell`` line gives the island,
instance, master, DEF origin in um to three decimals, orientation and every
signal pin as ``PIN=NET`` sorted by pin, with ``-`` for an open pin. An
``unloaded`` line names a design cell whose outputs drive nothing when the
list is written.

From detailed placement on, each stage checks its database against the list
before saving it, and so does the finishing stage. It fails on a listed
spare that is missing, moved, turned, retyped, no longer fixed or connected
otherwise, on a ``spare_*`` cell that is not listed, and on a new cell whose
outputs drive nothing, which would pass for a spare.

The flow's constraint checks allow unclocked register pins, from detailed
placement on, only at the clock pins of the listed spare flops and fail
unless they find all of them, so a functional flop that loses its clock
still stops the flow. The floorplan check, the own clock, stagger, capture,
chain and hold-share measurements and the scan simulation set the listed
spare flops apart in the same way (Knapweed-DSR Design Review, row T2).
Without a list, as in releases 1.0 to 1.2, none is set apart. Spares count
in the cell area and utilization, not in the hold-buffer share.

13.4  Coverage and Clock Taps
-----------------------------

``make GRADE=135 SPARES=1 check-spares`` checks the final database of
release 1.3, or the stage that ``SPARES_STAGE`` names. It fails when the
database differs from the list, when an island's cells differ from those of
section 13.1 or a tie drives more than 8 inputs, and when a logic cell's
centre lies more than 150 um in a straight line from the nearest island
(``spares(reach)``). An ECO wire runs along the axes, so the report also
gives the largest distance measured that way, and the longest ECO wire is
about twice that figure. Cells inside the channel blockages, or in the cell
row between rows S2 and N2 that joins them, are reported apart, because no
island may stand there. From the clock tree on, the check also names for
each island the nearest leaf net of each of the four scan group trees and
of the ``fabric_clk`` tree that drives register clock pins and fewer than 8
loads, with its distance along the axes, and fails where a tree has none.
A later change clocks a spare flop from such a leaf, at about the
insertion delay of the registers on it. In func mode every group carries
``core_clk``, so the nearest leaf of any group serves. Most leaves are
full, so the nearest one with room can be far from an island in band A
(Knapweed-DSR Design Review, row U1). ``make GRADE=135 SPARES=1
check-spares-bad`` must fail on a removed and a moved spare, a dropped grid
island, a tie with a ninth load and a tree whose mux is missing.

13.5  Metal-only ECO Stage
--------------------------

A change on this base is made by ``make GRADE=135 SPARES=1 eco-metal`` from a
change list (``ECO_METAL_CHANGES``) into a folder of its own
(``ECO_METAL_OUT``). The stage reads release 1.3's final database and spare
list and never writes the release's folder. A line of the change list is one
of the three below, and ``#`` starts a comment.

==============================  ==============================================
Line                            Change
==============================  ==============================================
``net NAME``                    a new net
``connect INSTANCE/PIN NET``    a pin of a listed spare other than a tie. An
                                input leaves its tie, an output must be open,
                                and a spare whose outputs an earlier change
                                uses is refused.
``move INSTANCE/PIN NET``       a connected input pin of the design goes to
                                another net
==============================  ==============================================

The stage makes the edits, removes the wires of the touched nets only and
routes them again. It runs no placement, fill, decap, diode insertion or
repair. It fails if a cell is added, removed, moved, retyped or turned, if a
spare outside the change differs from the list, or if a net's pins differ
from those that the list gives it. It then writes the final database, DEF,
netlist and GDS with the spare list as it stands, and reports the nets
routed again, the wire length and the timing of the changed paths at each
corner of the functional mode. Release 1.1's sweep of gates without loads
leaves the listed spares in place (Knapweed-DSR Design Review, row T5).
Since release 1.4 the stage works as section 14.4 describes, for the trial
too. It routes the touched nets in a scratch session, splices their wiring
into the release's DEF and times the changed paths in every mode with
propagated clocks.

The trial, ``make GRADE=135 SPARES=1 eco-metal-trial``, tries the first
change planned on this base, an ID of the grade's own, because both grades
read 0x4B44_0212. Bit 30 of ``hrdata`` is set only by ``ID``, so the decode
of address 0 exists as a net. On a copy of the layout the version field goes
to 0x13, with an XOR2 for bit 8 and a NOR2 and an inverter for bit 12 from
the register file's island. An AHB read on both final netlists must give
each its own ``ID`` and fail on the other's at ``ID`` alone, and sign-off's
frozen check holds the base layers, ports, pins, pin order and outline to
release 1.3's final DEF. The trial's list names the nets of one layout.
``make GRADE=135 SPARES=1 eco-metal-bad`` runs it with a spare moved and a
buffer added and must stop before routing, and ``eco-metal-reuse-bad`` must
refuse a change on the trial's layout that takes a spare it used. The stage
times only the changed paths, so a real change needs a full sign-off of its
layout (Knapweed-DSR Design Review, row U3). Release 1.3 itself carries no
change, and the trial's figures are given in its run record.

13.6  Building Release 1.3
--------------------------

Release 1.3 is built by ``make GRADE=135 SPARES=1 final`` into
``build/knapweed_dsr_spares``, from a copy of release 1.2's netlist, with
release 1.0's layout scripts and the grade's settings. The default
``SPARES=0`` leaves releases 1.0 to 1.2 byte for byte as in their last
release run.

Sign-off uses ``signoff/knapweed_dsr_spares.toml`` (``knapweed_dsr-spares``)
with the locked limits of the grade. Its frozen table starts from release
1.2's final DEF and keeps ports, pins, pin order and outline, while the
cells, spares included, form a new layout. The targets ``spares-checks``,
``spares-checks-bad``, ``spares-kit-drc``, ``spares-handoff`` and
``spares-signoff`` serve release 1.3 as the grade's serve release 1.2, and
the hand-off adds the spare list as ``knapweed_dsr_spares.tsv`` and its map
as ``knapweed_dsr_spares.png``.

In release 1.3's checkout, CI builds release 1.3 through detailed placement
with the spare check and its bad cases, the floorplan check and the early
sign-off. ``make signoff`` builds release 1.3 after release 1.2, runs the
metal-only trial with its bad cases, and runs its checks and kit DRC beside
those of the older releases. Its sign-off waits until two of the other
three have ended, or one has and memory has stayed free. The whole run took
1 h 46 min in run 09 (Knapweed-DSR Design Review, row T4). The figures of
release 1.3 are given in its release record.

14  Grade ID by Metal-only ECO (Release 1.4)
============================================

Releases 1.1 to 1.3 all read ``ID`` as 0x4B44_0212, so software cannot tell
the 115 MHz grade from the 135 MHz grade. Release 1.4 is release 1.3's
routed layout with one metal-only change, made with one spare XOR2, that
gives the 135 MHz grade an ID of its own. Its function, clocks, limits,
outline, pins, pin order, supply taps and abstract are release 1.3's, and so
are its cells and their places, the scan chains, the clock trees and the
power grid. It drops into release 1.3's place in the chip, and only metal
masks are made again.

14.1  Grade and Revision Fields
-------------------------------

The version byte of ``ID`` becomes two fields. Bits [15:12] hold the speed
grade (0 for 115 MHz, 1 for 135 MHz) and bits [11:8] the function revision,
which is 2 for release 1.1's function. The 115 MHz grade keeps 0x4B44_0212,
which already reads grade 0 and revision 2, so releases 1.0 and 1.1 are not
changed. The value of every release is given in Knapweed-DSR Interface,
section 7.2.

Only bit 12 of the read data changes. ``hrdata`` is a combinational case on
the registered data-phase address, and bit 30 is 1 only when ``ID`` is
addressed, because ``THRESHOLDS``, the widest other register, ends at bit
29. Bit 12 of the old ``ID`` is 0, so the new bit 12 is the old bit 12
XOR the net of bit 30, which is the same as their OR. No flop is added, so
chain lengths, stagger and capture alignment stay as they are.

14.2  RTL Patch and Changed Endpoints
-------------------------------------

The grade's value is set by ``eco/grade_id/rtl.patch``, which gives
``ID_GRADE`` = 1 and ``ID_REVISION`` = 2, and the bench patch
``eco/grade_id/tb.patch`` makes the bench expect 0x4B44_1212. Release 1.1's
source step applies every ``eco/*.patch`` to its copy, and releases 1.2 and
1.3 are synthesized from that copy. The grade's patches therefore stand in
a folder that this pattern does not match (Knapweed-DSR Design Review, row
V1). make copies release 1.1's patched sources to ``build/eco2/src`` and
applies the patches of ``eco/grade_id/`` there, so releases 1.0 to 1.3 never
see them.

The bench patch also restores the latency check of the sinks run, which
the bench of releases 1.1 to 1.3 lacks, with a phase that checks every
inner pixel of one frame after the stalling sinks. ``make
eco2-bench-release`` runs release 1.4's bench at gate level on the patched
netlist and on release 1.3's final netlist. Every run must pass on the
first, and on the second at least one run must fail, with ID reads as its
only errors.

The patched copy is synthesized at 7.407 ns with the release's synthesis
script into ``build/eco2/1_synth.v`` (``make eco2-synth``), and ``make
eco2-equivalence`` proves that netlist equal to its RTL. ``make
eco2-endpoints`` compares release 1.2's synthesized netlist, which release
1.3 lays out, with the patched one. The changed endpoints must equal the
committed ``eco/grade_id/changed_endpoints.txt``, which names ``hrdata[12]``
alone, or the target names each point gained or missed and writes no list.
The list is made again whenever either netlist changes (Knapweed-DSR Design
Review, row W6). Its bad case, ``make eco2-endpoints-bad``, inverts
``hrdata[13]`` in a copy of the patched netlist and must fail on exactly
that point. The comparison shows the scope of the patch. That the layout
carries it is proved by sign-off's equivalence with the patched netlist
(section 14.6).

14.3  Change List
-----------------

The change uses the XOR2 of island ``mouth_b_0``, at the top of the channel
between the first two macros of the south SRAM row. The island stands at
(787.68, 257.04) um and its XOR2 at (805.44, 257.04) um. The ``hrdata``
ports lie on the south edge at the foot of that channel, about 230 um below
the island, and no island is nearer to them (``grid_b_0_04`` is 288 um away
and ``unit_registers`` 302 um).

Both inputs of the XOR2 are taken at the port side, from the nets that feed
the ports' last cells. Taken at the register file's island, they would
reroute the two 370 um decode and read nets, which have Metal5 wires in
release 1.3, and change the Metal5 and Via4 masks. At the ports none of
the touched nets has Metal5 wires, and the new wiring stays below Metal5.
The length of the new wiring is given in the release record. The change
list (``eco/grade_id/changes.txt``) holds the lines below. Besides the
lines of section 13.5, it uses two that only check the start.
``on INSTANCE/PIN NET`` requires that the pin sits on that net, and
``chain NET PORT`` that the net reaches the output port through buffers and
delay cells alone. They hold the names, which the tools made, to the
function that the change needs.

=====================================================  ============================================
Line                                                   Purpose
=====================================================  ============================================
``chain net12865 hrdata[30]``                          the bit 30 net, at the port side
``chain net17850 hrdata[12]``                          the old bit 12 net, at the port side
``on output12889/A net12865``                          port cell of ``hrdata[30]``
``on output12869/A net17850``                          port cell of ``hrdata[12]``
``net eco_id_bit_12``                                  new bit 12 of the read data
``connect spare_mouth_b_0_xor2_0/A net17850``          old bit 12, the output of hold buffer
                                                       ``hold17892``, which feeds the port cell
                                                       ``output12869`` of ``hrdata[12]``
``connect spare_mouth_b_0_xor2_0/B net12865``          bit 30, the output of buffer
                                                       ``rebuffer5946``, which feeds the port cell
                                                       ``output12889`` of ``hrdata[30]``
``connect spare_mouth_b_0_xor2_0/X eco_id_bit_12``     output of the XOR2
``move output12869/A eco_id_bit_12``                   the port cell, a delay cell, moves onto
                                                       the new net
=====================================================  ============================================

The port cell of ``hrdata[12]``, its first cell counted from the pin, stays
in place. The island's tie net ``spare_mouth_b_0_low_0`` loses the two XOR2
inputs, so the change touches ``eco_id_bit_12``, ``net17850``,
``net12865`` and ``spare_mouth_b_0_low_0``. The names are those of release
1.3's final netlist, which the stage checks against its sums before it reads
them (section 14.4).

14.4  Metal-only Stage of Release 1.4
-------------------------------------

``make GRADE=135 SPARES=1 eco2`` makes the change on release 1.3's final
layout and writes release 1.4 into ``build/knapweed_dsr_eco2``. It goes
through the steps below and stops at the first that fails. Steps 2 to 8
are the metal-only stage (``make eco-metal``), which since this release
works in this way for every change list, the trial of section 13.5
included.

1. Release 1.3's netlist, DEF and zeroed GDS must equal their committed
   sums, so the change is never made on a base other than the released one
   (Knapweed-DSR Design Review, row V3), and ``make eco2-endpoints`` must
   pass.
2. The stage (``flow/eco_metal.tcl``) reads release 1.3's final DEF in a
   scratch session. Each ``chain`` and ``on`` line of the list must hold,
   so a list traced on another layout stops here.
3. The pin changes are made, and every net outside the change is made
   special, with its shapes as special wiring. The touched nets are routed
   with Metal4 as their top layer and must end with no router violation and
   no wire above Metal4. On a routed database the router moves neighbouring
   nets and clock trunks whatever their wire type, and lowering its top
   layer there stops at the old guides, so the change is not routed in
   place (row V4).
4. The touched nets' wiring is spliced into release 1.3's DEF, which gives
   the patched DEF, and the final database is read from it.
5. The final database must match the spare list as the stage rewrote it,
   each tie net with exactly its listed loads, so a design pin moved onto a
   spare tie is caught (row U10). Antenna faults also stop the stage. The
   database, DEF, netlist, SPEF at both RC corners and the spare list as it
   now stands, with the XOR2 in use, are written.
6. The changed paths are timed through every load pin of the touched nets
   in every mode at both corners, on extracted wires. The constraints are
   read with the clock tree built, as in the flow's stages after clock tree
   synthesis, so the clocks are propagated and the port budgets take their
   reference from the trees (row W3). A slack below the router's setup or
   hold margin fails the stage (row U3).
7. The final DEF is compared net by net with release 1.3's, and any net
   outside the change list with other wires or pins fails the stage (row
   U9).
8. The GDS is merged from the final DEF.

``make eco2`` then times the touched nets of release 1.3 in the same way,
for comparison, and compares the two GDS files layer by layer, as given
below.

``make eco2-bad`` runs the five bad cases below. Each spoils one input and
must stop the stage with its own message, and none may leave a layout.

=======================  ==============================================  =================
Target                   Spoiled input                                   Stops at
=======================  ==============================================  =================
``eco2-start-bad``       release 1.3's DEF with the XOR2 moved by 5 nm   step 1, sums
``eco2-function-bad``    a change list that names ``net12845``, the      step 2, function
                         read net of ``hrdata[12]``, as the bit 30 net
``eco2-wires-bad``       a final layout with a 2 um Metal3 stub on       step 7, nets
                         ``net12845``, which is outside the change
``eco2-ties-bad``        a change list that also moves                   step 5, tie loads
                         ``output12889/A``, the input of the port cell
                         of ``hrdata[30]``, onto the tie net
                         ``spare_mouth_b_0_low_1``
``eco2-timing-bad``      a setup margin of 5 ns, which the changed path  step 6, timing
                         to ``hrdata[12]`` cannot meet
=======================  ==============================================  =================

The per-layer XOR of release 1.3's and release 1.4's GDS, flattened from
their top cells and named by the kit's layer map, lists the layers whose
shapes differ (``make eco2-masks``). These are the masks to re-spin. Metal1
to Metal4 and Via1 to Via3 may change, and Via4 and Metal5 only where a
touched net had wires there in release 1.3. Any other layer that changes, a
base layer or a top metal or its via, fails the comparison, and so does a
layer that the kit does not name. The Metal1 mask is expected to stay,
because the Metal1 pad of each new Via1 lies inside a cell pin.

The list of masks is then held to the stage. Every metal and via layer that
the touched nets were routed on must be among the masks, and no layer that
sign-off's frozen table holds (section 14.6) may be. A report with no
changed mask therefore fails as well (rows W1 and W8).

Two bad cases cover the comparison. ``make mask-changes-bad`` adds a 2 um
square to copies of release 1.3's GDS on TopMetal1, Activ, Metal5 and an
unnamed layer, and each copy must fail on its layer alone. ``make
eco2-masks-bad`` must fail on a report whose mask line names no layer and
on one that adds Metal5. Both run in ``make signoff`` (section 14.6).

14.5  Own Checks and Hand-off
-----------------------------

Every own check of release 1.3 runs on release 1.4's layout through ``make
eco2-checks``. These are the scan simulation through the 16 chains on the
final netlist, the four-state reset check, chain lengths, stagger and
capture alignment at both RC corners, the hold-buffer share, static IR drop
at 1.25 times the workload at 7.407 ns and shift at 50 MHz, utilization,
taps, the floorplan check and the spare check, which shows the used spare
as used. ``make bench-flooded`` runs on the patched RTL. The placed
database, the chain table and the hold-cell lists that some checks read are
copied from release 1.3, because a metal-only change alters none of them.
``make eco2-checks-bad`` runs the bad cases of these checks with
``eco2-bad``, ``eco2-masks-bad`` and ``eco2-endpoints-bad``, and ``make
eco2-kit-drc`` runs the kit's DRC with the SRAM layouts inside.

``make eco2-handoff`` writes every view of release 1.3's hand-off from
release 1.4's layout and reads it back, the model check included, and adds
the spare list with its map and the list of masks to re-spin
(``knapweed_dsr_masks.txt``).

14.6  Building and Signing Off Release 1.4
------------------------------------------

Sign-off of release 1.4 is ``make eco2-signoff``, with
``signoff/knapweed_dsr_eco2.toml`` (``knapweed_dsr-eco2``) and the locked
limits of the grade. Its ``files.synth`` is the patched netlist, so
equivalence proves the change, and the bench runs on the patched RTL and on
the final netlist. The frozen table starts from release 1.3's final DEF.
It keeps the base layers, ports, pins, pin order and outline, and the
layers above the change (Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2). Its goals bound cells added, removed, resized and moved at 0
and nets rerouted at the four nets that the change touches. Because the
table names release 1.3's folder, ``make eco2-signoff`` refuses to run when
``ECO2_START`` names another (row W7).

Metal1 is not held. The per-layer comparison finds its mask unchanged,
because the Metal1 pad of each new Via1 lies inside a cell pin, but the
frozen check counts such a pad as a Metal1 change (row W1). The masks to
re-spin are those of the per-layer comparison.

In release 1.4's checkout, ``make signoff`` builds and signs off releases
1.0 to 1.4, and runs release 1.4's own checks, bad cases and kit DRC beside
those of the older releases.
Release 1.3's netlist, DEF and zeroed GDS sums, taken from run 09's layout,
are now in the checksum files. They are checked by ``make
spares-checksums`` once release 1.3 has been rebuilt, and release 1.4's
stage waits for that step and for ``make release-checksums`` (rows V3 and
W6). Once the stage has passed, the checks lane runs ``eco2-checks``,
``eco2-checks-bad`` and ``eco2-bench-release``, while the two DRC lanes
run ``eco2-kit-drc`` and ``mask-changes-bad``. The sign-offs of
releases 1.3 and 1.4 each start only while at most one other sign-off
runs, or two when memory has stayed free for a while, and each counts the
other, so no more than two run at their peak (row V5).
``eco2-bench-release`` and ``mask-changes-bad`` run beside the sign-offs
outside that gate, and their memory is to be measured in the release run
(row W9). The whole run is expected to take about 2 h 10 min to 2 h 30 min.
CI runs sign-off's lock, design and bench items on the patched RTL, the
equivalence of its netlist and the changed-endpoint comparison with its bad
case (``make ci-eco2``).

Rows U1, U2, U5 and U12 stay open, because each needs new base layers.
The surviving mutant of bit 21 of the flag count also stays listed. It needs
over 2.1 million flagged pixels in one frame, far beyond the sign-off
bench's time budget, and ``make bench-flooded`` catches it (row V2).

15  Single-port Line Buffers (Release 2.0)
==========================================

The 11 two-port macros take 1.657 of the 2.17 mm² that release 1.4 places,
and 115.1 of its 171.7 mW on the workload (run 10). Release 2.0 is a
cost-down derivative of the 135 MHz grade on a new, smaller die. Each line
buffer is one single-port macro of twice the width, which holds a line as
pairs of pixels. Function, registers, ``ID`` (0x4B44_1212), ports, clocks,
modes, timing limits and latency are release 1.4's. Unlike the layouts of
releases 1.0 to 1.4, the present layout of release 2.0 has the stream
intake at a stripe end and the timed release of ``fabric_rst_n`` that
Knapweed-DSR Integration Notes, section 14, names. Releases 1.0 to 1.4
stay as released, and release 1.4 stays the two-port product.

The RTL is release 1.4's sources with ``line_store`` and
``line_buffer_ram`` replaced by the single-port versions in
``rtl/single_port/``, under the same module names. Every other unit and the
top are shared.

15.1  Memory Macro
------------------

All 11 macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Their physical
view, from the kit's abstract, is given below.

==========================  ================================================
Item                        Value
==========================  ================================================
size                        784.48 x 118.78 um, 93,181 um² (62% of the
                            two-port macro)
signal pins                 346 on Metal2 along the bottom edge, 349 pins
                            with the supplies
blockage                    Metal1 to Metal4
``VSS!``                    68 Metal4 stripes, full height
``VDD!``                    64 Metal4 stripes in the bottom 38.8 um, and 4
                            full-height stripes near the middle
``VDDARRAY!``               64 Metal4 stripes from 45.5 um to the top
==========================  ================================================

The BIST inputs are tied off, ``A_DLY`` is tied to 1, the bit mask is all
ones, and every enable is held low while ``scan_mode`` is high, as on the
two-port macro.

Timing and energy are compared below with the two-port macro, from the
slow (1.08 V, 125 C), fast (1.32 V, −55 C) and typical (1.20 V, 25 C)
Liberty views of each. An access costs the internal energy of the clock
pin for its enable state, in pJ. A stored pixel costs one read and one
write of the two-port macro, and half a read and half a write of the
single-port one.

================================  ==============  ==============
Item                              Two-port        Single-port
================================  ==============  ==============
clock to read data, slow          6.56 ns         5.15 to 5.29 ns
clock to read data, fast          2.35 ns         1.85 to 1.94 ns
read energy, slow                 29.17 pJ        42.14 pJ
write energy, slow                35.05 pJ        53.29 pJ
energy per stored pixel, slow     64.21 pJ        47.72 pJ
read energy, typical              36.01 pJ        49.63 pJ
write energy, typical             42.32 pJ        63.44 pJ
energy per stored pixel, typical  78.33 pJ        56.53 pJ
================================  ==============  ==============

A stored pixel therefore costs 26% less at the slow corner and 28% less at
the typical corner. On the workload sign-off measured 72.1 mW in the 11
single-port macros against 115.1 mW in release 1.4's two-port macros, 37%
less (run 18, section 15.6).

The macro's datasheet (section Operation Tables) gives a read with
``A_REN`` high and ``A_WEN`` low, a write with ``A_WEN`` high and ``A_REN``
low, and a write-through with both high, which returns the written word.
Its timing diagrams do not say what ``A_DOUT`` shows after a write. In the
kit's model ``A_DOUT`` changes only at a read or a write-through, and holds
its word through a write with ``A_REN`` low and through every cycle with
``A_MEN`` low. The wrapper never asks for a write-through, and it takes
``A_DOUT`` only in the slot after a read.

The read pair is not registered whole in the cycle that it arrives. The odd
pixel is registered in the wrapper and the even pixel in the line store's
read register, both at the first advancing edge after the read. A stall
holds the macro's enable low, so across stalled cycles both halves rely on
``A_DOUT`` holding the word that was read, as release 1.4's read registers
did on the two-port macro. Registering both halves at the first clock edge
after the read would add 352 flops, and the wrapper was left as it is
(Knapweed-DSR Design Review, row Y3).

The read data leave 1.4 ns earlier than on the two-port macro. The budget
of one read bit at the slow corner is derived below.

==============================================  =========
Item                                            ns
==============================================  =========
clock period                                    7.407
setup uncertainty                               −0.260
clock to read data, 10 fF load                  −5.180
5% late derate on that delay                    −0.259
setup of ``sg13g2_sdfrbpq_1``                   −0.350
clock derate past the common point              −0.100
left for wire and clock skew                    1.258
macro clock lead (``cts(macro_lead)``)          +0.500
left for wire                                   1.758
==============================================  =========

The grade's lead of 1.5 ns (section 12.3) is not needed. At the fast corner
the read data leave 0.5 ns earlier than on the two-port macro, which lowers
the lead that their hold allows. The clock tree stage of release 2.0
therefore aims at a lead of 0.5 ns and fails below 0.2 ns at the slow
corner or above 1.3 ns at the fast corner. In the clock tree stage of the
final layout the macros stand 0.47 to 0.52 ns ahead at the slow corner and
0.18 to 0.24 ns at the fast corner, and the worst read hold is 1.420 ns
(run 18).

The budget above uses the Liberty table, as sign-off does. The flow's own
timing read the arc at 6.30 ns on the layout of run 14, against 5.17 ns
from the table for the same load, because the router adds its own sign-off
margin to the macro's output (Knapweed-DSR Design Review, row Y5). The read
paths meet under both readings. On the final layout the flow's worst
setup slack is +0.026 ns after the ECO stage, on a read path, and
sign-off's worst in func at the slow corner is +0.532 ns (run 18).

15.2  Paired Line Store
-----------------------

Each macro word holds two horizontally adjacent pixels of one line, column
2k in bits 31:0 and column 2k + 1 in bits 63:32. The flag bits of the
current cascade stay in bits 30 and 31 of each half. The three cascades,
their stages and their roles are those of section 3, and a stage's read
pair is the next stage's write pair.

A macro is accessed at most once in an advancing slot. It reads a pair in a
slot whose read column is even and writes a pair in a slot whose write
column is odd, that is, once both pixels of the pair are in. The parity
follows the sequencer's column, not a free-running counter, so a bubble, a
stall, a resynchronization, a stripe start and a reset all keep it. On a
reset every address register starts at column 0, whose slot reads and does
not write.

Each macro is read L columns ahead of the live column and written D columns
behind it, so its write column trails its read column by the lead L + D.
The leads are release 1.4's, so the pairing adds no cycle. The table gives
the parity of the live column in the slots in which each macro reads and
writes, on an even stripe.

=========================  ====  ====  ====  ==========  ===========  ============================
Macro                      L     D     Lead  Read slots  Write slots  Read pair goes to
=========================  ====  ====  ====  ==========  ===========  ============================
current 0                  2     0     2     even        odd          detector, current 1
backward 0, forward 0      2     0     2     even        odd          detector, stage 1
current 1, current 2       −2    4     2     even        odd          dilation, current 2, output
backward 1, forward 1      3     1     4     odd         even         detector, median, stage 2
stages 2 and 3             3     −1    2     odd         even         median, next stage
=========================  ====  ====  ====  ==========  ===========  ============================

Every lead must be even. The read and write columns of one slot then have
the same parity, so a read slot (even) is never a write slot (odd). With an
odd lead every other slot would need a read and a write, which one port can
serve only as a write-through, and that returns the written pair instead of
the stored one. The largest lead, 4 columns, stays well below the 16-column
stripe (8 pairs), so a read still finds the line written before.

15.3  Odd Widths
----------------

A line of odd width w has one odd slot fewer than its pairs, and columns
w − 1 and 0 are both even, so the parity slips at every line end. An odd
stripe stores columns 0 to w − 2 only, (w − 1)/2 pairs. The slot whose read
column is w − 1 leaves the macro idle, and its read output shows the even
pixel of the last pair read. Column w − 1 is overlap and reaches no window,
because the 5x5 dilation reaches column w − 2, the median w − 3 and the
output w − 4 (Knapweed-DSR Interface, sections 4.3 and 5). Column 0 of the
first line of each stripe is not stored either, because its slot writes at
the address that the slot before set up. This holds for release 1.4's line
store too, and that column also reaches no window.

Right after a line end the write column lags the read column across the
wrap, so a pair can complete in a read slot. That pair is held for one slot
and written in the next, whose read column is odd, at the address before
that slot's write column. A pair that completes in the slot after a held
one, which only a jump of the column to a stripe start brings, takes the
slot, and the held pair of the abandoned line is dropped (Knapweed-DSR
Design Review, row X6).

15.4  Stall Copies and Addresses
--------------------------------

The macros stand in three bands (section 15.7), so the line store keeps
one copy of the registered held beat in each band, all fed from the output
port. The south copy serves the current cascade, the middle copy stages 0
and 1 of the compensated cascades and the detector inputs, and the north
copy stages 2 and 3. The middle and north bands also keep their own copy of
the column and width, one slot old, from which their addresses count. Each
write address is registered beside its read address.

The macro's address and enable still pass through logic after those
registers: the comparison of the read column with the width that finds the
last odd column, a three-way multiplexer and, for a held pair, an 8-bit
decrement. Stage 0 of the compensated cascades takes the width straight
from the sequencer in band B, so that path crosses into band M in one cycle
and ends on ``A_MEN`` and ``A_ADDR`` (Knapweed-DSR Design Review, row Y4).
It meets timing on the final layout (run 18).

Each wrapper adds 66 flops (the even pixel of the pair being gathered, the
odd pixel of the pair read, and two control flops), and the band address
registers add 119. The synthesized netlist thus holds 4,836 registers
against release 1.4's 3,991. Their effect on the first global placement of
run 11 is given below.

=================================================  ==================
Line store                                         Worst setup, ns
=================================================  ==================
addresses from the north band, as in release 1.4   −8.51
a stall copy and addresses in each band            −1.02
write addresses registered as well                 +0.35
=================================================  ==================

The address paths hold little logic, so their hold into the macros is
thin. On the layout of run 14 the flow gave +0.046 ns in func at the fast
corner from the north address registers into ``A_ADDR``. On the final
layout the flow's worst hold into the macro inputs is +0.070 ns. Sign-off's
worst hold slack over every mode is +0.062 ns, the removal check of
``fabric_rst_n`` at the fast corner, and on a data path +0.084 ns (capture
mode, fast corner), with +0.085 ns in func at the fast corner (run 18). The
margin is accepted and listed (Knapweed-DSR Design Review, row Y2).

15.5  Latency
-------------

The pipeline of section 4 is unchanged, and so is the bound of 3w + 11
cycles. The bench's worst latency is 3w + 9 cycles in ``test=sinks`` in
release 1.4 (run 10), and sign-off's bench gives release 2.0 the same
(81 of 83 cycles in ``test=sinks``), with a margin of 2 cycles in every run
(runs 12, 15 and 18). The cycles are listed below with the band in which each
stage works. Band B holds the ingress, sequencer, output stage and
registers, band M the detector, dilation and density monitor, and band A
the median networks.

======  ===============================================  ==================
Cycle   Stage                                            Band
======  ===============================================  ==================
0       handshake into the skid buffer                   B, fenced ingress
1       join pop, live beat and stored pairs into the    B to M
        detector input registers
2 to 4  rank-order detection per colour                  M
5       flag dilation, median result ready               M, and A for the
                                                         median
6       replacement select into the output buffer        M and A to B
7       ``out_tvalid`` with the pixel                    B
8, 9    spare                                            
======  ===============================================  ==================

Three crossings are timed in one cycle each through the central channel:
band B to band M in cycle 1, band M to band A for the stage 1 pairs ahead
of the median windows, and bands M and A back to band B in cycle 6. At run
11's placement 1,137 nets cross between bands (613 between A and M, 501
between M and B and 23 between A and B), and every crossing met timing
with ideal clocks.

Some line-store words cross further in their one cycle. ``current_read_0``
is loaded on the south band's gate from current stage 0 in the west column
and feeds ``detector_current`` in band M, about 1 mm away through the
channel. ``stage_1_read`` in band M drives both the median and the write
data of stage 2 in band A. Sign-off times every crossing on the routed
layout with propagated clocks and extracted parasitics, and all meet, the
worst setup slack in func at the slow corner being +0.532 ns (run 18,
Knapweed-DSR Design Review, row Y11). The 2 spare cycles stay free for
transport registers.

15.6  Area, Outline and Power
-----------------------------

The outline follows from the cell area at 56% and an aspect ratio of 1.5.
Repair and the spare islands add about 12% to the synthesized cells with
their scan flops (run 11), so the floorplan sizes the core for that growth
(``floorplan(cell_growth)`` = 1.12). The figures are derived below, from
the synthesized cell area and the placement of the final layout (run 18).
The core width is rounded up to whole sites.

================================================  =================
Item                                              Value
================================================  =================
synthesized cells with scan flops                 536,184 um²
the same times 1.12                               600,526 um²
11 macros of 93,181 um²                           1,024,986 um²
core at 56%                                       2,902,700 um²
core, 2,087.04 x 1,391.04 um                      2,903,156 um²
die, 20.16 um and 22.68 um margins                2,127.36 x 1,436.40 um
die area                                          3,055,740 um²
placed cells                                      594,358 um², 55.8%
================================================  =================

Sign-off measured the final layout as below, against the locked goals and
release 1.4 (run 18).

===========================  =================  ===============  =================
Item                         Release 2.0        Goal or limit    Release 1.4
===========================  =================  ===============  =================
die area                     3,055,740 um²      3,160,000 um²    3,950,892 um²
synthesized cells            27,579             58,000           23,802
synthesized registers        4,836                               3,991
placed cells                 40,922                              35,797
cell area                    672,027 um²                         577,534 um²
utilization, routed          58.5%                               59.2%
wire                         2,696,705 um                        2,191,423 um
===========================  =================  ===============  =================

The die is 22.7% smaller than release 1.4's, against the goal of 20%.

The workload's power at the typical corner and 135 MHz is compared below,
from sign-off on ``test=workload``.

===========================  =============  =============
Item                         Release 2.0    Release 1.4
===========================  =============  =============
macros                       72.1 mW        115.1 mW
clock tree                   16.7 mW        14.4 mW
sequential cells             31.4 mW        26.8 mW
combinational cells          20.6 mW        15.3 mW
total                        140.9 mW       171.7 mW
===========================  =============  =============

Release 2.0 draws 18.0% less than release 1.4 and lies 14.1 mW under the
locked goal of 155 mW. The macros take 43.0 mW less, and the cells and the
clock tree, with 845 more flops, take 12.2 mW more.

15.7  Floorplan
---------------

Two macro columns stand at the west and east edges of the core, with a
central channel of 517.76 um between them over the full height. Six macro
rows in three pairs face three logic bands, listed below from north to
south with the lower edge of each row. Rows that stand back to back keep
one cell row (3.78 um) between them.

=======  ===============================  ===========  ==========  ============
Row      Macros, west and east            Orientation  Pins face   y (um)
=======  ===============================  ===========  ==========  ============
N1       backward 2, forward 2            R0           band A      1,294.94
band A   median networks                                           224.8 high
N2       backward 3, forward 3            MX           band A      951.40
M1       backward 1, forward 1            R0           band M      828.84
band M   detector, dilation, density                               223.0 high
         monitor
M2       backward 0, forward 0            MX           band M      487.04
S2       current 0, current 1             R0           band B      364.48
band B   ingress, sequencer, output                                223.0 high
         stage, registers
S1       current 2 (east only)            MX           band B      22.68
=======  ===============================  ===========  ==========  ============

The order follows the data flow. The streams enter band B. Current stages
0 and 1 face it beside the ingress, and current stage 2, which holds the
line being sent, faces it from the east beside the output stage. Stages 0
and 1 of the compensated cascades face band M, where the detector takes
them beside the live beat. Stages 2 and 3 face band A, where the median
windows take them with stage 1's pair from band M. Every
read bit enters the band that its macro faces, so none crosses a macro.
Metal5 runs east-west and TopMetal1 carries supply, so all north-south
traffic runs in the central channel. The west slot of row S1 is free logic
area.

The placer pulled the stream ingress about 800 um into the channel, after
the join's loads, so each stream input drove that wire and hold repair
added a 1.6 ns delay cell on top. The forward stream then missed setup by
0.130 ns after the clock tree (run 11). The ingress (``u_ingress``) is
therefore fenced into a region of the west 400 um of the core, which takes
the west end of band B and the free slot of row S1 beside the stream pins.

The region is made after scan replacement, because that step recreates the
flops and a region made before it loses them (run 13 found 80 of the 225
cells outside). It stops 100 um below the halo of row S2, at 20.16 to
420.16 um east and 22.68 to 252.48 um north, so that the read registers of
current stage 0 keep their place beside its pins. With the fence up to row
S2 those read paths lost 0.37 ns and placement ended at −0.369 ns (run 15).
With the clearance, placement of the final layout meets setup (section
15.10).

The floorplan check passed on the placed and the final database of run 18.
It found an aspect ratio of 1.48, 55.8% utilization after placement, bands
of 223.02, 223.02 and 224.76 um, a channel of 517.76 um, all 225 ingress
cells in the region, the 284 signal pins on their edges, signals up to
Metal5 and 16 chains of 302 to 303 flops.

15.8  Pins
----------

The pins stand on three edges, as counted below from the final DEF of
run 18. Metal1 to Metal4 are blocked over the west macro column, so a
stream pin at band M would reach the ingress only by a detour of about
1.8 mm. Every stream input therefore enters band B beside the ingress, and
the joined beat crosses to band M after the join (Knapweed-DSR Design
Review, row X2).

=====  =====  =======  =====================================================
Edge   Pins   Layer    Signals and span
=====  =====  =======  =====================================================
west   111    Metal3   ``cur_*``, ``bwd_*``, ``fwd_*``, y = 154.1 to
                       352.4 um, within band B
east   37     Metal3   ``out_*``, y = 267.5 to 323.8 um, within band B
south  96     Metal2   AHB-Lite, ``fabric_clk`` and ``fabric_rst_n``, x =
                       30.2 to 794.4 um, below the free west slot of S1
south  40     Metal2   scan, ``core_clk`` and ``core_rst_n``, x = 815.5 to
                       1,311.8 um, at the channel opening
north  0               supply taps only
=====  =====  =======  =====================================================

Run 11 timed the port paths on the placed layout with ideal clocks. The
input streams had at least +1.283 ns of setup slack (forward stream) and
+0.301 ns of hold slack, and the output stream +1.648 ns and +0.447 ns.
Sign-off's port budgets pass on the final layout (run 18).

15.9  Grid, Taps, Scan and Spares
---------------------------------

The grid settings are those of releases 1.0 to 1.4, and the power grid
script places them on the new die. They are listed below.

====================  ==========================================================
Layer                 Shapes
====================  ==========================================================
Metal1                rails of 0.44 um along the cell rows
Metal5, over cells    straps of 2.5 um running east-west, a pair every eight rows
Metal5, over macros   straps of 4 um every 20 um
TopMetal1             straps of 12 um running north-south, 16 pairs in each
                      third of the die width (44.3 um pitch)
====================  ==========================================================

At a 20 um pitch at least one Metal5 strap crosses the ``VDD!`` stripes in
the bottom 38.8 um of each macro, and at least three cross its
``VDDARRAY!`` stripes. The chip feeds each rail at six TopMetal1 taps at
one sixth, one half and five sixths of the die width, three on each of the
north and south edges. Their places are given in Knapweed-DSR Integration
Notes, section 13.

The 4,836 flops form 16 chains of 302 or 303 flops in four groups of
1,208 to 1,210, stitched after the first global placement. The stagger and
capture alignment of section 9.2 apply unchanged. The own checks measured
them with the hold share, both IR loads and the simulations on the final
layout, as below (run 18). Every bad case of these checks failed as it
must.

=======================  ==========================================  ===========
Check                    Figure                                      Limit
=======================  ==========================================  ===========
supply taps              12 of 12 on TopMetal1 straps of their rail  all
scan chains              16 of 302 to 303 flops                      within 10
stagger                  4.464 ns, the least between groups          2.00 ns
capture alignment        +0.115 ns, the worst                        0.300 ns
hold-buffer share        6.11% of the cell area                      8%
IR drop, workload        1.080% VDD, 1.170% VSS at 1.25 times        2%
IR drop, shift           0.376% VDD, 0.447% VSS at 1.25 times        2%
scan simulation          16 chains, 0 wrong, 95.7% of the 4,836      0 wrong
                         flops observed
four-state reset         0 wrong, RTL and final netlist              0 wrong
flooded frame            bench passed                                bench
=======================  ==========================================  ===========

The workload load is the simulated activity of the final netlist, 137.0 mW
at the typical corner.

The islands follow the recipe of section 13.1 with three more cells: a
delay cell (``delay_0``, ``sg13g2_dlygate4sd3_1``) for a hold fix and a
strong buffer (``buf8_0``, ``sg13g2_buf_8``) for a long new wire, both tied
low by a tie of their own (``tielo_3``). An island thus holds 21 cells,
239.5 um², in rows of 37.92 and 25.44 um (Knapweed-DSR Design Review, row
U12). The column floorplan has no channel blockage, so the islands stand
on the places listed below, 45 in all with 945 spare cells.

=========================  =====  ==========================================
Islands                    Count  Place
=========================  =====  ==========================================
grid in bands A, M and B   30     10 columns at the core's 208.7 um pitch,
                                  one row a band
channel stacks             6      two in the channel beside each stack of
                                  rows (S2 and M2, M1 and N2, N1)
free slot of row S1        6      one row, in the columns that fit the slot
units                      3      centre of the placed cells of
                                  ``u_registers``, ``u_config_sync`` and
                                  ``u_output``
=========================  =====  ==========================================

By region the islands lie 12 in band B, 10 in band M, 10 in band A, 7 in
the free slot of row S1 and 6 in the channel. The spare check of the final
layout found 0 faults and measured the largest distance from a logic cell
to its nearest island as below (run 18). The straight figure is to the
edge of the island's box, and the other is the length of an ECO wire along
the axes (Knapweed-DSR Design Review, row U2).

=======  ===========  =============  ===================
Region   Logic cells  Straight (um)  Along the axes (um)
=======  ===========  =============  ===================
band B   7,990        126.0          178.1
band M   9,372        128.0          180.6
band A   11,677       128.2          180.9
slot S1  1,898        133.9          177.0
channel  9,040        149.0          198.8
=======  ===========  =============  ===================

Every logic cell thus lies within 149.0 um of an island, against a limit of
150 um. Measured to the origin of each island's first cell instead, some
cells at the east side of the channel lie up to 173 um away (Knapweed-DSR
Design Review, row Y8). Every island has a ``core_clk`` leaf with room for
a load, the farthest 912.5 um away, and the spare report lists the nearest
leaf of each tree for each island (row U1).

The metal-only stage of section 14.4 was tried on the final layout with a
change list of release 2.0's own, traced on its final netlist (run 18). It
sets the function revision of ``ID`` to 3, so that the block would read
0x4B44_1312, with the XOR2 of island ``unit_registers`` beside the register
file, about 100 um from the port cells. The XOR2 of the nearest island,
``grid_slot_0_0_03``, cannot serve, because its output has no access point
among the wires that the stage holds (Knapweed-DSR Design Review, row X10).
The results are listed below, and every bad case of the trial stopped the
stage.

=============================  ============================================
Item                           Result
=============================  ============================================
``ID`` read back               0x4B44_1212 before, 0x4B44_1312 after
nets touched                   4, routed again with 299.1 um of wire
masks changed                  Via1, Metal2, Via2, Metal3, Via3, Metal4
frozen check, base layers      11 of 11 items pass
``hrdata[8]`` setup            met in func at the slow corner, with the
                               router's margins
=============================  ============================================

15.10  Building and Signing Off Release 2.0
-------------------------------------------

Release 2.0 is built by ``make GRADE=135 SPARES=1 MEMORY=1P final`` into
``build/knapweed_dsr_1p``, from a full synthesis of its sources, with
release 1.0's stage scripts. The settings of the die stand in
``flow/settings_1p.tcl``, which the settings read last when the memory is
single-port (floorplan style ``columns``, rows, regions, pins, macro lead
and island cells). The stage targets stop without these three variables,
because this checkout builds release 2.0 alone (section 12.6). ``make
line-store-test`` runs the directed test of both line stores, and ``make
line-store-test-bad`` its bad case.

Sign-off uses ``signoff/knapweed_dsr_1p.toml`` (``knapweed_dsr-1p``),
which includes the locked ``signoff/knapweed_dsr_1p.limits.toml``: the
grade's limits with the single-port macro, the ceiling of 58,000 cells and
goals of at most 3,160,000 um² of die and 155 mW on the workload. It has no
frozen table, because the die is new, and its power sources are the twelve
taps of the integration notes.

The final layout is built from the layout inputs of commit 708ea92. Its
stage figures are listed below, in func at the slow corner for setup and
worst over every scene for hold, with the flow's margins until sign-off
(run 18).

==============  ===================  ==========  ===================
Stage           Setup, ns            Hold, ns    Hold cells
==============  ===================  ==========  ===================
placement       +0.691
clock tree      −0.195 (TNS −0.195)  +0.030      1,929
routing         −0.021 (TNS −0.042)  −0.039      1,181 added
ECO             +0.026               +0.033      141 added
sign-off        +0.532               +0.062
==============  ===================  ==========  ===================

Routing leaves no overflow, no router violation and no antenna fault. The
ECO stage repairs the setup and hold misses of func at both corners that
routing leaves, with 294 cells added, 141 of them for hold, and 358
resized. Sign-off passed all 29 items with its record in 61 minutes, the
kit's DRC in sign-off with 0 markers and LVS among them. The project's own
run of the kit's DRC with the SRAM layouts inside found 11,264 markers, all
of rule ``metal1_pin_Offgrid`` and 1,024 for each macro, and no marker of
any other rule. Its summary lists those markers apart, since all lie inside
the placed macros, and passes with 0 markers outside them (Knapweed-DSR
Design Review, row X9).
