.. ============================================================================
.. 08_release_1_2.rst : the 135 MHz grade and the sign-off of three releases
.. ============================================================================

================
08  Release 1.2
================

Release 1.2 is release 1.1's function with ``core_clk`` at 7.407 ns
(135 MHz), built as a new layout from a synthesis of release 1.1's patched
sources with release 1.0's stage scripts and the grade as a parameter
(Knapweed-DSR Specification, section 12). This record gives the layouts that
decided its settings and then the release run, ``make signoff`` in a clean
checkout, which signed off releases 1.0, 1.1 and 1.2.

1  Plan from Release 1.1
========================

Before the first layout, release 1.1's endpoints of run 07 were sorted into
path groups from sign-off's reports and from the flow's own timing of its
final database with the router's margins (``make path-groups`` and ``make
path-groups-flow``). Projected to 7.407 ns, three groups missed under the
margins: the macro read paths by 0.407 ns, the stream ports by 0.584 ns and
the internal paths by 0.424 ns, on the rank comparators of a median network.
Sign-off's worst path, ``out_tready`` to ``u_output.head[16]``, came to
+0.007 ns. The table of every group stands in Knapweed-DSR Specification,
section 12.2. From it the macro lead was set to 1.5 ns with a least lead of
1.4 ns (0.407 ns more than release 1.1's worst read path had), and the
stream ports were given cells chosen from their own hold.

2  Layouts of the Grade
=======================

Each layout below ran the whole flow from synthesis at 7.407 ns in
``build/knapweed_dsr_135``, or restarted from the stage that changed. The
slack is the flow's worst func setup slack at the slow corner, under the
router's margins, at the stage named.

=======  ===================================================  ==============  =============================================
Layout   Change                                               Stage, slack    Cause of the miss
=======  ===================================================  ==============  =============================================
A        first layout: port cells from hold in every scene    tree, −0.480    ``out_tready`` trunk took a 0.92 ns delay cell
B        port cells from hold at the fast corner only         tree, −0.475    the same cell, needed by one short branch
C        port cells bounded by setup through the port         final, −0.020   hold cells on the rank comparators' inputs
D        ECO stage aims 0.05 ns above zero                    final, −0.003   routing of the repaired nets took 0.053 ns
E        ECO stage aims 0.1 ns above zero                     final, +0.068   met
=======  ===================================================  ==============  =============================================

Synthesis at 7.407 ns gave 23,730 cells, 110 fewer than release 1.1's
23,840 at 8.695 ns (worst ideal slack +0.427 ns there), with a worst ideal
slack of −0.812 ns on the density monitor's
balance adder and −0.40 ns on the stream inputs. Placement stood at 57.2%
of the fixed core, with −0.412 ns on the macro read paths, which the lead
had not yet moved.

In layout A the tree stage met every macro lead (1.461 to 1.505 ns at the
slow corner, against the least of 1.4 ns) and left −0.480 ns on
``out_tready`` to ``u_output.head[23]``. The port had taken
``sg13g2_dlygate4sd3_1``, 0.92 ns on the path, and hold repair had added
0.30 ns before the register. The lines below are from the stage's path
report.

.. code-block:: text

                          4.30    7.37 v input external delay
     1    0.01    0.03    0.01    7.38 v out_tready (in)
     3    0.02    0.16    0.92    8.29 v input13080/X (sg13g2_dlygate4sd3_1)
     4    0.02    0.17    0.25    8.54 ^ _21609_/Y (sg13g2_nor2b_2)
     ...
     1    0.00    0.04    0.30   10.05 ^ hold14316/X (sg13g2_dlygate4sd1_1)
                                 -0.48   slack (VIOLATED)

With the port's cell set to ``sg13g2_buf_1`` in a timing session on that
database, the worst hold through it was −0.150 ns in the shift mode at the
slow corner and −0.044 ns in the func mode at the fast corner, both on
``u_output.tail_valid``, a flop one gate from the port. The cell was chosen
for that branch and then delayed the pop logic of every other. Layout B
judged the ports on the fast corner only, as the plan says, and gave the
same cell, because the fast-corner need of that branch was 0.12 ns. 104 of
the 146 stream ports took ``sg13g2_dlygate4sd3_1`` in both layouts, as in
release 1.0, since the west data inputs need 0.2 to 0.3 ns at the fast
corner under the crosstalk allowance and have 0.9 to 1.5 ns of setup slack.

Layout C stops the choice at the largest cell that keeps setup through the
port above the tree stage's 0.05 ns margin, and hold repair pads each short
branch alone. ``cur_tvalid``, ``fwd_tvalid`` and ``out_tready`` then kept
``sg13g2_buf_1``, and the tree stage ended at +0.004 ns. Global routing
passed the 0.1 ns limit with repair, and detailed routing left −0.177 ns
(TNS −0.995 ns) on the rank comparators of ``g_colour[1].u_median``. Their
data inputs carry hold cells of up to 0.52 ns that hold repair added for
short paths into the same registers under the crosstalk allowance. The ECO
stage's one round of repair, aimed at zero, left one endpoint at
−0.020 ns. Sign-off's timing of layout C (``signoff run --only
slack,electrical,clocks,sdc``) gave +0.694 ns setup on ``out_tready`` to
``u_output.head[9]`` and +0.114 ns hold, with every item passed.

The ECO stage rewires the repaired nets after its repair, and in layout D
that took 0.053 ns back from a repair aimed at 0.05 ns. Layout E aims at
0.1 ns and meets every scene, and it is the grade's release layout. The
ECO stage's figures of layout E are given below, in ns.

==============  =============  ============  ===========  ==========
Scene           Setup before   Setup after   Hold before  Hold after
==============  =============  ============  ===========  ==========
func slow       −0.177         +0.068        +0.318       +0.318
func fast       +1.751         +1.747        +0.084       +0.084
shift slow      +3.454         +3.454        +0.204       +0.261
shift fast      +6.318         +6.318        +0.033       +0.072
capture slow    +3.834         +3.833        +0.314       +0.313
capture fast    +6.448         +6.448        +0.073       +0.089
==============  =============  ============  ===========  ==========

The macro leads of the release layout, from the tree stage's report, are
1.461 to 1.505 ns at the slow corner and 0.591 to 0.667 ns at the fast
corner in the func mode, the same in the test modes. The registers' mean
insertion is 2.93 ns at the slow corner against 2.32 ns in release 1.0,
because the tree builder makes the lead on the registers' branches.

Every change of a script that both grades run left releases 1.0 and 1.1 as
they were. Both were rebuilt twice in ``build`` while the grade was laid
out, after the grade settings and after the ECO margins, and ``make
release-checksums`` passed both times.

3  Release Run
==============

The release run was ``make signoff`` in a clean clone of commit 8a653c5,
with ``build`` a link to an empty cache folder, on a machine of 15 cores and
47 GB. It started at 15:00 and ended at 16:29, 1 h 28 min 26 s of wall time,
and passed every step. An earlier start of the same target at ee90dc1 was
cut off after about 85 minutes when the machine was shut down; no step had
failed by then. That attempt had run the grade's sign-off at ``-j 6`` beside the
other two and left about 5 GB of memory free, so 8a653c5 gives the grade's
sign-off ``-j 5``. No other build input changed. The steps, each with the
minutes it took, are these.

.. code-block:: text

   final              PASS 3 min
   release-signoff    PASS 56 min
   eco1               PASS 1 min
   release-checksums  PASS 0 min
   outline-table      PASS 3 min
   eco1-signoff       PASS 76 min
   release-checks     PASS 20 min
   eco1-checks        PASS 19 min
   eco1-checks-bad    PASS 5 min
   kit-drc            PASS 28 min
   eco1-kit-drc       PASS 28 min
   grade-final        PASS 5 min
   grade-signoff      PASS 78 min
   grade-checks       PASS 18 min
   grade-checks-bad   PASS 3 min
   grade-kit-drc      PASS 31 min

The steps took about half of run 07's times on this machine. The grade's
sign-off started at minute 11, once 25 GB had stayed free for five minutes,
and the three sign-off runs then ran side by side. ``release-checksums``
found the netlists and DEF of releases 1.0 and 1.1 equal to the checksums
of run 07, so both are the layouts that run 07 signed off. The grade's final
DEF, netlist and synthesized netlist had the same SHA-256 sums as the
layout E of section 2 (82b7f2a57fe3…, a97c9fd1ec69… and 8e6c9c3acd04…),
whose figures the record of sign-off figures holds.

The target was run once more, in a clean clone of commit a44bcef, which
adds this record, the documents and the README to 8a653c5. It started at
16:43 and ended after 1 h 36 min 13 s with every step passed and the same
three verdicts. The grade's sign-off, at 86 minutes, set the end. All
figures of the three sign-off runs equalled those of the first, the
checksums of releases 1.0 and 1.1 matched again, and the grade's final DEF,
netlist and synthesized netlist had the same SHA-256 sums as above.

4  Sign-off
===========

The three verdicts:

.. code-block:: text

   SIGNOFF PASS knapweed_dsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS knapweed_dsr-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS knapweed_dsr-135: 31 passed; not applicable: rebuilt, levels, faults

Lines of release 1.2's report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 620 s
   PASS  frozen       4 of 4 items passed, 1218 s
   PASS  lvs          10 of 10 items passed, 1635 s
   PASS  crossings    9 of 9 items passed, 3641 s
   PASS  slack        57 of 57 items passed, 4054 s
   PASS  bench        16 of 16 items passed, 4064 s
   PASS  power        4 of 4 items passed, 4094 s
   PASS  gatesim      24 of 24 items passed, 4124 s
   PASS  clocks       27 of 27 items passed, 4233 s
   PASS  sdc          30 of 30 items passed, 4234 s
   PASS  mutants      2 of 2 items passed, 4261 s
   PASS  ir           2 of 2 items passed, 4380 s
   PASS  drc          3 of 3 items passed, 4676 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The frozen check compared release 1.2's final DEF with release 1.1's and
found no change of ports, pins, pin order or outline. It counted 9,543
cells added, 9,177 removed, 15,282 resized and 24,368 moved, and 39,242
nets rerouted, which are not bounded for a new layout. The bench ran its
twelve runs on the patched RTL and at gate level on the grade's netlist with
``core_clk`` at 7.407 ns. The power check ran the workload at 7.408 ns, the
bench's period rounded to its time step, against the mode's 7.407 ns. The
record check compared the run's figures with the rows of
``runs/signoff.csv`` that a sign-off run of layout E wrote with
``--record`` (commit 67d91a9), all 17 items within tolerance.

5  Worst Paths
==============

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from sign-off's reports (``make worst-paths``), in
ns. Release 1.1's column is from the same run.

=======  =====  ==========  ==========  ===================================  ===============================================
Mode     Check  Release     Release     Path (release 1.2)                   Dominant stages (release 1.2)
                1.1         1.2
=======  =====  ==========  ==========  ===================================  ===============================================
func     setup  +1.2950     +0.6888     ``out_tready`` to                    ``nor2b_2`` 0.179, ``or2_2`` 0.171,
                                        ``u_output.head[9]``                 ``a22oi_1`` 0.166, 1.562 in 12 points
func     hold   +0.0931     +0.1135     ``u_config_sync.core_config[21]``    flop clock to Q 0.140, straight into the
                                        to ``u_sequencer.active_config``     next flop
                                        ``[21]``
shift    setup  +4.5946     +4.8256     ``hready`` to ``u_registers.``       port delay cell ``input13047`` 0.893, hold
                                        ``data_phase_address[7]``            delay cell ``hold14900`` 0.617, ``buf_1`` 0.440
shift    hold   +0.0931     +0.1135     as in func                           as in func
capture  setup  +4.5789     +4.8283     as in shift                          as in shift
capture  hold   +0.0786     +0.1135     as in func                           as in func
=======  =====  ==========  ==========  ===================================  ===============================================

The func setup path starts at ``out_tready`` with its 4.3 ns budget and
passes the port buffer ``sg13g2_buf_1`` that the tree stage chose for it
(section 2, layout C). In release 1.1 the same port carried a 0.660 ns delay
cell. The shift and capture setup paths are timed on the 20 ns scan clock
and were not optimized.

6  Slack by Path Group
======================

Sign-off's func endpoints of both releases, sorted by ``make path-groups``
from this run's folders, with the flow's own timing of the grade's final
database under the router's margins (``make path-groups-flow GRADE=135``)
beside them. Setup is at the slow corner and hold at the fast corner, in
ns. The plan's projection of release 1.1 to 7.407 ns is that of section 1.

===================  ==========  ===========  ==========  ==========  ==========  ==========
Group                Release     Release 1.1  Release     Release     Release     Release
                     1.1 setup   projected    1.2 setup   1.2 flow    1.1 hold    1.2 hold
                     8.695 ns    7.407 ns     sign-off    setup       sign-off    sign-off
===================  ==========  ===========  ==========  ==========  ==========  ==========
macro read           +1.963      +0.675       +1.198      +0.134      +1.756      +1.506
macro inputs         +2.525      +1.237       +1.750      +0.785      +0.107      +0.313
stall and enables    +3.719      +2.431       +2.556      +1.798      +0.348      +0.291
stream ports         +1.295      +0.007       +0.689      +0.101      +0.183      +0.242
AHB                  +4.674      +4.674       +5.008      +4.013      +0.142      +0.146
crossings, resets    +7.009      +5.721       +4.984      +4.368      none        none
internal             +2.348      +1.060       +1.393      +0.068      +0.093      +0.114
===================  ==========  ===========  ==========  ==========  ==========  ==========

Against the projection, the macro read paths gained 0.52 ns, as the lead
of about 1.5 ns in place of 1.0 ns was meant to give. The macro inputs came
out 0.51 ns better than projected as well, although the lead takes time
from them; their worst path, ``stage_3_read_address[10]`` to
``u_forward_3`` ``B_ADDR[8]``, was not compared path by path with release
1.1's. The stream ports gained 0.68 ns, where ``out_tready`` lost its
0.660 ns delay cell to ``sg13g2_buf_1``. The internal paths gained 0.33 ns
and the AHB paths, timed on ``fabric_clk``, 0.33 ns; neither was traced.
The crossings came out 0.74 ns below the projection, at +4.984 ns on
``config_holding[18]`` to ``core_config[18]``, which was not traced either.
Hold became better in the macro inputs, stream ports, AHB and internal
groups and worse in the macro read group (+1.506 ns) and in stall and
enables (+0.291 ns, 0.057 ns less).

The flow's setup figures sit 0.59 to 1.33 ns under sign-off's. As in
release 1.0 (run 06), most of the gap is the router's margins: late data
delays times 1.15 and a crosstalk allowance, which sign-off does not apply.
The internal group shows the widest gap, 1.33 ns, on the rank comparators,
whose long data paths give the factor the most delay to scale.

7  Macro Lead
=============

The clock tree stage's report gives the lead of each macro against the
registers of its scan group, 1.461 to 1.505 ns at the slow corner (the
least lead is 1.4 ns) and 0.591 to 0.667 ns at the fast corner, in the
func mode and alike in shift. The final stage's clock report of the routed
layout gives the macros a mean insertion of 1.304 ns at the slow corner
against 2.811 ns for the registers of group 1, a lead of 1.51 ns after
routing, and 0.572 against 1.213 ns (0.64 ns) at the fast corner. The own
clock measurement (with the derates) gives the registers a mean
``core_clk`` insertion of 2.910 ns at the slow corner, 1.816 ns typical and
1.214 ns fast, against 2.323 ns slow in release 1.1 in this run. Sign-off's worst macro read path is +1.198 ns
and its worst macro input hold +0.313 ns (section 6), so the lead leaves
margin on both sides.

8  Power and IR Drop at 135 MHz
===============================

===================================  ==============  ==============
Figure                               Release 1.1     Release 1.2
===================================  ==============  ==============
power, workload (sign-off, typ)      145.8 mW        171.2 mW
IR drop, sign-off, VDD and VSS       0.50%, 0.51%    0.59%, 0.61%
own IR, workload (simulated power)   144.0 mW        170.0 mW
own IR, workload at 1.25 x           0.90%, 0.88%    1.006%, 1.017%
own IR, shift (simulated power)      27.5 mW         27.8 mW
own IR, shift at 1.25 x              0.27%, 0.27%    0.259%, 0.254%
===================================  ==============  ==============

Power rose by 17%, close to the ratio of the clock rates (17.4%). The
macros draw 118.0 of the 170.0 mW of the own workload estimate. The own IR
checks simulated the workload on the grade's netlist with ``core_clk`` at
7.407 ns and the shift load at 50 MHz, and the worst drop of both rails sat
on the clock tree near the middle of the northern band. Sign-off's drop is
at the load with its six supply points, limit 1.6%. The release 1.1 figures
of the own checks are run 07's and its sign-off figures this run's.

9  Own Checks
=============

``make grade-checks`` ran the project's own checks on the grade's final
layout, and ``make grade-checks-bad`` saw each of them fail on its bad
input (moved tap, stagger, capture, chains, hold share, clocks, IR and a
netlist with two chain flops swapped). Lines of the checks:

.. code-block:: text

   check-taps: PASS (signoff/knapweed_dsr_135.toml against build/knapweed_dsr_135/final.def)
   minimum     4.201 ns, slow corner with max RC, group 0 to group 1, limit 2.00 ns
   worst       -0.187 ns from the overall mean, slow corner with max RC, group 1, limit 0.300 ns
   spread      1 flops (249 to 250), limit 10
   share       4.76 % of cell area, limit 8.0 %
   ir_workload 170.0 mW: VDD 1.006 %, VSS 1.017 % at 1.25 times, limit 2.00 %
   ir_shift    27.8 mW: VDD 0.259 %, VSS 0.254 % at 1.25 times, limit 2.00 %
   PASS observe  3758 of 3991 flops change in some capture as predicted (94.2%), floor 90%
   scan-sim: PASS
   reset-x: PASS (patched RTL and the grade's netlist, 7073 samples, 0 wrong)
   placed  PASS utilization      57.2% of the core (56% within 2 points)
   final   info utilization      58.6% of the core
   kit-drc: PASS 0 markers, 37 rule tables

The scan simulation traced the 16 chains of the new layout from its netlist
(249 to 250 flops each), loaded, captured nine times and unloaded through
all of them. The hold-buffer share counts every cell that any of its rules
takes for a hold cell, 4.76%, where the flow's count of cells named by hold
repair gives 3.93%. The stagger between the groups' shift edges is 4.20 ns
at worst, against 4.39 ns in release 1.1, because the longer register
branches spread the groups' arrivals. Capture alignment is worst on
group 1, 0.187 ns early, against 0.116 ns in release 1.1. The floorplan
checks passed on the placed and the final database. The kit's DRC deck (37
rule tables, extra rules and density left out) found no marker in the GDS
with the SRAM layouts inside.

10  Hand-off of Release 1.2
===========================

``make grade-handoff``, run after the release run in the same checkout,
wrote every view of the grade into ``build/knapweed_dsr_135/handoff`` and
read each back in 35 s: GDS, LEF, Liberty slow and fast (each written in a
session of its own), both netlists, SPEF at min and max RC, SDC of the
three modes and both IR reports. Both netlists are equivalent to the final
netlist. The abstract has the 286 pins and the outline of release 1.1, and
its obstructions are those of the new routing. The written functional SDC
has ``core_clk`` at 7.4070 ns. The model check compared 1,166 values of
each corner's model with the netlist's timing:

.. code-block:: text

   largest slow: -4.5 ps at out_tdata[28] core_clk delay_late fall, 0 of 1166 values missing or over 10 ps, PASS
   largest fast: 1.9 ps at hwdata[1] fabric_clk setup rise, 0 of 1166 values missing or over 10 ps, PASS

11  Not Run or Open
===================

- CI, ``.ci/run`` in a fresh clone of 8a653c5 with an empty ``HOME``,
  passed in 7 min 18 s on the same machine, beside the grade's hand-off
  and path-group sessions, and again at 3d2918b, alone, in 7 min 32 s.
- The release run is at commit 8a653c5 and was repeated at a44bcef. The
  commits after 8a653c5 change only the README, the documents and this
  record, which no build step reads.
- The grade's IR check at 1.25 times the load used the workload simulated
  at 7.407 ns on the final netlist. Its power and drop are estimates of the
  static drop with the analysis's source points, not a dynamic analysis.
- The read-back of the written SDC does not check the period. It was read
  here by hand from the file.
- The timing models cover the func mode only, as in release 1.1.
- The ID is the same in both grades, so software cannot tell them apart
  from the block.
- The utilization band is checked on the placed design, 57.2%. After the
  tree and repair the grade's routed layout stands at 58.6%, 0.2 points
  above release 1.1's.
- The macro lead has a floor in the clock tree stage but no ceiling; the
  macro inputs are held by timing alone (section 6: +1.750 ns setup,
  +0.313 ns hold at sign-off).
- The ECO stage makes one round of repair. Layout E needed it to aim
  0.1 ns above zero because rerouting the repaired nets took back about
  0.05 ns.
- The sign-off bench still leaves bit 21 of the flag count as a mutant,
  caught by ``make bench-flooded``, and the patched bench's ``test=sinks``
  checks latency on no pixel, as in release 1.1.
