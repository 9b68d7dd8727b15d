.. ============================================================================
.. 10_release_1_4.rst : the grade's own ID by a metal-only change
.. ============================================================================

================
10  Release 1.4
================

Release 1.4 is release 1.3's routed layout with one metal-only change, which
makes the 135 MHz grade read ``ID`` as 0x4B44_1212 (Knapweed-DSR
Specification, section 14). This record gives the change and its stage,
the sign-off of the layout that was recorded, and the release run, ``make
signoff`` in a clean checkout, which signed off releases 1.0 to 1.4.

1  Change
=========

The grade ID patch sets ``ID_GRADE`` to 1 and ``ID_REVISION`` to 2 in a copy
of release 1.1's patched sources. Synthesis of that copy at 7.407 ns gave
23,802 cells, and the changed-endpoint comparison with release 1.2's
netlist listed ``hrdata[12]`` alone (``make eco2-endpoints``). Its bad case,
a copy with ``hrdata[13]`` inverted, failed on exactly that point.

Bit 30 of the read data is set by ``ID`` alone and bit 12 of the old ``ID``
is 0, so the new bit 12 is the old bit 12 XOR bit 30. The change list
``eco/grade_id/changes.txt`` takes both at the port side, where no touched
net has Metal5 wires, and uses the XOR2 of island ``mouth_b_0``, which
stands at the top of the channel that leads to the AHB ports.

============================  ==============================================
Item                          Value
============================  ==============================================
function checks               4 (two port chains, two pins), all held
pin changes                   4: the XOR2's A, B and X, and ``output12869/A``
spare used                    ``spare_mouth_b_0_xor2_0`` (sg13g2_xor2_1)
nets touched                  4: ``eco_id_bit_12`` (new), ``net12865``,
                              ``net17850``, ``spare_mouth_b_0_low_0``
nets held as special wiring   35,811
touched nets' wire            873.4 um on Metal2 to Metal4
wire added                    810 um (sign-off's wire length, 2,191,420 um
                              against release 1.3's 2,190,610 um)
router violations, antennas   0, 0
other nets changed            0 of 35,811 (net-by-net DEF comparison)
stage time                    4.6 s scratch session, about 20 s with the
                              splice, final session and comparison
============================  ==============================================

Before the change the touched nets ran on Metal2 and Metal3 alone, and after
it on Metal2 to Metal4. The per-layer comparison of release 1.3's and
release 1.4's GDS (``make eco2-masks``, 209 s, 1.4 GB) found these layers
changed, in um² of XOR area:

=========  ========  =========  ========  =========  ========
Via1       Metal2    Via2       Metal3    Via3       Metal4
=========  ========  =========  ========  =========  ========
0.127      6.637     0.758      48.137    0.361      129.818
=========  ========  =========  ========  =========  ========

Metal1 drew one more shape but its merged mask is unchanged, since each new
Via1's pad lies inside a cell pin. Via4, Metal5, TopVia1, TopMetal1 and
every base layer have no difference, and the GDS has no TopVia2 or
TopMetal2. The masks to re-spin are therefore Via1, Metal2, Via2, Metal3,
Via3 and Metal4, and the mask list check found them to cover every layer
that the touched nets were routed on and none that sign-off's frozen table
holds.

2  Changed Paths
================

The stage times every load pin of the touched nets in each mode at both
corners, on extracted wires with propagated clocks, under the router's
margins of 0.03 ns. The paths to ``hrdata[12]`` and ``hrdata[30]`` before
and after the change are given below, in ns of slack.

=========  ==========  ===========  ===========  ===========  ===========
Mode       Check       hrdata[12]   hrdata[12]   hrdata[30]   hrdata[30]
                       1.3          1.4          1.3          1.4
=========  ==========  ===========  ===========  ===========  ===========
func       setup slow  +4.622       +2.850       +5.307       +4.841
func       hold fast   +0.395       +0.363       +0.472       +0.476
shift      setup slow  +4.024       +2.222       +4.715       +4.240
shift      hold fast   +0.228       +0.196       +0.306       +0.310
capture    setup slow  +4.281       +2.616       +4.958       +4.517
capture    hold fast   +0.273       +0.241       +0.350       +0.355
=========  ==========  ===========  ===========  ===========  ===========

The new wires cost ``hrdata[12]`` 1.77 to 1.80 ns of setup slack, and its
hold falls by 32 ps, because its fastest path now comes from the address
decode through the XOR2's B input rather than through the read
multiplexer. No changed path came within 0.16 ns of the margins.

3  Sign-off of the Recorded Layout
==================================

``signoff run signoff/knapweed_dsr_eco2.toml -j 8 --record`` on the layout
built at commit 9b4494a gave SIGNOFF PASS with 30 checks passed in 42 min
(record, rebuilt, levels and faults N/A), and its 15 figures went into
``runs/signoff.csv`` (commit bdf3cfe). A first run on that layout failed
its frozen check on Metal1::

    FAIL  frozen       11 of 12 items passed, 462 s
        fail layer/Metal1: 4 changes: eco_id_bit_12 (Via1_YY new at 808.435 257.88), ...

The check counts each new Via1's pad as a Metal1 change, while the mask
comparison finds the Metal1 mask unchanged, so Metal1 left the frozen
table's held layers. The release run rebuilt the same DEF and netlist
(sha256 667d28ba287c… and 788150532b83…).

4  Release Run
==============

``make signoff`` ran in a clean clone of the repository at commit bdf3cfe
with its own build folder, started at 00:47. It took 2 h 2 min 7 s of wall
time, and all 30 steps passed. The steps are given below with their start
and minutes.

==================  =======  =======  ==================  =======  =======
Step                Start    Minutes  Step                Start    Minutes
==================  =======  =======  ==================  =======  =======
final               00:47    3        grade-final         00:47    5
release-signoff     00:50    41       release-checksums   00:52    0
eco1                00:51    1        grade-signoff       01:32    56
outline-table       00:52    3        grade-checks        01:27    12
eco1-signoff        00:54    54       grade-checks-bad    01:38    4
release-checks      00:51    17       grade-kit-drc       01:14    21
eco1-checks         01:08    15       spares-final        00:52    12
eco1-checks-bad     01:22    4        spares-checksums    01:04    0
kit-drc             00:51    23       eco-metal-trial     01:04    2
eco1-kit-drc        00:52    22       spares-signoff      01:52    56
mask-changes-bad    01:35    14       spares-checks       01:42    11
eco2                01:04    5        spares-checks-bad   01:53    3
eco2-signoff        01:48    61       spares-kit-drc      01:14    21
eco2-checks         01:57    13       eco2-bench-release  02:13    17
eco2-checks-bad     02:09    4        eco2-kit-drc        01:35    20
==================  =======  =======  ==================  =======  =======

The checksum steps found the netlists and DEF of releases 1.0 to 1.2 equal
to ``runs/release_checksums.sha256`` and their GDS equal to
``runs/release_gds_zeroed.sha256`` with the time stamps zeroed, and then
release 1.3's rebuilt netlist, DEF and zeroed GDS equal to run 09's sums.
Release 1.4's stage started only after both. Its final DEF and netlist came
out equal to the recorded layout's, and its changed-endpoint list, stage
report, net comparison, mask list and changed-path slacks equal those of
sections 1 and 2.

Release 1.4's sign-off started at 01:48, when release 1.1's had ended and
only the grade's was running. Release 1.3's started at 01:52 beside those
two, once 25 GB had stayed available for five minutes. The memory sampled
each minute fell to 6 GB available at 02:24 to 02:26, while the three
sign-offs, ``eco2-bench-release`` and the own checks ran together, and never
lower.

5  Sign-off
===========

Each release gave SIGNOFF PASS in func, shift and capture, as below.

==========  ========================  =========================================  ===========
Release     Configuration             Verdict                                    Minutes
==========  ========================  =========================================  ===========
1.0         ``knapweed_dsr``          PASS, 30 passed (frozen, rebuilt,          41
                                      levels and faults N/A)
1.1         ``knapweed_dsr-eco1``     PASS, 31 passed                            54
1.2         ``knapweed_dsr-135``      PASS, 31 passed                            56
1.3         ``knapweed_dsr-spares``   PASS, 31 passed, record 17 of 17 items     56
1.4         ``knapweed_dsr-eco2``     PASS, 31 passed, record 17 of 17 items     61
==========  ========================  =========================================  ===========

Release 1.4's figures were setup +0.6073 ns and hold +0.1101 ns over every
mode and corner, 171.7 mW on the workload, IR drop 0.60%, 577,534 um² of
cells and 2,191,423 um of wire. Equivalence proved its netlist against the
patched RTL's synthesized netlist, 73 of 73 outputs (scan outputs left out)
and 3,991 of 3,991 registers. Its frozen check against release 1.3's final DEF passed 11 of 11 items, with
base layers, ports, pins, pin order, outline and the layers Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, and its goals gave
cells added, removed, resized and moved 0 and nets rerouted 4 (bound 4).

6  Worst Paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, from release 1.4's sign-off folder (``make
worst-paths``), are given below beside release 1.3's of this run, in ns.

=======  ======  ========  ========  ============================================================
Mode     Check   1.3       1.4       Path
=======  ======  ========  ========  ============================================================
func     setup   +0.6073   +0.6073   ``out_tready`` to ``u_output.head[3]``
func     hold    +0.1101   +0.1101   ``u_filter.sample_q[177]`` to ``u_filter.lower_q[7]`` (scan data)
shift    setup   +4.1818   +4.1330   ``hwdata[3]`` to ``u_registers.config_out[58]``
shift    hold    +0.1101   +0.1101   as in func, on ``scan_clk_2``
capture  setup   +4.3435   +4.2947   ``hwdata[3]`` to ``u_registers.config_out[58]``
capture  hold    +0.1101   +0.1101   as in func, on ``scan_clk_0``
=======  ======  ========  ========  ============================================================

The shift and capture setup paths lost 49 ps. The output net of
``hwdata[3]``'s input cell ``input12837`` runs in the same channel as the
new wires, and its load rose from 13.6 to 20.3 fF with their coupling, so
the cell and the next buffer took 49 ps longer. No other worst path moved.

7  Bench
========

Release 1.4's bench patch expects 0x4B44_1212 and restores the latency
check of ``test=sinks`` with a last phase whose sink drops ready only while
no beat is offered: 256 of 256 pixels checked, worst 81 cycles against the
bound of 83. The bench keeps its twelve runs. Sign-off's bench item passed
16 of 16 items on the patched RTL, its gate-level item 24 of 24 on the
synthesized and the final netlists, and its mutant item killed 30 of 30
mutants (one proved equal), leaving the survivor of bit 21 of the flag
count as in every release since 1.1.

``make eco2-bench-release`` ran the same gate-level item on release 1.3's
final netlist. It failed in one run on the final netlist from each of the
four starts, ``test=resets`` with ``ID (000) reads 4b440212, expected
4b441212``, and nowhere else; every run on the patched netlist passed.
``make bench-flooded`` passed on the patched RTL, 2,104,960 pixels flagged
of 2,104,960.

8  Own Checks
=============

The own checks ran on release 1.4's layout in the release run
(``eco2-checks`` and ``eco2-checks-bad``), and every bad case failed as it
must, the stage's five, the mask list's and the sign-off's start check
included. Their figures are those of release 1.3, since no cell or clock
wire moved.

===================================  ==========================================================
Check                                Release 1.4
===================================  ==========================================================
chains (scan simulation)             16 chains of 249 to 250 flops traced and shifted; 3,768 of
                                     3,991 chain flops observed (94.4%)
reset check, RTL and netlist         0 wrong of 7,073 samples
stagger in shift                     3.961 ns worst, group 0 to 1 (limit 2 ns)
capture alignment                    229 ps worst, group 1 (limit 300 ps)
hold-buffer share                    5.84% (limit 8%)
IR drop at 1.25 x, workload          1.036% VDD, 1.024% VSS (170.0 mW, 7.407 ns)
IR drop at 1.25 x, shift             0.291% VDD, 0.260% VSS (28.1 mW, 50 MHz)
taps, floorplan (placed and final)   pass; utilization 57.5% placed
spare check, final                   1,134 cells as listed, the XOR2 of mouth_b_0 in use;
                                     coverage 128.5 um (limit 150)
kit DRC, SRAM layouts inside         0 markers in 37 tables
===================================  ==========================================================

9  Hand-off of Release 1.4
==========================

``make eco2-handoff``, run in the release run's checkout and build folder
once the run had ended, wrote and read back every view of release 1.4 in
44 s, with the spare list as it now stands (the XOR2 of ``mouth_b_0`` in
use), its map and the list of masks to re-spin. The six timing models lie
within 4.7 ps of the netlist's timing (bar 10 ps), both hand-off netlists
were proved equal to the final netlist, and the read-back checked every
clock's period in the three constraint files. ``make eco2-handoff-bad``
failed on the spoiled abstract and the spoiled model.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed at
9b4494a in 7 min 23 s, with release 1.4's design and bench items, the
equivalence of its synthesized netlist with its RTL and its
changed-endpoint list with the bad case.

10  Not Run or Open
===================

The points below were not run, or stay open.

- The gate let release 1.3's sign-off start beside two others once memory
  had stayed calm, and with ``eco2-bench-release`` and ``mask-changes-bad``
  outside the gate the machine fell to 6 GB available. Counting those two
  steps, or dropping the calm rule for the late sign-offs, would keep a
  margin at the cost of about half an hour (review rows V5 and W9).
- The mask comparison does not compare top-cell names (W8), and the
  stage's timing-only run of release 1.3 was not held to the finishing
  stage's timing of the same path.
- ``eco2-signoff`` refuses a start folder other than release 1.3's, but
  the frozen table's start stays a fixed path.
- Open as in run 09 and not changed by a metal-only release: the nearest
  free core clock leaf up to about 1 mm from a band A island and ECO wires
  along the axes up to 181 um, 301 um in a channel (U1, U2), a used spare
  flop outside the chains (U5), islands without delay cells or strong
  buffers (U12), and 71 ps left of the capture alignment bar.
- The sign-off bench leaves the mutant of bit 21 of the flag count, which
  ``make bench-flooded`` catches.
