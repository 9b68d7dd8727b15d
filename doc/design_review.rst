.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

==========================
Knapweed-DSR Design Review
==========================

The plan was reviewed before any design work by working concrete cases
through it, recomputing its budgets and keeping only faults that could be
shown with a failing case. Findings R1 to R13 come from the first review of
the plan, and C1 to C5 from a second one, which also changed the fixes of
R2, R5, R10 and R12 as noted. C6 was found by the bench after RTL freeze and
changed the frame search of the ingress. E1 to E4 come from the review of the
status change of release 1.1, which is built as a functional ECO of release
1.0, and E5 to E10 from a second review of that change against the changed
documents and the RTL patch. S1 to S4 come from the review of the
135 MHz speed grade, release 1.2, which is a new layout of release 1.1's
function, and S5 to S11 from a second review of the grade against the
changed documents, settings and scripts and its first layout. Every fix is
part of Knapweed-DSR Specification and Knapweed-DSR Interface. Each finding is listed below with the bench run or
flow check that covers it, and the status says whether that run has passed.
Rows of releases 1.0 to 1.4 name make targets of commit 4c45a21, where
those releases are built, as do rows X5 and Y9 with ``ci-single-port``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - After reset ``out_tvalid`` and ``out_tready`` are both low. With the
       stall taken from the registered bare ``out_tready``, a sink that waits
       for ``out_tvalid`` before raising ``out_tready``, as AXI4-Stream
       allows, stalled the block for good.
     - high
     - The stall is the registered held beat (``out_tvalid`` high and
       ``out_tready`` low), so a low ready alone never stalls.
     - Bench run ``test=sinks``.
     - passes in the sign-off bench of run 05
   * - R2
     - No marker ended a stripe, so its last three lines waited for the next
       stripe's first beat. At a frame end that is about 11.8 ms against a
       bound of 3w + 11 cycles, and the last frame of a reel never finished.
     - high
     - The geometry is programmed and loaded at each frame start, and a
       three-line flush follows line H − 1 of every stripe. Markers are only
       checked. C4 added the width of the last stripe.
     - Bench run ``test=idle_end``, latency checked on every pixel of the
       last three lines.
     - passes in the sign-off bench of run 05
   * - R3
     - The stall also froze the skid buffers. With ``*_tready`` still high in
       the first stalled cycle, the beat transferred at that edge was lost and
       the line came out one beat short.
     - medium
     - The skid buffers keep accepting, and only the join's pop stalls.
     - Bench run ``test=sinks``, whose last part drops ``out_tready`` for
       single cycles, every output beat compared and counted.
     - passes in the sign-off bench of run 05
   * - R4
     - Reading one column ahead of the write left no time for stage 1 words
       to cross the west channel, so the pixel left at 3w + 12. Taking the
       stage 1 flag from stage 2 formed a read and write loop that no
       schedule meets.
     - high
     - Each macro has its own read lead. Each move takes its flag from the
       destination macro's own read, so a stage 1 word of line L holds the
       flags of L and L − 1, and a stage 2 word those of L − 1 and L − 2.
     - Bench runs ``test=narrow`` (w = 16) and ``test=wide`` (w = 512),
       latency checked on every pixel in both window sizes.
     - passes in the sign-off bench of run 05
   * - R5
     - Stagger muxes switched by ``scan_en`` between a clock and its inverse
       made an extra rising edge on groups 2 and 3 at one of the two changes,
       which corrupted capture in 8 of the 16 chains.
     - high
     - The delay lines and switched muxes were removed. Four tester-driven
       ``scan_clk`` ports, one per group, are selected by the static
       ``scan_mode``, with shift edges 5 ns apart. Capture uses
       ``scan_clk[0]`` alone (C2).
     - Gate-level load, capture and unload of all 16 chains on the final
       netlist across both ``scan_en`` changes, and the stagger measured on
       the routed design at every corner.
     - passes in run 05 (sign-off and own checks)
   * - R6
     - Group 3's last delayed shift edge came 10 ns less its delay before the
       capture edge, as little as 1.4 ns at the slow corner, and no mode
       timed that launch.
     - high
     - ``scan_en`` changes only in a dead period of at least one full period
       with every scan clock low.
     - The scan simulation of R5, run with that protocol.
     - passes in run 05 (sign-off and own checks)
   * - R7
     - The scan flop's D setup and hold arcs carry no scan-enable condition,
       so the shift mode timed functional paths between groups. Their hold
       needed about 5 ns, which buffers cannot add without breaking func
       setup and the hold-buffer share.
     - high
     - In the shift mode, paths between group clocks are bounded by
       ``set_max_delay`` with a false hold path, each with its reason. Chains
       stay in their group, and groups follow the data flow.
     - Sign-off timing and exception checks in the shift mode, and the
       hold-buffer share measured on the routed design.
     - passes in run 05 (sign-off and own checks)
   * - R8
     - With on-chip delays a group 3 ``scan_out`` was due at the port up to
       3.8 ns before its own clock edge at the slow corner, and ``scan_in``
       hold into group 1 failed by 2 to 5 ns.
     - medium
     - The scan ports of each group are timed against that group's own
       ``scan_clk``.
     - Sign-off constraint check and slack in shift and capture.
     - passes in run 05 (sign-off and own checks)
   * - R9
     - The locked ceiling of 58,000 cells lets a netlist of up to 87,000
       cells pass the size check, three times the planned 29,000.
     - medium
     - None. Synthesis settings alone move the count by half, so the ceiling
       is twice the estimate. The size is held by the project's own count of
       placed instances, ``MEDIAN_TAPS`` and the outline.
     - Own count of placed instances after each synthesis, kept with the
       runs.
     - passes in run 05 (sign-off and own checks)
   * - R10
     - With a two-stage reset synchronizer in the fabric domain, a transfer
       in the first cycle after ``fabric_rst_n`` rose was lost while the
       master got OKAY.
     - high
     - A transfer taken while the synchronized reset is still active is held
       with ``hreadyout`` low and then completes. The address-phase register
       is reset by the raw reset port (C5).
     - Bench run ``test=resets``: a write and a read in the first cycle after
       each reset ends, each reset alone in mid-traffic.
     - passes in the sign-off bench of run 05
   * - R11
     - In the test modes the fabric registers hung off their own short tree,
       0.8 to 1.3 ns early against group 0's mean, which failed the port skew
       bar and capture hold.
     - medium
     - In the test modes the fabric registers take ``scan_clk[0]`` and are
       balanced to group 0 by delay on the test input of their clock mux.
     - Sign-off clock check in shift and capture, and the capture alignment
       script with the fabric and port registers.
     - passes in run 05 (sign-off and own checks)
   * - R12
     - A framing error on one stream left the streams one beat apart for
       good, because recovery waited behind the join for a ``tuser[0]`` that
       no joined beat carried.
     - medium
     - Each stream searches alone in the ingress, and the join restarts when
       all three heads carry ``tuser[1]`` (C1).
     - Bench run ``test=errors``: a framing error on each stream alone, then
       a clean frame.
     - passes in the sign-off bench of run 05
   * - R13
     - The throughput figure counts only stripe bodies, while the flush lines
       cost 0.19% of a 2048x1556 frame and far more of a short test stripe.
     - medium
     - None in the design. One pixel per cycle holds within a stripe, and the
       flush cost is reported as its own figure and derived for the full
       frame (3.240 million cycles, 28.2 ms of 40 ms).
     - Figures ``pixels_per_cycle`` and ``frame_cycles`` of bench run
       ``test=workload``.
     - passes in the sign-off bench of run 05
   * - C1
     - After an error or a core reset each stream searched for its next
       ``tuser[0]`` alone, so the streams could restart one stripe apart and
       stay wrong until the next error.
     - high
     - The search waits for ``tuser[1]`` on all three heads, and a held head
       is dropped after 16 cycles without a match.
     - Bench runs ``test=errors`` (error on one stream, lost frame start,
       hold time-out) and ``test=resets`` (core reset in mid-frame).
     - passes in the sign-off bench of run 05
   * - C2
     - Capture hold between groups rested on the tester's skew between the
       four ``scan_clk`` pins, which the block cannot time.
     - high
     - Every group captures on ``scan_clk[0]``, so capture skew is the
       block's own tree skew.
     - Sign-off hold in capture, the capture alignment script, and the scan
       simulation of R5.
     - passes in run 05 (sign-off and own checks)
   * - C3
     - The reset synchronizers sat in the chains, so shifting could reset a
       domain in the middle of a load.
     - high
     - With ``scan_mode`` high, each internal reset is taken from its reset
       port through a mux after the synchronizer.
     - The scan simulation of R5, and the four-state check after reset.
     - passes in run 05 (sign-off and own checks)
   * - C4
     - Five stripes of one width cannot give a 2048-pixel line, because 2048
       output columns are not a multiple of five (416 columns give 2050).
     - medium
     - A LAST_WIDTH register sets the width of the last stripe. The reset
       values 416 and 414 give 4 x 410 + 408 = 2048.
     - Bench runs ``test=narrow`` and ``test=wide`` with a last stripe of
       another width, and ``test=workload`` with 416 and 414 columns.
     - passes in the sign-off bench of run 05
   * - C5
     - A write in its data phase when ``fabric_rst_n`` fell was carried out
       after the reset, because the address-phase register had no reset.
     - medium
     - The address-phase register is reset by the raw ``fabric_rst_n``,
       ``hreadyout`` is high during reset, and the pending write is
       discarded.
     - Bench run ``test=resets``: fabric reset in a write's data phase, then
       a read of that register.
     - passes in the sign-off bench of run 05
   * - C6
     - After a framing error, a stream that reached its frame start 16 or
       more beats after the others, with every source streaming, made each
       held head time out at every frame, so no output was sent again until
       a core reset.
     - high
     - The hold window counts only cycles in which no searching stream has
       a beat at its head, and restarts on each such beat. A lagging stream
       is waited for at any lag, and 16 idle cycles still release a source
       that advances its streams only together. The streams are aligned by
       markers alone, so a lost frame start leaves them one frame apart
       until the next error (Knapweed-DSR Interface, section 6).
     - Bench run ``test=lag``: lags of 15, 16 and 49 beats under continuous
       input, pauses of 15 and 16 cycles of the lagging stream, every pixel
       compared. The run fails on the earlier hold window at a lag of 16.
     - passes in the sign-off bench of run 05
   * - E1
     - The last frame's flag and replacement counts and the window-used bit
       had no reset, because release 1.0 sent them only after a frame end
       had loaded them. A source that breaks its first frame makes an
       error-only transfer that shows them unknown in RTL and as all ones at
       gate level beside FRAME_COUNT 0. After a core reset alone they show a
       frame from before the reset.
     - high
     - The core reset clears them, and the frame fields read 0 until the
       first frame after a core reset completes.
     - Bench phases ``broken_first_frame`` (``test=errors``) and
       ``core_reset_in_transfer`` (``test=resets``), every status field read
       and compared with the model, and the four-state reset check on the
       ECO netlist.
     - passes in run 07
   * - E2
     - Copying only the fan-in cones of registers misses the status clock
       gate's enable and the ID read data bits, which are constants in a
       combinational mux. An error-only capture then gives the holding
       register no edge, the ID stays 0x4B44_0112 and equivalence fails.
       The gates that the ECO replaces are removed cells of the frozen
       placement.
     - medium
     - Cones of every changed endpoint are copied, clock-gate enables and
       output ports included, and every removed or resized cell is a listed
       exception of the frozen check with its reason.
     - Sign-off equivalence of the ECO netlist against the patched RTL's
       netlist, and the frozen check with its exceptions.
     - passes in run 07
   * - E3
     - The bench already has the twelve runs that the sign-off bench allows,
       so new runs for the change would fail the design and bench checks.
     - medium
     - The new cases are phases of the existing runs, and all runs stay
       within the bench's time budget.
     - Sign-off bench on the patched RTL, and gate simulation of the ECO
       netlist.
     - passes in run 07
   * - E4
     - The window-used bit loads at the frame end and the other frame fields
       two cycles later. A capture delayed by a transfer in flight that
       lands between the two loads sends frame N's window-used bit with
       frame N-1's other fields.
     - low
     - No capture is taken in the cycles between the two loads.
     - Bench phase ``stopped_fabric_clock`` (``test=resets``): the fabric
       clock stopped across a frame end with a transfer in flight and
       restarted one core cycle later on each of 60 tries, so that the
       handshake idles in every cycle around the two loads, status compared
       with the model.
     - passes in run 07
   * - E5
     - The error bound of 128 cycles ignored output stalls. A faulty triple
       whose last beat enters the skid buffers during a sink hold of 200
       cycles is taken only after the hold, so ERROR_COUNT changed more than
       200 cycles after the beat.
     - medium
     - The bound does not count the cycles in which the block is stalled
       (Knapweed-DSR Interface, section 7.3).
     - Bench phase ``stalled_error_bound`` (``test=errors``): a faulty triple
       enters during a 250-cycle sink hold, and the bound is checked on
       unstalled cycles.
     - passes in run 07
   * - E6
     - A core reset 25 ns after an error capture dropped the request after
       the fabric synchronizer had taken it, so the fabric still loaded the
       count from before the reset. The documents said the registers keep
       their values until the first transfer after the reset.
     - medium
     - A transfer in flight when ``core_rst_n`` falls may still load the
       status captured before the reset, and the order is free (sections 3.2
       and 8).
     - Bench phases ``core_reset_in_transfer`` and
       ``core_reset_waiting_frame_end`` (``test=resets``): a core reset while
       a transfer is in flight or a frame end waits, either allowed outcome
       accepted, then an error that must read 1.
     - passes in run 07
   * - E7
     - An error captured during a fabric reset was acknowledged without
       loading after the release, so ERROR_COUNT stayed 0 until the next
       event, while the same error with a transfer in flight at the reset
       was shown.
     - low
     - A frame end or error captured during a fabric reset or in the three
       cycles after it may show only with the next event, and the order is
       free (sections 7.3 and 8).
     - Bench phases ``fabric_reset_in_transfer`` and ``fabric_reset_error``
       (``test=resets``): an error during a fabric reset, either outcome
       accepted, then one more error compared with the model.
     - passes in run 07
   * - E8
     - With ``fabric_clk`` stopped and a status request at its synchronizer,
       a core reset let the configuration handshake complete by toggle parity
       without a fabric clock. An error then captured new status, and the
       stale request loaded the holding register a few ns after that capture
       when the clock restarted, against the constraints' bound of two
       fabric cycles.
     - low
     - ``fabric_clk`` must run while ``core_rst_n`` is low and for at least
       four of its cycles after the release (section 3.2). No RTL change,
       because release 1.0 has the same exposure after one frame.
     - Not tested: the bench keeps ``fabric_clk`` running across every core
       reset, as the interface requires.
     - accepted
   * - E9
     - The register names of the 45 flops that gain a reset change with the
       reset kind in the netlist names, and the removed ``status_send`` scan
       flop still drives the next flop's scan input. An ECO that pairs names
       literally would remove and add 45 placed flops, and one that removes
       only gates without loads would keep ``status_send``.
     - medium
     - The ECO pairs registers on the RTL name without the reset-kind
       suffix, changes only ``RESET_B`` on the 45 flops, and restitches the
       chain around the removed and the new flop.
     - Sign-off equivalence and frozen check of the ECO, chain lengths and
       the scan shift simulation on the ECO netlist.
     - passes in run 07
   * - E10
     - The specification still said that status crosses at each frame end
       under the same kind of handshake as the configuration, which uses a
       toggle, while status returns to zero.
     - low
     - Knapweed-DSR Specification, section 6 reworded.
     - Document change.
     - done
   * - S1
     - The floorplan stage derives the core height from the synthesized
       cell area at 56%, rounded to whole rows in each band. A netlist of
       the grade under 2% larger than release 1.1's adds a row to each
       band. The die becomes 2,476.80 x 1,602.72 um, rows N1 and N2, the
       west and east pin windows and the north taps (y = 1,593.16 um) move,
       and the frozen check of outline and pins fails. Three such steps
       break the die-area goal (4,007,067 against 3,990,000 um²).
     - high
     - The grade reads the die, the core and so the rows, the macro places
       and every pin place from a table written from release 1.1's final
       layout and committed with its script. Release 1.0's setting keeps
       the calculation from cell area. The cell area is budgeted against
       the fixed core, with placed utilization within 2 points of 56%
       (Knapweed-DSR Specification, section 12.5).
     - Sign-off frozen check of ports, pins, pin order and outline against
       release 1.1's final layout, the die-area goal, the own utilization
       check on the grade's placed design, and release 1.0's netlists and
       DEF compared with their checksums.
     - passes in run 08: the frozen check found no change of ports, pins,
       pin order or outline, the die is 3,950,892 um², the placed
       utilization 57.2%, and releases 1.0's and 1.1's netlists and DEF
       equal their checksums
   * - S2
     - A second early clock for the macros was planned, but release 1.0
       already clocks every macro 1.0 ns ahead of its group's registers,
       and its clock tree stage fails only below 0.5 ns. The read path,
       +0.905 ns at 115 MHz with ideal clocks, is −0.383 ns at 135 MHz
       before the lead and about −0.48 ns with the 0.1 ns clock derate. A
       tree that reaches half the lead passes the stage and leaves the 352
       read paths near zero, and a second setting would spend the macros'
       input side twice.
     - high
     - The existing lead setting is the grade's parameter, set from the
       read-path figure plus a margin, and the stage fails below the full
       lead. The macro inputs (enable setup up to 0.97 ns at the slow
       corner) and their hold are timed at that lead at both corners
       (Knapweed-DSR Specification, section 12.3).
     - Flow report of the lead of each macro at every corner, sign-off
       setup on the read paths and the macro inputs, and hold at the fast
       corner.
     - passes in run 08: leads of 1.461 to 1.505 ns at the slow corner
       and 0.591 to 0.667 ns at the fast corner; sign-off +1.198 ns on the
       read paths, +1.750 ns setup and +0.313 ns hold on the macro inputs
   * - S3
     - Paths that fail only under the flow's margins cannot be listed and
       left, because the routing stage stops before detailed routing when a
       scene misses by more than 0.1 ns. ``fwd_tvalid`` and ``out_tready``
       come to −0.585 and −0.569 ns under the margins at 135 MHz, and 0.66
       to 1.16 ns of their delay is the delay cells that hold repair put on
       the ports for the crosstalk allowance, so setup and hold repair pull
       against each other.
     - medium
     - The grade closes under the margins within the stage's limit. Each
       stream input's port buffer is the smallest cell that meets the
       router's hold at the fast corner from the port's own hold window,
       and hold repair keeps it (Knapweed-DSR Specification, section
       12.4).
     - Flow timing at global routing and after routing under the margins,
       and sign-off setup and hold on every stream port in all three
       modes.
     - passes in run 08: the routing stage met its 0.1 ns limit at
       global routing, the flow's final stream-port slack is +0.101 ns
       setup and +0.084 ns hold under the margins, and sign-off passed
       every mode, with +0.689 ns setup and +0.242 ns hold on the stream
       ports in the func mode
   * - S4
     - Taking releases 1.0 and 1.1 out of ``make signoff`` and proving them
       by identical files fails, because the GDS writer puts the time into
       the file, so no two GDS files compare equal, and the release run
       would lose the sign-off of the older releases.
     - medium
     - ``make signoff`` keeps the sign-off and own checks of all three
       releases. The netlists and DEF of releases 1.0 and 1.1 are compared
       with checksums committed from run 07, and sign-off and the kit's DRC
       judge the GDS.
     - The release run of release 1.2: SIGNOFF PASS for releases 1.0, 1.1
       and 1.2, and the checksum comparison.
     - done in run 08: SIGNOFF PASS for releases 1.0, 1.1 and 1.2 in one
       ``make signoff``, with the checksums equal
   * - S5
     - Release 1.2 had no sign-off, own-check or hand-off target, and
       ``make signoff`` held only releases 1.0 and 1.1. Run with
       ``RESULTS=build/knapweed_dsr_135`` but without ``GRADE=135``, the
       hand-off would have written the functional SDC, the timing models
       and the workload's activity at 8.695 ns, because ``CORE_PERIOD_NS``
       is then not set, and the IR drop would read about 15% low.
     - high
     - Sign-off, own checks, bad cases, the kit's DRC and the hand-off of
       the grade run under ``GRADE=135`` with work folders of their own,
       and ``make signoff`` has a lane for the grade. Make refuses the
       grade's results folder without ``GRADE=135``. The read-back of the
       written SDC does not check the period.
     - The release run of release 1.2, and ``make -n handoff
       RESULTS=build/knapweed_dsr_135``, which stops.
     - done: run 08 ran the grade's lanes, and ``make -n handoff
       RESULTS=build/knapweed_dsr_135`` stops with the message to give
       ``GRADE=135``; the period of the written SDC is still not checked
       by the read-back
   * - S6
     - Each port cell was chosen from the worst hold of every path through
       the port buffer. ``out_tready`` drives a stall flop one gate away
       and the pop logic of the output buffer, so its trunk took
       ``sg13g2_dlygate4sd3_1`` (0.92 ns), which with a 0.30 ns hold cell
       left ``out_tready`` to ``u_output.head[23]`` at −0.48 ns in the first
       clock tree run. The patterns also take the output ports, which the
       specification did not name.
     - medium
     - The choice stops at the largest cell that keeps setup through the
       port above the stage's margin, and hold repair adds what the short
       branches still need. Outputs are named in Knapweed-DSR
       Specification, section 12.4.
     - The clock tree stage's port cell report, and sign-off setup and
       hold on every stream port in all three modes.
     - passes in run 08: 15 ports took ``sg13g2_buf_1`` (three bound by
       setup), 25 ``sg13g2_dlygate4sd1_1``, 2 ``sg13g2_dlygate4sd2_1`` and
       103 ``sg13g2_dlygate4sd3_1``; sign-off as in S3
   * - S7
     - The lead is made by delaying the registers' branches, by 0.57 ns at
       the slow corner in the functional mode and by about 0.8 ns in the
       test modes, and it shrinks to about 0.6 ns at the fast corner. Port
       paths count from the mean register arrival without reconvergence
       credit, so they lose about 0.06 ns more than the plain projection.
       The integration notes gave only the slow functional insertion delay.
     - medium
     - Knapweed-DSR Specification, sections 12.2 and 12.3 state both. The
       integration notes give the grade's insertion delays from the own
       clock measurement of its routed layout.
     - Own clock measurement on release 1.2's final layout.
     - done: the integration notes give run 08's insertion delays of
       every clock at three corners (``core_clk`` mean 2.91 ns slow,
       1.21 ns fast)
   * - S8
     - The plan said that the stage fails below the full lead of 1.5 ns,
       while the setting fails below 1.4 ns, which nine of the 11 macros
       would have missed by up to 0.04 ns. Each macro is compared with the
       registers of its own scan group, while the read data of stages 1 to
       3 land in another group, up to 0.15 ns away. Under the margins the
       read side needs at least 1.407 ns of lead and release 1.1's input
       side allowed at most 1.328 ns, and the check has no ceiling.
     - low
     - Knapweed-DSR Specification, section 12.3 gives the setting of
       1.5 ns and the least lead of 1.4 ns. No ceiling is added, because
       the input side is timed by every repair of the flow and by sign-off,
       and the new synthesis at 7.407 ns shortens it.
     - The clock tree stage's lead report of every macro, and sign-off
       setup and hold on the macro inputs.
     - open as stated: the leads of run 08 are all above 1.4 ns and the
       macro inputs pass sign-off, but the stage has no ceiling
   * - S9
     - The utilization band is checked on the placed design, while the
       tree and repair add more: 58.2% after the tree and 58.6% after
       routing in the first run (release 1.0: 58.4% routed). Hold repair
       pays its margin twice under the crosstalk allowance, which added
       about 1,100 hold cells at global routing.
     - low
     - The band applies to the placed design in both grades, as in release
       1.0, and the routed figure is reported beside it. The hold margins
       stay, because sign-off's hold slack rests on them.
     - The own floorplan check on the grade's placed and final databases.
     - open as stated: 57.2% placed and 58.6% routed in run 08, the
       band checked on the placed design only
   * - S10
     - Row S1 gave 4,007,067 um² for one row more in each band. One row per
       band gives 3,969,617 um², inside the goal, so the die-area goal does
       not catch it.
     - low
     - Row S1 and Knapweed-DSR Specification, section 12.5 corrected. The
       frozen check of outline and pins is the guard.
     - Sign-off frozen check of release 1.2.
     - done: the frozen check passed in run 08
   * - S11
     - The documents said that the abstract's blockages are release 1.1's,
       while the abstract's obstructions follow the new routing on Metal1
       to Metal5, and the frozen check keeps only ports, pins, pin order
       and outline.
     - low
     - The documents say that the outline, pins and supply taps of the
       abstract are release 1.1's and its obstructions are those of the new
       layout. The chip routes only TopMetal2 over the block.
     - Hand-off read-back of release 1.2's abstract.
     - done: the read-back in run 08 found 286 pins, release 1.1's
       outline and 12 supply taps on their straps

T1 to T5 come from the review of release 1.3, which lays out release 1.2
again with islands of spare cells and adds a metal-only ECO stage
(Knapweed-DSR Specification, section 13). They are listed below in the same
way, each with its status after run 09.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - With every island cell marked don't-touch, the flops included, the
       clock tree builder stops at the first spare flop. Islands placed
       before the floorplan's scan replacement would become scan flops,
       which the chain stitcher rejects as clocked outside the group clocks.
     - high
     - The islands are created in the detailed placement stage, after scan
       replacement and chain stitching, and fixed. The spare cells other than
       the flop, and the tie nets, are marked don't-touch. Each stage from
       detailed placement on, and the finishing stage, checks the database
       against the spare list (Knapweed-DSR Specification, sections 13.2
       and 13.3).
     - The spares layout through the clock tree and routing with the stage
       check, ``make check-spares`` on its final database, and
       ``make check-spares-bad``, in which a removed and a moved spare must
       fail the list.
     - done: run 09 built the layout through routing with the stage check
       after every stage, and ``check-spares`` passed on it while its bad
       cases failed
   * - T2
     - A spare flop with its clock tied has no scan clock and no clock
       arrival. The own clock, stagger and capture measurements take every
       edge-triggered clock pin, so they would report it as ungrouped or
       unparsed and fail, and the flow's constraint check could stop at
       global placement on the same pins.
     - high
     - The island step writes the spare list. The flow's constraint check
       allows unclocked register pins only at the listed spare flops' clock
       pins and fails unless it finds all of them. The own measurements,
       the chain and hold-share checks and the scan simulation leave out
       exactly the listed spare flops and fail where the spare cells found
       differ from the list (Knapweed-DSR Specification, section 13.3).
     - The flow's constraint check at each stage of the spares layout, the
       own stagger, capture and clock checks on it with their bad cases,
       and a bad case with a functional flop's clock tied, which must fail.
     - done: in run 09 the flow's checks set aside exactly the 63 spare
       flops in every mode, the own checks passed, and their bad cases, the
       tied functional flop included, failed
   * - T3
     - A grid island in each of the seven 190 x 220 um channel blockages
       would add its cells to the floorplan check's keep-out count, 126
       cells for seven islands of 18, against a limit of about 59 placed
       and 69 final.
     - medium
     - No island stands in a channel blockage. Islands stand at the seven
       channel mouths inside the bands, at the eighth where the channel
       between the N2 macros opens into the east slot of row S2, and in a
       row of four in that slot, which holds about 3,200 logic cells in
       release 1.2's placement, too many for the single island first
       planned. Cells inside the blockages are reported apart from the
       coverage (Knapweed-DSR Specification, sections 13.2 and 13.4).
     - The floorplan check on the placed and final databases of the spares
       layout, and the coverage item of ``make check-spares``, with the
       dropped island of ``make check-spares-bad``, which must fail it.
     - done: run 09's floorplan check passed on both databases, with 17
       logic cells in the channels at placement, and coverage was 128.5 um
       against 150 um
   * - T4
     - Signing off only the newest release of each grade and proving
       releases 1.0 and 1.2 by checksums brings back the fault of S4. Only
       release 1.0's and 1.1's netlists and DEF have full sums, release 1.2
       has 12-digit prefixes in run 08, the constraints and configurations
       have none, and the GDS, LVS and kit DRC of the older releases would
       go unjudged.
     - medium
     - ``make signoff`` keeps the sign-off, own checks and kit DRC of every
       release, each sign-off waiting for memory. Release 1.2's netlists
       and DEF get full sums from a rebuild at its release commit, checked
       against the prefixes of run 08, and the older releases' GDS are
       compared with their time stamps set to zero (Knapweed-DSR
       Specification, section 13.6).
     - The release run of release 1.3: SIGNOFF PASS for releases 1.0 to
       1.3, the checksum comparison including release 1.2, and the run's
       wall time.
     - done: run 09 gave SIGNOFF PASS for releases 1.0 to 1.3 with every
       checksum and zeroed GDS sum equal, in 1 h 46 min
   * - T5
     - Release 1.1's ECO machinery would destroy the base. Its sweep
       removes every non-register cell whose outputs drive nothing, in
       rounds, which takes 819 of the 1,134 spare cells (the gates and the
       buffer of each island, then its two ties left without loads). It
       also places new logic in decap sites, and its repair branch removes
       fill and decap and adds diodes, so a frozen check with the base
       layers kept fails at the first metal-only change.
     - medium
     - A metal-only ECO stage (``make eco-metal``) only rewires the spare
       and design pins of a change list and routes the touched nets again.
       It runs no placement, fill, decap, diode or repair step and fails on
       any cell added, removed, moved, retyped or turned. Release 1.1's
       sweep skips the listed spares (Knapweed-DSR Specification, section
       13.5).
     - ``make eco-metal-trial``, which changes the version field of ``ID``
       with three spare gates on a copy of release 1.3's layout, reads
       ``ID`` on both netlists and runs sign-off's frozen check with the
       base layers kept, and ``make eco-metal-bad``, in which a moved
       spare and an added buffer must fail.
     - done: in run 09 the trial passed the frozen check with the base
       layers kept and 9 nets rerouted, and both bad cases failed

U1 to U12 come from a second review of the island step and the metal-only
stage, made on the first routed layout of release 1.3 and its trial change.
Each finding is listed below with what was changed or why it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - U1
     - The clock taps of the spare report took any tree net with room,
       roots included, so a spare flop on a tap could be clocked about
       1.4 ns ahead of the registers at the fast corner.
     - high
     - Taps are taken from leaf nets that drive register clock pins only,
       and their distances are given along the axes. Most leaves are full,
       so in band A the nearest core_clk leaf with room is up to about
       1 mm away. No island step change was made for it.
     - ``make check-spares``, item taps, and its bad case of a missing tree.
     - partly fixed; the tap distance is listed open
   * - U2
     - The coverage figure is a straight-line distance, while an ECO wire
       runs along the axes, and cells in the channel blockages are only
       reported. Along the axes the largest distance is about 181 um
       outside the channels and about 301 um in them.
     - medium
     - The report gives both figures. The plan's limit of about 150 um is
       held on the straight-line distance, so the longest ECO wire is
       about twice the axis figure.
     - ``make check-spares``, item coverage and its info lines.
     - listed open
   * - U3
     - The metal-only stage times only the paths through the spare
       outputs in the func mode and fails on no slack, and the trial is
       judged by the frozen check alone.
     - medium
     - None in this release, which carries no change. A real change needs
       a full sign-off of its layout with an RTL patch for equivalence.
     - The trial's record.
     - fixed in release 1.4: the stage times every load pin of the touched nets in each mode and corner and fails below the margins (run 10, ``make eco2-timing-bad``)
   * - U4
     - A spare that an earlier change put to use stays in the rewritten
       list, so a second change could rewire its inputs.
     - medium
     - The stage refuses a change on a spare whose outputs the list shows
       in use.
     - ``make eco-metal-reuse-bad``.
     - fixed
   * - U5
     - A spare flop used by a change has its reset tied high and no scan,
       so it lies outside the chains.
     - medium
     - None. Section 13 states that a flop change loses that register's
       scan and needs a reset wire.
     - Specification, section 13.
     - listed open
   * - U6
     - Release 1.1's sweep kept spares only when a list stood beside the
       start, and swept them silently otherwise.
     - medium
     - The ECO stops on a start with spare cells and no list.
     - Release 1.1's rebuild against its checksums, and ``make
       eco1-spares-bad``, in which release 1.0's layout with one spare and
       no list must stop the ECO.
     - fixed
   * - U7
     - The trial and its bad case ran in no lane.
     - medium
     - ``eco-metal-trial``, ``eco-metal-bad`` and ``eco-metal-reuse-bad``
       run in release 1.3's lane of ``make signoff``.
     - The release run.
     - fixed
   * - U8
     - The hand-off gave the chip no account of the spares or of what a
       metal-only change re-spins.
     - medium
     - Section 11 of the integration notes, and the spare list and its map
       in the hand-off. A changed block's own views are not written by the
       stage.
     - ``make spares-handoff``.
     - fixed in release 1.4: ``make eco2-handoff`` writes and reads back every view of the changed block with the masks to re-spin (run 10)
   * - U9
     - Nets of other cells that the router changes in a metal-only change
       are only counted.
     - low
     - None; the trial changed none.
     - The trial's record.
     - fixed in release 1.4: the final DEF is compared net by net with the start, 0 other nets changed (run 10, ``make eco2-wires-bad``)
   * - U10
     - The stage check compares only the spares' own pins, so a design pin
       moved onto a spare tie net passes it.
     - low
     - The islands item counts each tie's loads against the fanout limit.
       A design pin on a tie with room is not caught.
     - ``make check-spares-bad``, overloaded tie.
     - fixed in release 1.4: the spare check holds each tie net's loads to the list (run 10, ``make eco2-ties-bad``)
   * - U11
     - The islands and taps items had never been seen to fail.
     - low
     - Bad cases of an overloaded tie and of a tree whose mux is missing.
     - ``make check-spares-bad``.
     - fixed
   * - U12
     - The islands hold no delay cell and no strong buffer, so a hold fix
       or a fix on a critical path has little to use.
     - low
     - None. Section 13 states what the islands are for.
     - Specification, section 13.
     - listed open

V1 to V5 come from the review of release 1.4, which gives the 135 MHz grade
its own ID by a metal-only change on release 1.3's layout (Knapweed-DSR
Specification, section 14). They are listed below in the same way. A
finding that no run has judged yet is open until the release run. Release
1.4's stage also takes up rows U3, U9 and U10 with a timing check, a
net-by-net comparison and a check of the tie loads (Knapweed-DSR
Specification, section 14.4), and their status above gives run 10's
result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - Release 1.1's source step applies every ``eco/*.patch`` in name
       order, and releases 1.2 and 1.3 are synthesized from its copy. A
       grade ID patch in ``eco/`` would either give the 115 MHz grade
       0x4B44_1212, so that release 1.1's changed-endpoint list meets
       ``hrdata[12]`` and its ECO stops, or fail to apply to the 0x01
       context. The bench patch would do the same to release 1.1's bench,
       and releases 1.1 to 1.3, with the start of release 1.4, would fail.
     - high
     - The grade's patches stand in ``eco/grade_id/``, which the wildcard
       does not match, and make applies them to a copy of release 1.1's
       patched sources in ``build/eco2/src`` (Knapweed-DSR Specification,
       section 14.2).
     - ``make release-checksums`` and ``make spares-checksums`` on
       releases 1.0 to 1.3 rebuilt in the release run, release 1.1's
       changed-endpoint list unchanged, and ``make eco2-endpoints`` with
       its bad case ``eco2-endpoints-bad``.
     - fixed: releases 1.0 to 1.3 rebuilt equal to their sums and release 1.1's ECO passed with its list (run 10)
   * - V2
     - A bench test for the surviving mutant of bit 21 of the flag count
       needs over 2,097,152 flagged pixels in one frame, about 54 s of
       simulation, against the bench's 40 s budget and its twelve runs,
       all in use. Gate-level and mutant runs would repeat it, so sign-off's
       bench and CI would time out.
     - high
     - None in the sign-off bench. The mutant stays listed, and ``make
       bench-flooded`` runs on release 1.4's patched RTL as an own check.
     - The bench and mutant items of release 1.4's sign-off within budget,
       and ``make bench-flooded`` on the patched RTL in the release run.
     - fixed: bench 16 of 16 and mutants 30 of 30 within budget, ``make bench-flooded`` passed on the patched RTL (run 10)
   * - V3
     - The checksum step ran after release 1.2's rebuild and release 1.1's
       ECO only, so release 1.3's sums would be checked before its DEF
       exists in a clean checkout, or on the last run's files in a reused
       folder. Release 1.4 could then start from a rebuilt release 1.3 that
       no step proved equal to the released one, so ``base_layers`` could
       pass against a base not on the wafers, and the change list's net
       names could point elsewhere.
     - medium
     - Release 1.3's netlist, DEF and zeroed GDS sums are checked in a step
       after its rebuild, and release 1.4's stage starts only after that
       step has passed and stops on a start that differs from the sums
       (Knapweed-DSR Specification, sections 14.4 and 14.6).
     - The step order of the release run with ``make spares-checksums``,
       and ``make eco2-start-bad``, in which a start DEF with one
       coordinate moved by 5 nm must stop the stage.
     - fixed: ``spares-checksums`` passed at 01:04 and release 1.4's stage started after it; ``make eco2-start-bad`` stopped the stage (run 10)
   * - V4
     - Keeping the new wires below Metal5 by the router's layer range fails
       on a routed database, where lowering the top layer stops at the old
       guides, and the router moves neighbouring nets and clock trunks
       whatever their wire type. A stage that fails when any other net
       changes then has no way through.
     - medium
     - The touched nets are routed in a scratch session read from release
       1.3's DEF, with every other net held as special wiring and Metal4 as
       their top layer, and their wiring is spliced into the patched DEF,
       from which the final database is read (Knapweed-DSR Specification,
       section 14.4).
     - The stage's net-by-net comparison of the final DEF with release
       1.3's and its bad case ``make eco2-wires-bad``, the per-layer
       comparison of the two GDS files, and sign-off's frozen check with
       the base layers and the kept routing layers.
     - fixed: 0 other nets changed, no changed layer above Metal4, frozen check 11 of 11 (run 10)
   * - V5
     - Release 1.4's sign-off would start beside those of releases 1.0 and
       1.1 at their peak of about 20 GB each, with kit DRC and own checks,
       about 72 GB against the machine's 47 GB, because release 1.3's
       memory gate counted only releases 1.0 to 1.2.
     - medium
     - Release 1.4's sign-off waits for memory like release 1.3's, and
       each counts the other, so no more than two sign-offs run at their
       peak. The run time is restated as about 2 h 10 min to 2 h 30 min
       (Knapweed-DSR Specification, section 14.6).
     - The release run's step table with start times, and its wall time.
     - fixed: every heavy step now holds a share of memory and no more than two sign-offs ran at once; the lowest available memory was 14 GB in 2 h 36 min (run 16)

W1 to W10 come from a second review of release 1.4, made on its first
layout with the requirements, the plan, the changed documents and the
implementation. Each finding is listed below with what was
changed or why it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - The frozen table held Metal1, but every new Via1 draws a Metal1 pad,
       so sign-off's frozen check failed on ``layer/Metal1`` with 4
       changes. No other check held Metal1, while the documents said that
       it was kept.
     - high
     - Metal1 is left out of the held layers, with the reason in the
       configuration. The per-layer comparison gives the masks, and a check
       of the mask list requires every layer that the touched nets were
       routed on and none that the frozen table holds (Knapweed-DSR
       Specification, sections 14.4 and 14.6).
     - ``make eco2-masks`` and its bad case ``eco2-masks-bad``, and
       sign-off's frozen check in the release run.
     - fixed
   * - W2
     - ``eco2-wires-bad`` stopped at extraction on an unrouted net, before
       the net comparison, and the connect of ``eco2-ties-bad`` was refused
       by the tie net's don't-touch mark. The checks of rows U9 and U10 had
       not been seen to fail.
     - high
     - ``eco2-ties-bad`` takes the change list itself with one more line,
       which moves ``output12889/A`` onto ``spare_mouth_b_0_low_1``.
       ``eco2-wires-bad`` adds a 2 um stub to ``net12845``, which
       extraction accepts.
     - ``make eco2-ties-bad`` and ``make eco2-wires-bad``.
     - fixed: both fail as expected, each on its own message
   * - W3
     - The stage timed the changed paths on the DEF with ideal clocks, so a
       change between registers would be judged without clock skew. The
       setup slack of ``hrdata[12]`` at ``func_slow`` read 3.025 ns on the
       first layout, against 1.680 ns in the review's own timing with
       propagated clocks and another port reference.
     - medium
     - The stage reads the constraints with the clock tree built, so the
       clocks are propagated and the port budgets take their reference from
       the trees, as in the flow's stages after clock tree synthesis
       (Knapweed-DSR Specification, section 14.4).
     - The stage's changed-path report and its timing of release 1.3's
       same paths.
     - fixed: on the layout built at commit 9b4494a the slack reads
       2.850 ns, against 3.025 ns with ideal clocks and 4.622 ns on release
       1.3's same path
   * - W4
     - The stage's timing gate had no bad case.
     - medium
     - ``make eco2-timing-bad`` asks for a setup margin of 5 ns, which the
       changed path to ``hrdata[12]`` cannot meet, and must stop the stage.
     - ``make eco2-timing-bad``.
     - fixed
   * - W5
     - ``eco2-bench-release``, the hand-off of release 1.4 and a full
       sign-off of its layout had not been run.
     - medium
     - None before the release run. The bench on release 1.3 and the
       sign-off run in lanes of ``make signoff``.
     - The release run, with ``make eco2-handoff`` and
       ``eco2-handoff-bad``.
     - fixed: all three ran in run 10 and passed
   * - W6
     - The changed-endpoint list did not depend on the released netlist, so
       a rebuilt release 1.2 netlist left the old list in place, and
       release 1.4's lane did not wait for ``release-checksums``.
     - low
     - The list is made again whenever either netlist changes, and release
       1.4's stage waits for both checksum steps (Knapweed-DSR
       Specification, sections 14.2 and 14.6).
     - ``make eco2-endpoints`` and the step order of the release run.
     - fixed
   * - W7
     - The frozen table starts from release 1.3's folder, while the stage
       takes its start from ``ECO2_START``, so a layout built on another
       start would be signed off against release 1.3.
     - low
     - ``make eco2-signoff`` refuses to run when ``ECO2_START`` names
       another folder (Knapweed-DSR Specification, section 14.6).
     - The start check of ``make eco2-signoff``.
     - fixed
   * - W8
     - The mask comparison passed with no mask changed, and it does not
       compare the names of the top cells.
     - low
     - The mask list check fails a report with no changed mask, because
       every layer that the touched nets were routed on must be among the
       masks. The comparison also fails when the change's top cell is
       named otherwise than the release's.
     - ``make eco2-masks-bad``, case of a report with no mask, and
       ``make mask-changes-bad``, case of a renamed top cell.
     - fixed: the comparison now fails a top cell named otherwise, and ``mask-changes-bad``'s renamed copy failed on it (run 16)
   * - W9
     - ``eco2-bench-release`` and ``mask-changes-bad`` run beside the
       sign-offs outside the memory gate.
     - low
     - None yet. Their memory is to be measured in the release run.
     - The release run's step table and memory record.
     - fixed: both steps wait for their shares; the lowest available memory was 14 GB (run 16)
   * - W10
     - The documents and the change list's comment called the touched nets
       short and quoted the 1.48 ns that the trial's wiring cost.
     - low
     - The comment and the documents give the layers of the touched nets
       and leave the wire length to the release record.
     - Knapweed-DSR Specification, section 14.3.
     - fixed

The review also checked the following and found them sound. The XOR gives
the new bit 12, because bit 30 is set by ``ID`` alone and bit 12 of the old
``ID`` is 0. Release 1.1's wildcard leaves the grade's patches alone (row
V1), and the stage checks its start against the sums (row V3). The island
is the nearest to the ports (``mouth_b_0``, with ``grid_b_0_04`` next). On
the first layout the change list's function checks held, no difference was
found outside the touched nets and no cell moved. The router left no
violation and no wire above Metal4, the per-layer XOR was zero on Via4,
Metal5, TopVia1, TopMetal1 and every base layer, and the kit's DRC found no
marker. The output slew of the XOR2 was 0.525 ns against a limit of
2.507 ns, hold slack only improved, and the own checks passed. The lock and
the count of the sign-off gate are also sound.

X1 to X5 come from the review of release 2.0, the single-port derivative
of the 135 MHz grade on a die of its own (Knapweed-DSR Specification,
section 15). X6 was found by the directed line-store test after the first
RTL, and X7 is the weakness that the test lists. X8 to X10 were found by
the own checks, the kit's DRC and the metal-only trial on release 2.0's
layouts. Y1 to Y11 come from a second review of the line store and the
floorplan against the RTL, the documents and the runs up to run 14. Each
finding is listed below with its status after the runs on the final
layout (run 18). Release 2.0's islands also take up row U12, since each
holds a delay cell and a strong buffer (Knapweed-DSR Specification,
section 15.9).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X1
     - At w = 17, as in the locked bench, a line has 9 even and 8 odd
       slots but 9 pairs, so one pair a line finds no write slot and the
       shortfall grows line by line. Columns w − 1 and 0 are both even, so
       a write after the wrap lands on a read slot, and the macro writes
       through when read and write are enabled together, so one access
       cannot do both.
     - high
     - An odd stripe stores columns 0 to w − 2, (w − 1)/2 pairs, and the
       slot of column w − 1 leaves the macro idle. Column w − 1 is overlap
       and reaches no window. A pair that completes in a read slot is
       written in the next slot, which is never a read slot (Knapweed-DSR
       Specification, section 15.3).
     - The locked bench's 17 x 17 geometry and random widths, and ``make
       line-store-test`` over odd and even widths from 16 to 512 with
       stalls and resets on both parities. Its bad case, ``make
       line-store-test-bad``, drops the held write and must fail on the
       last stored pair of an odd stripe.
     - fixed: the test passes on both line stores with 339,706 checks
       each at the default seed 1 (204,854 pixels skipped), and at commit
       8dd7ae3 it gave 363,077 checks at seed 6 and its bad case failed
       with 4,718 mismatches. The locked bench passed on release 2.0's RTL
       in sign-off (runs 12, 15 and 18)
   * - X2
     - Stream pins at band M's west opening reach the ingress in band B
       only by about 785 um east, 241 um south through the channel and
       785 um west, because Metal1 to Metal4 are blocked over the west
       column and Metal5 runs east-west. That is about 1.8 mm on the ports
       whose input budget was already the hardest at 135 MHz. Splitting
       the skid buffers instead splits the lockstep join.
     - high
     - Every stream input pin stands on the west edge within band B
       beside the ingress, the joined beat crosses to band M after the
       join, and the ingress is fenced into the west 400 um of the core
       below row S2 (Knapweed-DSR Specification, sections 15.7 and 15.8).
       Macro columns in the middle with logic at the edges stay the
       alternative.
     - Placed timing of the stream ports at the slow corner, sign-off's
       port budgets, and the pin map of the specification.
     - done: sign-off's port budgets passed on the final layout (run 18),
       after run 11's port paths had +1.283 to +1.498 ns of setup on the
       input streams with ideal clocks
   * - X3
     - The derivative's limits raised the cell ceiling from the grade's
       58,000 to 60,000, which relaxes a locked bar that nothing needs
       (about 30,000 placed and about 1,100 spare cells).
     - medium
     - The ceiling stays at 58,000.
     - Sign-off's size item.
     - fixed: the locked limits hold 58,000, and sign-off's size item
       passed with 27,579 cells (run 18)
   * - X4
     - The metal-only trial's change list names release 1.3's nets
       (``net12871``, ``hold17844`` and its island's XOR2). On the new
       layout the names are missing, so the stage stops, or they name
       other nets, so a spare is wired to an unrelated net that the
       frozen check alone does not see.
     - medium
     - A trial change list of release 2.0's own, traced on its final
       netlist, with the stage's function checks and bad cases.
     - The trial on release 2.0 in a scratch folder, judged by the frozen
       check with the base layers kept. Its function-check bad case must
       stop it.
     - fixed: ``make single-port-eco-trial`` sets the function revision
       of ``ID`` with one spare XOR2, and on the final layout the frozen
       check passed 11 of 11 items with 4 nets touched and routed again
       with 299.1 um of wire (run 18, row X10). With another port's read
       net in the list the function checks stopped the stage (``make
       single-port-eco-trial-bad``, runs 14, 15 and 18)
   * - X5
     - Sign-off's mutant item draws from the new line store, while the
       locked bench has one odd width and uses all twelve runs and its
       40 s budget, so a survivor there would fail the item with no test
       to add.
     - medium
     - A bench patch of release 2.0 may add phases within the runs and
       the budget and must not remove or change a check. A survivor that
       it cannot catch stays listed with a test of its own, and the
       directed line-store test runs in the release run.
     - Sign-off's mutant items on release 2.0's RTL, and ``make
       line-store-test`` with its bad case.
     - done: the mutant items gave 100% of all and 95% of control
       mutants, with release 1.4's survivor in bit 21 of the flag count
       alone (row V2, run 18). The 9 mutants of the first draw that fell
       in the new line store were all caught (run 12). The line-store
       test and its bad case run in CI (``make ci-single-port``) and in
       the release run
   * - X6
     - A resynchronization after column w − 3 of an odd stripe left a
       pair of the old line held, and the held write took the next slot.
       The pair of columns 0 and 1 that the new stripe completed in that
       slot was dropped, so column 1 of its first line was lost. The
       address registers also had no reset, so the first slot after a
       reset used whatever address they held.
     - high
     - A pair that completes in the slot after a held one takes the slot,
       and the held pair of the abandoned line is dropped. Every address
       register starts at column 0 on a reset, whose slot reads and does
       not write (Knapweed-DSR Specification, sections 15.2 and 15.3).
     - ``make line-store-test``, whose endings fall after columns w − 3
       and w − 2 of odd stripes.
     - fixed at commit 8dd7ae3: the test passes on both line stores
   * - X7
     - Column 0 of the first line of each stripe is written at the address
       that the slot before set up, so neither line store stores it, and
       the directed test leaves it unchecked.
     - low
     - None. The column is overlap and reaches no window, in release 1.4
       as in release 2.0 (Knapweed-DSR Specification, section 15.3).
     - The directed test's count of skipped pixels.
     - listed open as a limit of the test
   * - X8
     - The floorplan stage put the 225 ingress cells into their region,
       but scan replacement then recreated the flops, so the region lost
       its members and placement ignored it. On the layout of run 13, 80
       ingress cells stood outside the west 400 um of band B, up to
       570.6 um beyond the region.
     - medium
     - The region is made after scan replacement, and it stops 100 um
       below the halo of row S2, so that the read registers of current
       stage 0 keep their place beside its pins. Fenced up to row S2,
       placement ended at −0.369 ns, and with the clearance it meets setup
       (Knapweed-DSR Specification, sections 15.7 and 15.10).
     - The fence item of the floorplan check on the placed and final
       databases, and its bad case.
     - fixed: 225 of 225 cells in the region on both databases (run 18)
   * - X9
     - The kit's DRC with the SRAM layouts inside finds 11,264 markers of
       ``metal1_pin_Offgrid``, 1,024 in each single-port macro, from
       Metal1 pin shapes off the 5 nm grid in the kit's cell
       ``RM_IHPSG13_1P_BLDRV``. The two-port macro has none (run 13).
     - medium
     - None in the design, because the shapes belong to the kit's macro
       layout. The DRC summary lists markers of that rule inside the
       placed macros apart and fails the rule anywhere else.
     - ``make single-port-kit-drc``, and ``make single-port-kit-drc-bad``,
       which moves one marker into the channel and must fail. Sign-off's
       own DRC reports 0 markers.
     - fixed in the check: on the final layout the deck found 11,264
       markers of that rule and no other, all inside the macros, and the
       summary passed with 0 outside them; the bad case failed on the
       moved marker (run 18)
   * - X10
     - On the final layout the output of the XOR2 of
       ``grid_slot_0_0_03``, the island nearest to the AHB ports, has no
       access point left among the wires that the metal-only stage holds,
       so the router cannot reach it.
     - low
     - The trial takes the XOR2 of ``unit_registers`` beside the
       register file, about 100 um from the port cells, instead, and
       routes the touched nets with 299.1 um of wire on Metal2 to Metal4.
       An island whose pins the held wiring covers cannot serve a
       metal-only change, and the spare check does not see it.
     - ``make single-port-eco-trial``: ``hrdata[8]`` meets setup in func
       at the slow corner after the change, with the router's margins,
       and the frozen check passes 11 of 11 (run 18).
     - listed as a weakness of the islands
   * - Y1
     - Release 1.4's own checks (four-state reset, scan simulation
       through all 16 chains, stagger, capture alignment, chains, hold
       share, floorplan and spares) and the kit's DRC with the SRAM
       layouts had not run on release 2.0, and the layout handed off in
       run 14 had no sign-off. The specification still stated the chains
       and the stagger and capture rules as if they were met.
     - high
     - The own checks with their bad cases and the kit's DRC run on
       release 2.0, and the final layout is signed off with its record.
       The specification gives the measured figures (Knapweed-DSR
       Specification, sections 15.9 and 15.10).
     - ``make single-port-checks`` and ``single-port-checks-bad`` (runs
       13, 15 and 18), ``make single-port-kit-drc``, and sign-off of the
       final layout.
     - done but for the kit's DRC summary (row X9): every own check
       passed on the final layout and every bad case failed, and sign-off
       passed 29 items with its record (run 18)
   * - Y2
     - The macro address pins carry the thinnest hold of the design. On
       run 14's layout the worst func hold at the fast corner was
       +0.046 ns, from the north address registers straight into
       ``A_ADDR``, below the flow's macro input hold margin of 0.050 ns,
       because every write address is now registered beside its read
       address and the path holds almost no logic.
     - medium
     - None. On the final layout the flow's worst hold into the macro
       inputs is +0.070 ns, and sign-off's worst hold on a data path is
       +0.084 ns (capture mode, fast corner) and +0.085 ns in func at the
       fast corner, so the margin is accepted (Knapweed-DSR
       Specification, section 15.4).
     - Sign-off's hold at the fast corner (run 18).
     - accepted, listed
   * - Y3
     - The read pair is not registered whole in the cycle that it
       arrives. The odd pixel is registered at the first advancing edge
       after the read and the even pixel by the line store's read
       register at that edge, so across a stall or bubble both rely on
       ``A_DOUT`` holding while ``A_MEN`` is low. The macro's datasheet
       does not say so, and only the kit's model shows it.
     - medium
     - None. Release 1.4's read registers relied on the same holding,
       and registering both halves at the first clock edge after the read
       would add 352 flops (Knapweed-DSR Specification, section 15.1).
     - The locked bench and the directed test with stalls and bubbles
       on both parities, on the kit's model. No run puts X on ``A_DOUT``
       while ``A_MEN`` is low.
     - listed as a weakness, not changed
   * - Y4
     - The specification said that the macro's address setup follows a
       register and a multiplexer alone. The address and enable also pass
       the comparison of the read column with the width, a three-way
       multiplexer and, for a held pair, an 8-bit decrement, and stage 0
       of the compensated cascades takes the width from band B, so a
       combinational band crossing ends on ``A_MEN`` and ``A_ADDR``.
     - low
     - The text is corrected (Knapweed-DSR Specification, section 15.4).
       The logic stays, since it meets timing.
     - Sign-off's setup on the final layout, worst +0.532 ns in func at
       the slow corner (run 18).
     - fixed in the text
   * - Y5
     - The flow reads the macro's clock-to-data arc at 6.30 ns, 0.87 ns
       above the Liberty table's 5.17 ns, because the router adds its own
       sign-off margin, while the specification's read budget rests on
       the table and named neither reading. Under the flow's reading the
       read path to ``current_read_0[19]`` had +0.10 ns on run 14's
       layout.
     - low
     - Both readings are stated (Knapweed-DSR Specification, section
       15.1). Sign-off reads the table.
     - Sign-off's read paths on the final layout, within the worst setup
       of +0.532 ns (run 18).
     - fixed in the text
   * - Y6
     - The interface notes said that release 2.0 sends the same output
       beats as release 1.4 for every input, which no run shows. The
       directed test compares only line-store outputs and skips column
       w − 1 of odd stripes and column 0 of each stripe's first line, and
       the locked bench judges each release alone.
     - medium
     - The sentence now says that both releases pass the same locked
       bench against the same reference model (Knapweed-DSR Interface,
       section 9). A lockstep run of both releases' RTL on the same
       streams was not made.
     - The locked bench on both releases (runs 10 and 15).
     - fixed in the text, the lockstep comparison listed open
   * - Y7
     - The directed line-store test holds ``scan_mode`` and
       ``test_enable`` low and checks no X. The wrapper's behaviour under
       scan (``odd_read`` held low, the macro idle) and the pair halves
       without reset, which reach ``stage_1_flags`` and ``stage_2_flags``
       after power-up, are not tested there.
     - medium
     - None in the directed test. The four-state reset check covers the
       halves without reset.
     - The four-state reset check on release 2.0's RTL and final netlist,
       0 wrong (run 18), and the locked bench's capture
       phases.
     - listed: the wrapper's scan-mode behaviour is tested only through
       the locked bench's capture phases
   * - Y8
     - The spare coverage of about 150 um had not been measured on
       release 2.0. Measured to the island origins on run 14's layout,
       310 cells at the east side of the channel lie more than 150 um
       from every island, the worst 170 um away.
     - low
     - None. The spare check measures to the edge of each island's box,
       and both measures are stated (Knapweed-DSR Specification, section
       15.9).
     - The spare check of ``make single-port-checks``: 149.0 um at worst
       on the final layout, against 150 um (run 18).
     - passes, the measure to the origins listed
   * - Y9
     - The documents disagreed with the runs. They said a first sign-off
       had no run record and a routed build none yet, where runs 12 and
       14 exist, that the measured workload power had not run, and that
       the line-store test was not in CI, which ``make ci-single-port``
       runs. A comment of the die's flow settings gives the stream miss
       of run 11 as 0.2 ns, against the 0.130 ns measured.
     - low
     - The documents and the settings comment are corrected.
     - No run is needed.
     - fixed
   * - Y10
     - Row X1 quoted 363,077 checks, which the directed test does not
       give at its default seed, and named no seed.
     - low
     - Row X1 gives the count at the default seed 1 and names seed 6 for
       the earlier count.
     - ``make line-store-test`` at seed 1: 339,706 checks on each line
       store, 204,854 skipped.
     - fixed
   * - Y11
     - Some line-store words cross bands in one cycle.
       ``current_read_0``, loaded from current stage 0 in the west column,
       feeds ``detector_current`` in band M about 1 mm away, and
       ``stage_1_read`` in band M drives the write data of stage 2 in band
       A and the median. Run 11 timed the crossings with ideal clocks
       only.
     - low
     - None. The 2 spare cycles stay in reserve for transport registers
       (Knapweed-DSR Specification, section 15.5).
     - Sign-off's setup on the routed layout: every crossing meets, the
       worst setup being +0.532 ns (run 18).
     - passes, listed

The second review of release 2.0 also checked the following and found them
sound. The pairing logic holds on even and odd stripes, for the held write
with leads of 2 and 4, the slot after a held one, the write in the slot of
column w − 1 and stalls between a read slot and its odd slot. Every lead
of the line store is even. Synthesis keeps all three stall copies. The
taps bracket one sixth, one half and five sixths of the die width. Every
macro gets two Metal5 straps with 136 vias onto its ``VDD!`` stripes in
the pin-side zone and 204 to 272 vias over its ``VDDARRAY!`` zone, in both
orientations. The stream, output, AHB and scan pins stand on the edges and
spans of the specification.
