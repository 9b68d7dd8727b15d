.. ============================================================================
.. interface.rst : ports, registers and behaviour seen outside
.. ============================================================================

======================
Knapweed-DSR Interface
======================

1  Design at the Ports
======================

Knapweed-DSR takes three lockstep AXI4-Stream inputs on ``core_clk``: the
current frame (``cur``) and the backward (``bwd``) and forward (``fwd``)
motion-compensated frames. It sends one cleaned AXI4-Stream (``out``) at one
pixel per cycle. Frames arrive as vertical stripes whose geometry is
programmed over a 32-bit AHB-Lite port on ``fabric_clk``, which also reports
status. The top module is ``knapweed_dsr`` with one parameter,
``MEDIAN_TAPS`` (18, 14 or 10, default 18).

2  Ports
========

Every port is listed below. Stream and register ports are timed on the clock
named in the table, and scan ports on the scan clock of the chain's group.

============================================  ===  ===============  ==========  ============================
Port                                          Dir  Width            Clock       Function
============================================  ===  ===============  ==========  ============================
cur_tdata, cur_tvalid, cur_tlast, cur_tuser   in   32, 1, 1, 2      core_clk    current frame beat
bwd_tdata, bwd_tvalid, bwd_tlast, bwd_tuser   in   32, 1, 1, 2      core_clk    backward compensated beat
fwd_tdata, fwd_tvalid, fwd_tlast, fwd_tuser   in   32, 1, 1, 2      core_clk    forward compensated beat
cur_tready, bwd_tready, fwd_tready            out  1, 1, 1          core_clk
out_tdata, out_tvalid, out_tlast, out_tuser   out  32, 1, 1, 2      core_clk    cleaned beat
out_tready                                    in   1                core_clk
hsel, haddr, htrans, hwrite, hready, hwdata   in   1, 12, 2, 1,     fabric_clk  AHB-Lite request
                                                   1, 32
hsize, hburst, hprot, hmastlock               in   3, 3, 4, 1       fabric_clk  ignored
hrdata, hreadyout, hresp                      out  32, 1, 1         fabric_clk  hresp always 0 (OKAY)
scan_in, scan_en                              in   16, 1            scan        chain inputs, shift enable
scan_out                                      out  16               scan        chain outputs, 0 in func
scan_mode                                     in   1                static      test mode select
scan_clk                                      in   4                clock       one test clock per group
core_clk, fabric_clk                          in   1, 1             clock       115 or 135 MHz, and 50 MHz
core_rst_n                                    in   1                async       active-low core reset
fabric_rst_n                                  in   1                fabric_clk  active-low fabric reset
============================================  ===  ===============  ==========  ============================

3  Clocks, Resets and Modes
===========================

3.1  Clocks and Modes
---------------------

``core_clk`` runs at 115 MHz (8.695 ns), or at 135 MHz (7.407 ns) in releases
1.2 to 1.4 and 2.0, and ``fabric_clk`` at 50 MHz, with no phase relation between them.
``scan_clk[3:0]`` are used only in the test modes. The modes are selected as
follows, and ``scan_mode`` must not change while any clock runs.

=======  =========  =======  ==================================================
Mode     scan_mode  scan_en  Behaviour
=======  =========  =======  ==================================================
func     0          0        normal operation, ``scan_out`` held at 0
shift    1          1        chains shift, group g on ``scan_clk[g]``
capture  1          0        every group captures on ``scan_clk[0]``
=======  =========  =======  ==================================================

In the test modes every SRAM enable is held low and each internal reset
follows its reset port directly, without the synchronizer. The scan protocol
is given in Knapweed-DSR Integration Notes, section 6.

3.2  Core Reset
---------------

``core_rst_n`` low clears the pipeline, the skid buffers, the line and column
counters, the stall and the core-side status, at once and without a clock.
While it is low and at the first two rising edges of ``core_clk`` after it
rises, every ``*_tready`` and ``out_tvalid`` is low. The register file keeps
its values. The status registers keep theirs until the first status transfer
captured after the reset (section 7.3), apart from a transfer already in
flight when the reset falls, which may still load the status captured before
it. A frame end or framing error that has not been captured when the reset
falls is dropped with the core-side status. From the first transfer captured
after the reset, ERROR_COUNT counts the framing errors since the reset, and
FRAME_COUNT, FLAG_COUNT, REPLACED_COUNT and STATUS read 0 until the first
frame after the reset completes. ``fabric_clk`` must run while
``core_rst_n`` is low and for at least four of its cycles after the release,
so that the handshakes restart from a known state. After the release every
``*_tready`` stays low until the core has had one configuration transfer
from the fabric side, and the core then searches for a frame start as
described in section 6. The first frame after a core reset uses the 3x3
window when the choice is automatic.

3.3  Fabric Reset
-----------------

``fabric_rst_n`` low returns every register, the status registers included,
to its reset value and discards a write whose data phase is in progress. It
may fall at any time without a clock, and it must rise synchronously to
``fabric_clk`` within the timing of Knapweed-DSR Integration Notes, section 5.
While it is low, ``hreadyout`` is high and a transfer is ignored, with
undefined read data. After a release that meets that timing, a transfer
whose address phase is sampled after ``fabric_rst_n`` rises, while the
synchronized reset is still active, is held with ``hreadyout`` low for at
most three wait states and then completes normally, so a read in the first
cycle after the reset returns the reset value. The core goes on with the
configuration that it loaded at its last frame start and is not otherwise
disturbed.

4  Streams
==========

4.1  Beat Format
----------------

The three inputs and the output share one beat format, given below. A
reliability code of 0 is the least reliable and 3 fully reliable, and
section 5.4 gives which codes are usable.

==============  =====================  ======================  ================
Bits            ``cur``                ``bwd``, ``fwd``        ``out``
==============  =====================  ======================  ================
tdata[9:0]      B                      B                       B
tdata[19:10]    G                      G                       G
tdata[29:20]    R                      R                       R
tdata[31:30]    ignored                reliability code        [30] replaced,
                                                               [31] zero
tuser[0]        first beat of stripe   first beat of stripe    same
tuser[1]        first beat of frame    first beat of frame     same
tlast           last beat of line      last beat of line       same
==============  =====================  ======================  ================

4.2  Handshake
--------------

A beat is transferred on a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both high. Each input has its own ``tready``, which is high
while its two-entry skid buffer has room, apart from the flush of section 4.4,
so one source may lag the others by up to two beats before they see
``tready`` low. The n-th beats of the three inputs form one triple, which the
block takes together. The output keeps the AXI4-Stream rules, so
``out_tvalid`` never waits for ``out_tready``, and once it is high
``out_tdata``, ``out_tuser`` and ``out_tlast`` stay stable until the
transfer. No port takes a transfer while the logic behind it is in reset.

4.3  Stripe Geometry
--------------------

A frame is made of S stripes, each of H lines. Stripes 0 to S − 2 have W
columns and stripe S − 1 has LW columns, overlap included. The values are set
in the registers of section 7.2 and are taken at each frame start. The legal
ranges are listed below, and other values give undefined output.

=========  ===============  =====================  ======
Symbol     Register         Range                  Reset
=========  ===============  =====================  ======
W          STRIPE_WIDTH     16 to 512              416
LW         LAST_WIDTH       16 to 512              414
H          STRIPE_LINES     4 to 4095              1556
S          STRIPES          1 to 15                5
=========  ===============  =====================  ======

The reset values give the 2048x1556 format (4 x 410 + 408 output columns).
Frames with more than 4,194,303 inner pixels are outside the defined range,
because the status counts are 22 bits wide.

The input is sent stripe by stripe, line by line and column by column. In a
stripe of w columns, ``tuser[0]`` is set on line 0, column 0, ``tuser[1]`` is
set as well on that beat of stripe 0, and ``tlast`` is set on column w − 1 of
every line. Every other beat carries no marker, and all three inputs carry the
same markers. Columns 0 to 2 and w − 3 to w − 1 are overlap, used as context
and never sent out. Each output line therefore holds columns 3 to w − 4
(w − 6 beats), with ``tuser[0]`` on line 0, column 3 of every stripe,
``tuser[1]`` also on that beat of stripe 0, and ``tlast`` on column w − 4.

4.4  Flush
----------

After the last triple of line H − 1 of a stripe the block runs 3w flush slots
and at most 16 drain slots. It takes no triple during them. After the edge at
which every input has delivered the stripe's last beat, and until the flush is
over, no input takes a beat, so only beats that a leading input took at or
before that edge wait in its skid buffer. The block then starts the next
stripe. A slot is a cycle in which the pipeline advances, so a stall lengthens
the flush. Markers are only checked and never start a flush.

4.5  Throughput and Latency
---------------------------

With every source valid in every cycle and ``out_tready`` high, one beat per
input is accepted in every cycle from the first beat of a stripe to its last.
The bench figure ``pixels_per_cycle``, which counts accepted beats over those
cycles for every stripe, must be at least 0.999. An input's beats taken before
the flush that precedes the stripe are left out of the count.

Output pixel (x, y) is first offered on ``out`` at most 3w + 11 ``core_clk``
edges after the edge that transfers input (x, y) on ``cur``, counted to the
first edge at which ``out_tvalid`` is high with the pixel, where w is the
width of its stripe. This holds when every source offered every beat since
then and ``out_tready`` stayed high, in both window sizes and on every line,
including the last three lines of a stripe that is followed by an idle source.
The bound is 59 edges for w = 16 and 1259 edges for w = 416.

4.6  Stall
----------

A held beat (``out_tvalid`` high and ``out_tready`` low) stalls the block in
the next cycle. The two-entry output buffer keeps the beats already in
flight, and the skid buffers keep accepting as in section 4.2 until they are
full. A low ``out_tready`` while no beat is offered stalls nothing, so a sink
that waits for ``out_tvalid`` before it raises ``out_tready`` works. No pattern of
``out_tready`` loses, repeats or reorders a beat.

5  Processing
=============

5.1  Notation
-------------

The processing is defined per colour on 10-bit unsigned samples. For the
stripe in progress C(x, y), B(x, y) and F(x, y) are the current, backward and
forward samples at column x (0 to w − 1) and line y (0 to H − 1). RB(x, y) and
RF(x, y) are the reliability codes of the backward and forward beats. A
sample or code of a line outside 0 to H − 1 repeats the nearest line, so
V(x, y) = V(x, clamp(y, 0, H − 1)).

5.2  Spike Detection
--------------------

Every pixel of the stripe is tested in each colour against the six
compensated samples above, at and below it, as follows::

   r1 <= ... <= r6 = sorted B(x,y-1), B(x,y), B(x,y+1), F(x,y-1), F(x,y), F(x,y+1)
   if 2*C(x,y) > r3 + r4 (11-bit compare):  d1, d2, d3 = C - r6, C - r5, C - r4
   else:                                     d1, d2, d3 = r1 - C, r2 - C, r3 - C
   colour flag = (d1 > T1) or (d2 > T2) or (d3 > T3)     (signed, so a negative d never exceeds)
   s(x,y)      = OR of the three colour flags

T1, T2 and T3 are the fields of THRESHOLDS and serve all three colours.

5.3  Flag Dilation
------------------

The window size k is 1 (3x3) or 2 (5x5) for a whole frame. The dilated flag is
m(x, y), the OR of s(x + i, y + j) with i and j each from −k to k. A flag of
a line outside 0 to H − 1 is 0, because flags are not repeated like samples.
Only output columns are dilated, so x + i stays inside the stripe.

5.4  Median
-----------

The median of output pixel (x, y) uses the offsets (i, j) of column and line,
each from −1 to 1, that ``MEDIAN_TAPS`` selects, as listed below.

===========  ==========================================================  ====
MEDIAN_TAPS  Offsets of each window                                      K
===========  ==========================================================  ====
18           all nine                                                    9
14           all but (+1, −1) and (−1, +1)                               7
10           (0, 0), (0, −1), (0, +1), (−1, 0), (+1, 0)                  5
===========  ==========================================================  ====

The backward set holds B(x + i, y + j) and the forward set F(x + i, y + j)
over the K offsets. The backward direction is usable when RB(x, y) is at least
RELIABLE_MIN, and likewise the forward direction with RF(x, y). With both
usable, the 2K samples are sorted ascending into s[0] to s[2K − 1] and the
median is (s[K − 1] + s[K]) >> 1. With one usable, that direction's K samples
are sorted and the median is s[(K − 1) / 2]. With neither, there is no
median. The current pixel is never part of the population.

5.5  Output Pixel
-----------------

A pixel is replaced when m(x, y) is set and at least one direction is usable.
A replaced pixel carries the three medians in ``tdata[29:0]`` and has
``tdata[30]`` set. Any other pixel carries ``tdata[29:0]`` of its ``cur`` beat
with ``tdata[30]`` clear. ``tdata[31]`` is always 0.

5.6  Window Size
----------------

CONTROL.WINDOW 1 forces 3x3 and 2 forces 5x5. With 0 or 3 the choice is
automatic, and a frame uses 5x5 when the last completed frame satisfied
100 x flagged >= DENSITY_PCT x inner. Here flagged counts s(x, y) = 1 over the
inner pixels (columns 3 to w − 4, every line and every stripe), inner is
H x ((S − 1) x (W − 6) + (LW − 6)), and DENSITY_PCT is the value that was in
force for that frame. The density of every completed frame is evaluated, also
while a size is forced. The first frame after a core reset uses 3x3, and a
frame abandoned by a framing error does not change the choice.

6  Framing Errors
=================

Each time the block takes a triple, it compares the markers of all three
beats with the position that the geometry expects. A mismatch on any stream is
one framing error. The triple is discarded, ERROR_COUNT counts one, the frame
in progress is abandoned and the block searches for a frame start.

The beats already in the output buffer are still sent, the pixels still in the
pipeline are discarded, and a partial output line gets no ``tlast``. The next
output beat after the error is therefore the first beat of a later frame
(``tuser`` = 11), and the output between the error and that beat is a prefix
of what the abandoned stripe would have sent. An abandoned frame ends without
a status transfer.

During the search each stream is handled alone. A head beat without
``tuser[1]`` is taken and dropped. A head with ``tuser[1]`` is held, and when
all three heads carry ``tuser[1]`` the block restarts at stripe 0, line 0,
column 0 with that triple, which is checked like any other. Dropped beats are
not counted as errors. The same search follows every core reset.

Held heads wait for as long as any stream that is still searching delivers
beats, so a stream that reaches its frame start later than the others is
waited for however long its lag is, provided its source keeps sending. When a
head is held and no searching stream has had a beat at its head for 16
consecutive cycles, every held head is dropped and the search goes on. The
count runs only while a head is held, and a frame start that becomes a further
held head does not start it again. The time-out releases a source that
advances its three streams only together, which cannot deliver the lagging
stream's beats while the held streams are full. Such a source is joined only
while its streams lie within two beats of each other, the depth of the skid
buffers. Further apart, its held heads are dropped at every frame start and no
frame is sent until its streams come within two beats again.

The lag is therefore bounded only by gaps. The source of a stream that is
still searching may hold its ``tvalid`` low for up to 15 consecutive cycles
without effect. After 16 such cycles the held heads are dropped, and the block
joins the next frame start that each stream then presents.

The block tells frames apart by their markers alone. A stream that lost a
frame start, or whose held head was dropped, is therefore joined at a later
frame than the others, and the streams stay one frame apart, with every
marker correct, until the next framing error or core reset. FRAME_COUNT and
the flag and replacement counts then describe the joined frames. A source
must keep the three streams within one frame of each other for the output to
be the frame that the current stream carries.

7  Registers
============

7.1  Bus Behaviour
------------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high. SEQ
is treated as NONSEQ, and IDLE and BUSY do nothing. Every access is a 32-bit
word access, so ``haddr[1:0]``, ``hsize``, ``hburst``, ``hprot`` and
``hmastlock`` are ignored. Transfers complete with no wait state and an OKAY
response, apart from the reset case of section 3.3. Read data is given in the
data phase, and a write takes effect at the end of its data phase. Unmapped
addresses and reserved bits read 0, and writes to them or to read-only
registers are ignored.

7.2  Register Map
-----------------

The registers are listed below. Reset values are those after a fabric reset.

======  ==============  ====  ===========  ====================================
Offset  Name            Type  Reset        Fields
======  ==============  ====  ===========  ====================================
0x000   ID              RO    by release   [31:16] 0x4B44, [15:12] speed grade,
                                           [11:8] function revision,
                                           [7:0] MEDIAN_TAPS
0x004   CONTROL         RW    0x0          [1:0] WINDOW, 0 or 3 automatic,
                                           1 force 3x3, 2 force 5x5
0x008   STRIPE_WIDTH    RW    0x1A0        [9:0] W
0x00C   LAST_WIDTH      RW    0x19E        [9:0] LW
0x010   STRIPE_LINES    RW    0x614        [11:0] H
0x014   STRIPES         RW    0x5          [3:0] S
0x018   THRESHOLDS      RW    0x0C02_8080  [9:0] T1 (128), [19:10] T2 (160),
                                           [29:20] T3 (192)
0x01C   DENSITY_PCT     RW    0x1E         [6:0] percentage (30)
0x020   RELIABLE_MIN    RW    0x2          [1:0] lowest usable code
0x040   FRAME_COUNT     RO    0x0          [15:0] frames completed since the
                                           last core reset, wrapping
0x044   FLAG_COUNT      RO    0x0          [21:0] flagged inner pixels of the
                                           last completed frame, before
                                           dilation
0x048   REPLACED_COUNT  RO    0x0          [21:0] replaced pixels of the last
                                           completed frame
0x04C   ERROR_COUNT     RO    0x0          [15:0] framing errors since the
                                           last core reset, wrapping
0x050   STATUS          RO    0x0          [0] last completed frame used 5x5,
                                           [1] automatic choice for the next
                                           frame is 5x5
======  ==============  ====  ===========  ====================================

The speed grade is 0 for 115 MHz and 1 for 135 MHz, and the function
revision is 1 for release 1.0's function and 2 for release 1.1's. The ID of
each release with 18 taps is listed below. With 14 taps the low byte reads
0x0E, and with 10 taps 0x0A.

========  ==========  ===========  ==============================================
Release   Core clock  ID           Fields
========  ==========  ===========  ==============================================
1.0       115 MHz     0x4B44_0112  grade 0, revision 1
1.1       115 MHz     0x4B44_0212  grade 0, revision 2
1.2, 1.3  135 MHz     0x4B44_0212  grade 0, revision 2, although the core runs at
                                   135 MHz
1.4       135 MHz     0x4B44_1212  grade 1, revision 2
2.0       135 MHz     0x4B44_1212  grade 1, revision 2, the same as release 1.4
========  ==========  ===========  ==============================================

Software can tell the grades apart by the grade field from release 1.4 on.
Releases 1.2 and 1.3 cannot be told from release 1.1 by the block, and
release 2.0 cannot be told from release 1.4. No register of the block
tells the two dies apart, so the chip's own identification must.

7.3  Configuration and Status Timing
------------------------------------

A register write is used by every frame whose first ``cur`` beat is
transferred at least 64 ``core_clk`` cycles after the end of the write's data
phase, provided that ``fabric_clk`` runs throughout those cycles. After a stop
of ``fabric_clk`` the cycles count from its restart. A frame uses the register
file as it stood at one instant, so it never mixes old and new values of one
write.

The status registers (0x040 to 0x050) are loaded together by a status
transfer, which copies the core-side status at one instant, the capture, to
the fabric side. Each frame end (the end of the last stripe's flush) and each
framing error requests a transfer. A request made while the previous transfer
is still in flight waits until that transfer has completed, so frame ends and
errors are delayed and not dropped while the fabric domain is out of reset.
Requests that wait together are served by one capture, which carries the
status as it stands at that capture.

A capture never mixes two frames. FRAME_COUNT, FLAG_COUNT, REPLACED_COUNT and
STATUS belong to the last frame completed before the capture, or read 0 when
no frame has completed since the last core reset. ERROR_COUNT counts every
framing error up to the capture.

While ``fabric_clk`` runs and ``fabric_rst_n`` is high, the status registers
show a frame's values no later than 128 ``core_clk`` cycles after the
transfer of the frame's last output beat. ERROR_COUNT shows a framing error
no later than 128 ``core_clk`` cycles after the transfer of the input beat
that ends the faulty triple, not counting the cycles in which the block is
stalled (section 4.6), because a stalled block takes no triple. The bound is
derived from the handshake.
One round trip takes at most 8 ``fabric_clk`` and 8 ``core_clk`` cycles,
about 26 ``core_clk`` cycles at 115 MHz and 30 at 135 MHz. A request that
meets a transfer in flight waits at most one round trip, and its data then
reaches the registers within 3 ``fabric_clk`` cycles, about 38 ``core_clk``
cycles in all at 115 MHz and 43 at 135 MHz. The rest of the
bound covers the pipeline between the port and the event, with margin.

While the fabric domain is in reset or its clock is stopped, a transfer in
flight stays pending. Every frame end and error that follows is then served
by the first capture after that transfer completes. A transfer that arrives
in the first three ``fabric_clk`` cycles after ``fabric_rst_n`` rises is
acknowledged without loading, so after a fabric reset the status registers
read 0 until the next frame end or framing error. A frame end or error whose
capture falls while ``fabric_rst_n`` is low, or in those three cycles, may
therefore show only with the next frame end or error.

8  Concurrent Events
====================

The outcome wherever two requests meet on one register, beat or resource is
listed below. Where the table says that the order is free, the testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - A configuration write less than 64 core cycles before the transfer of
       a frame's first ``cur`` beat, or after it while that beat waits in a
       skid buffer
     - The frame uses either the old or the new value. The order is free.
   * - A status register read in the cycle in which a status transfer loads it
     - The read returns the old or the new value. The order is free. Reads of
       several status registers may mix frames, so FRAME_COUNT is read before
       and after them and the set is read again if it changed.
   * - A read directly after a write to the same register
     - The read returns the written value.
   * - ``out_tready`` low in the cycle in which the last beat of a stripe is
       offered, or during a flush
     - The beat is held and the flush lengthens by the stalled slots. The next
       stripe's beats wait at the inputs, or in the skid buffers where a
       leading input took them before the flush, and no beat is lost.
   * - ``core_rst_n`` falls in mid-traffic or while an output beat is held
     - Beats already taken are lost, and ``out_tvalid`` falls with the reset,
       so the sink drops a held beat that was never transferred. The block
       then drops input beats until a frame start on all three inputs.
   * - A beat offered in the first cycle after ``core_rst_n`` rises
     - ``*_tready`` stays low until the core has had its first configuration
       transfer (section 3.2), and the source holds the beat. It is then taken
       and dropped unless it starts a frame.
   * - A framing error on one input, or on several inputs of one triple
     - The whole triple is discarded and ERROR_COUNT counts one. Each input
       then searches for its next frame start alone (section 6).
   * - A framing error while an output beat is held
     - The error is found when the triple is taken, after the stall. The
       outcome is as in section 6.
   * - An output stall during the search for a frame start
     - Whether the search goes on during the stall is free. Nothing is lost.
   * - ``fabric_rst_n`` falls during the data phase of a write
     - The write is discarded.
   * - ``fabric_rst_n`` falls during a frame
     - The frame finishes on its own configuration. The next frame that starts
       at least 64 core cycles after the fabric reset ends uses the reset
       values unless they were written again. A frame that starts earlier uses
       either the configuration from before the reset or the reset values,
       never a mix.
   * - A status transfer in flight when ``fabric_rst_n`` falls
     - Whether it completes after the reset is free. Every frame end and
       framing error at least 64 core cycles after the fabric reset ends is
       transferred.
   * - A frame end or a framing error while a status transfer is in flight
     - The new transfer waits until the one in flight completes and then
       carries the status as it stands at its capture. Nothing is dropped.
   * - A framing error in the cycle of a capture
     - Whether that capture carries the new ERROR_COUNT is free. If it does
       not, a further transfer follows with the new count.
   * - A frame end or framing error captured while ``fabric_rst_n`` is low or
       in the first three ``fabric_clk`` cycles after it rises
     - Whether the status registers show it at once or only with the next
       frame end or framing error is free.
   * - A status transfer in flight when ``core_rst_n`` falls
     - Whether it still loads is free. If it does, it carries the status
       captured before the reset. A frame end or error not yet captured is
       dropped.
   * - Framing errors faster than a round trip of the handshake
     - One transfer per round trip, each with the count at its capture. The
       last error is shown within the bound of section 7.3.
   * - ``core_rst_n`` falls during a frame
     - The register file is kept. The status registers keep their values
       until the first transfer after the reset. From then on the frame fields
       read 0 until the next completed frame, when FRAME_COUNT reads 1, and
       ERROR_COUNT holds the errors since the reset.
   * - Both resets together
     - Each acts as alone. The core searches for a frame start only after the
       first configuration transfer that follows both releases.

9  Changes from Release 1.0
===========================

Release 1.1 differs from release 1.0 in the status registers and the ID
alone. Ports, pins, timing and every other function are unchanged. Releases
1.2 and 1.3 have release 1.1's function, registers and ID, with ``core_clk``
at 135 MHz. The changes of release 1.1 are listed below.

======================  ==================================  ==================================
Item                    Release 1.0                         Release 1.1
======================  ==================================  ==================================
Status transfer         at each frame end only              at each frame end and framing error
Frame end during a      skipped                             delayed until the transfer completes
transfer in flight
ERROR_COUNT bound       only after the next completed       128 ``core_clk`` cycles after the
                        frame                               error
Frame fields after a    last frame before the reset         0 until the first frame after the
core reset                                                  reset completes
ID                      0x4B44_0112                         0x4B44_0212
======================  ==================================  ==================================

Release 1.4 differs from release 1.3 in the ID alone. Its version byte is
read as two fields, and the 135 MHz grade reads grade 1, as listed below.
Section 7.2 gives the ID of every release.

======================  ==================================  ==================================
Item                    Release 1.3                         Release 1.4
======================  ==================================  ==================================
ID                      0x4B44_0212                         0x4B44_1212
ID bits [15:8]          version 0x02                        [15:12] speed grade 1,
                                                            [11:8] function revision 2
======================  ==================================  ==================================

Release 2.0 has release 1.4's ports, register map, ``ID``, function and
latency bound of 3w + 11 cycles. Its line buffers are single-port macros
that hold pixel pairs, which is not seen at the ports. Its present layout
follows sections 2 to 8. The layouts of releases 1.0 to 1.4 and the first
layout of release 2.0 differ from them in the two points of Knapweed-DSR
Integration Notes, section 14: the stream intake at a stripe end (section
4.4) and the release of ``fabric_rst_n`` (section 3.3). Both releases pass
the same locked bench against the same reference model. No run has
compared their output beats on the same input streams in lockstep
(Knapweed-DSR Design Review, row Y6). The items are compared below.

======================  ==================================  ==================================
Item                    Release 1.4                         Release 2.0
======================  ==================================  ==================================
ID                      0x4B44_1212                         0x4B44_1212
ports, registers,       sections 2 to 8, but its layout     sections 2 to 8 in the present
streams and resets      differs in the two points above     layout
latency bound           3w + 11 cycles                      3w + 11 cycles
line buffers            two-port macros                     single-port macros holding pixel
                                                            pairs
die                     release 1.1's outline               an outline of its own
======================  ==================================  ==================================
