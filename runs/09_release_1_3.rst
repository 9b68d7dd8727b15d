.. ============================================================================
.. 09_release_1_3.rst : the grade with spare islands and four sign-offs
.. ============================================================================

================
09  Release 1.3
================

Release 1.3 is release 1.2's netlist laid out again with 63 islands of spare
cells and a metal-only ECO stage (Knapweed-DSR Specification, section 13).
This record gives the layouts that settled the islands, the trial change,
and the release run, ``make signoff`` in a clean checkout, which signed off
releases 1.0 to 1.3.

1  Layouts of Release 1.3
=========================

Each layout ran ``make GRADE=135 SPARES=1 final`` with release 1.2's
netlist, copied, and the grade's settings of release 1.2. The slack is the
flow's worst func setup slack at the slow corner under the router's margins
after the finishing stage.

=======  ===============================================  ========  ===================================================
Layout   Change                                           Slack     Result
=======  ===============================================  ========  ===================================================
A        62 islands: grid, 7 mouths, slot row, 3 units    +0.079    a routed repeater 164.8 um from an island
B        a mouth island where the N2 channel opens into   +0.086    sign-off's netlist reader refused the layout
         the east slot of row S2
C        tie cells named apart from their tie nets        +0.086    SIGNOFF PASS, 30 passed
=======  ===============================================  ========  ===================================================

Layout A placed at 57.5% and routed with no overflow, no router violation
and no antenna. Its spare check on the final database failed coverage:
``load_slew13125``, a repair buffer at (1596.0, 782.5) um in the west end of
the east slot, stood 164.8 um from the slot's first grid island. The slot
opens to the channel between the N2 macros there, so layout B puts a mouth
island at that opening, as at the band mouths. Its largest distance fell to
128.5 um.

Layout B's sign-off stopped in every check that reads the netlist::

    ERROR rtl          0 of 1 items passed, 12 s
        error run: yosys exited with 1: .../final.v:135980: ERROR: Cannot add cell `\spare_grid_a_0_00_high'
        because a signal with the same name was already created

Each tie cell had the name of the net that it drives. Layout C names the
ties ``tielo_N`` and ``tiehi_0`` and keeps the nets ``low_N`` and ``high``.
Its timing and cells equal layout B's. Sign-off of layout C, with
``--record``, gave SIGNOFF PASS with 30 checks passed, and its final DEF and
netlist are those that the release run rebuilt (sha256 f1995d6cd7f4… and
25a78d56f850…).

The flow's stages on layout C are given below, in ns, under the router's
margins.

==================  ==========  ==========  ==============================================
Stage               Setup       Hold        Notes
==================  ==========  ==========  ==============================================
global placement    −0.399      n/a         ideal clocks, 28,085 cells
detailed placement  −0.414      n/a         31,428 cells, 1,134 of them spares, 57.5%
clock tree          +0.000      −0.112      hold in shift at the fast corner, repaired later
global route        −0.106      +0.271      overflow 0
ECO stage           +0.087      +0.063      527 hold cells, 36 resized, 1,100 nets rerouted
final               +0.086      +0.063      59.2%, router violations 0, antennas 0
==================  ==========  ==========  ==============================================

2  Release Run
==============

``make signoff`` ran in a clean clone of the repository with its own build
folder, started at 20:37 on commit 6848179. At 20:58, before any step had
read the file, the clone was fast-forwarded to 1e112a1, whose only change
is release 1.3's rows in ``runs/signoff.csv`` from the sign-off of layout C,
so the run is that of 1e112a1. It took 1 h 46 min 15 s of wall time, and
every step passed. The steps are given below with their start and minutes.

==================  =======  =======  ==================  =======  =======
Step                Start    Minutes  Step                Start    Minutes
==================  =======  =======  ==================  =======  =======
final               20:37    3        grade-final         20:37    6
release-signoff     20:40    46       release-checksums   20:43    0
eco1                20:40    1        grade-signoff       21:26    57
outline-table       20:42    3        grade-checks        21:14    12
eco1-signoff        20:49    55       grade-checks-bad    21:26    3
release-checks      20:40    16       grade-kit-drc       21:01    21
eco1-checks         20:57    13       spares-final        20:43    11
eco1-checks-bad     21:09    5        eco-metal-trial     20:54    1
kit-drc             20:40    21       spares-signoff      21:30    51
eco1-kit-drc        20:42    21       spares-checks       21:29    10
                                      spares-checks-bad   21:39    3
                                      spares-kit-drc      21:03    22
==================  =======  =======  ==================  =======  =======

The checksum step found the netlists and DEF of releases 1.0, 1.1 and 1.2
equal to ``runs/release_checksums.sha256``, release 1.2's full sums
included, and their GDS equal to ``runs/release_gds_zeroed.sha256`` with
the time stamps zeroed. Its bad case passed a copy with new time stamps and
failed one with a vertex moved by one database unit. Release 1.3's final
DEF and netlist came out equal to layout C's. The fourth sign-off started
at 21:30, once release 1.0's had ended and 25 GB had stayed free for five
minutes, so the run took 18 minutes longer than run 08 with one more
release.

3  Sign-off
===========

Each release gave SIGNOFF PASS in func, shift and capture, as below.

==========  ========================  =========================================  ===========
Release     Configuration             Verdict                                    Minutes
==========  ========================  =========================================  ===========
1.0         ``knapweed_dsr``          PASS, 30 passed (frozen, rebuilt,          46
                                      levels and faults N/A)
1.1         ``knapweed_dsr-eco1``     PASS, 31 passed                            55
1.2         ``knapweed_dsr-135``      PASS, 31 passed                            57
1.3         ``knapweed_dsr-spares``   PASS, 31 passed, record 17 of 17 items     51
==========  ========================  =========================================  ===========

Release 1.3's figures were setup +0.6073 ns and hold +0.1101 ns over every
mode and corner, 171.7 mW on the workload, IR drop 0.60% on VDD and 0.58%
on VSS, 577,534 um² of cells and 2,190,610 um of wire. Its frozen check
found no change to release 1.2's ports, pins, pin order or outline, with
4,660 cells added, 2,948 removed and 21,013 moved in the new layout.

4  Worst Paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, from release 1.3's sign-off folder (``make
worst-paths``), are these, in ns.

=======  ======  ========  ==========================================================
Mode     Check   Slack     Path
=======  ======  ========  ==========================================================
func     setup   +0.6073   ``out_tready`` to ``u_output.head[3]``
func     hold    +0.1101   ``u_filter.sample_q[177]`` to ``u_filter.lower_q[7]`` (scan data)
shift    setup   +4.1818   ``hwdata[3]`` to ``u_registers.config_out[58]``
shift    hold    +0.1101   as in func, on ``scan_clk_2``
capture  setup   +4.3435   ``hwdata[3]`` to ``u_registers.config_out[58]``
capture  hold    +0.1101   as in func, on ``scan_clk_0``
=======  ======  ========  ==========================================================

5  Slack by Path Group
======================

Worst slack by path group in the func mode, setup at the slow corner and
hold at the fast corner, from sign-off (``make path-groups``) and from the
flow's own timing of the final database under the router's margins (``make
path-groups-flow``), in ns. Release 1.2's column is run 08's sign-off.

====================  ============  ============  ============  ============  ============
Group                 Setup 1.2     Setup 1.3     Flow setup    Hold 1.2      Hold 1.3
                      sign-off      sign-off      1.3           sign-off      sign-off
====================  ============  ============  ============  ============  ============
macro read            +1.198        +1.151        +0.093        +1.506        +1.522
macro inputs          +1.750        +1.501        +0.727        +0.313        +0.320
stall and enables     +2.556        +2.259        +1.428        +0.291        +0.384
stream ports          +0.689        +0.607        +0.086        +0.242        +0.201
AHB                   +5.008        +4.497        +3.458        +0.146        +0.148
crossings and resets  +4.984        +4.777        +4.067        n/a           n/a
internal              +1.393        +1.310        +0.126        +0.114        +0.110
====================  ============  ============  ============  ============  ============

Every group has less setup slack than in release 1.2, by 0.05 to 0.51 ns,
on a new placement with a tree about 0.4 ns deeper. No path was traced to
an island. The path-group script had to follow a macro clock up more
than 8 repeaters to its registers on this tree, so its limit is now 16;
release 1.2's table is the same with either limit.

6  Spare Islands
================

The spare check on the final database (``make check-spares``) gave these
figures.

=================================  ==========================================================
Item                               Result
=================================  ==========================================================
islands                            63, each of 18 cells as planned, ties 8/8/8/1 loads
list                               1,134 cells stand as listed, no other cell drives nothing
coverage, straight line            128.5 um worst of 34,244 logic cells (limit 150)
coverage, along the axes           181.4 um outside the channels, 301.1 um in them
channel cells                      419, up to 242.4 um from an island in a straight line
clock leaves with room             every island has one on each tree; the nearest core_clk
                                   leaf is up to 1,014.7 um away along the axes (band A)
spare cells in cell area           12,117 um², 2.10% of the cell area, in no hold rule
=================================  ==========================================================

Sign-off needs no entry for the spares, and its items on layout C say this
of them. Structure found no unlisted constant output, unread input or
undriven pin, so the tied inputs and open outputs of the islands raise
nothing. The constrained item counts 0 register clock pins without a clock
and 0 registers clocked in no mode, and the clocks item counts 4,013 clock
pins on the trees, as run 08 counted on release 1.2's layout, so neither
counts the 63 tied spare flops. Equivalence proved 3,991 of 3,991
registers against the synthesized netlist, which holds no spare, so the
spare flops are not among them. LVS compared 158,110 instances, the spares
included, with no open or short.

The stage check ran after every stage from detailed placement on, and the
flow's constraint checks set aside exactly the 63 spare flops' clock pins in
every mode. The bad cases of a removed and a moved spare, a dropped island,
an overloaded tie and a missing tree each failed their item.

7  Metal-only Trial
===================

``make GRADE=135 SPARES=1 eco-metal-trial`` changed the version field of
``ID`` from 0x02 to 0x13 (0x4B44_0212 to 0x4B44_1312) on a copy of the
layout, with the XOR2, NOR2 and inverter of the register file's island.

=================================  ==========================================================
Item                               Result
=================================  ==========================================================
pin changes, spares, new nets      10, 3, 3
nets rerouted                      9, all touched; 0 other nets changed
wire added                         258.6 um (touched nets 1,487.1 um)
router violations, antennas        0, 0
time                               7 s in the stage, 79 s with the GDS, reads and frozen check
slack of the changed paths         hrdata[8] +2.860 setup (slow), +0.416 hold (fast);
                                   hrdata[12] +4.361 setup, +0.416 hold (router's timer)
AHB reads                          each netlist reads its own ID and fails on the other's
                                   at ID alone; two other registers read the same
frozen check, base layers kept     PASS 5 of 5, 0 changes in base layers, ports, pins,
                                   pin order and outline; 9 nets rerouted
=================================  ==========================================================

``make eco-metal-bad`` stopped before routing on the moved spare and the
added buffer and wrote no layout, and ``make eco-metal-reuse-bad`` refused
an input of the XOR2 that the trial had put to use. The trial's new wires
reach the ports' hold buffers in the south channel, about 420 um from the
island, which costs the XOR2's path 1.48 ns of its 11 ns budget.

8  Power and IR Drop
====================

The power and IR figures of release 1.3 are given below beside release
1.2's of run 08.

===================================  ===============  ===============
Figure                               Release 1.2      Release 1.3
===================================  ===============  ===============
sign-off power, workload             171.2 mW         171.7 mW
sign-off IR drop, VDD and VSS        0.59%, 0.61%     0.60%, 0.58%
own IR, workload at 1.25 x           1.006%, 1.017%   1.036%, 1.024%
own IR, shift at 1.25 x              0.259%, 0.254%   0.291%, 0.260%
===================================  ===============  ===============

9  Own Checks
=============

The own checks ran on release 1.3's layout in the release run
(``spares-checks`` and ``spares-checks-bad``), and every bad case failed as
it must. Their figures are given below.

===================================  ==========================================================
Check                                Release 1.3
===================================  ==========================================================
chains (scan simulation)             16 chains of 249 to 250 flops traced and shifted; 3,768 of
                                     3,991 chain flops observed (94.4%), the 63 spare flops not
                                     counted
reset check, RTL and netlist         0 wrong of 7,073 samples
stagger in shift                     3.961 ns worst, group 0 to 1 (limit 2 ns)
capture alignment                    229 ps worst, group 1 (limit 300 ps)
hold-buffer share                    5.84% any rule, 5.01% named by repair (limit 8%); the
                                     spares, 2.10%, in no rule
constraint check, three modes        passes with the 63 listed spare flops set aside
taps, floorplan (placed and final)   pass
spare check, placed and final        pass, as in section 6
kit DRC, SRAM layouts inside         0 markers in 37 tables
===================================  ==========================================================

10  Hand-off of Release 1.3
===========================

``make spares-handoff``, run in the release run's checkout and build folder
once the run had ended, wrote and read back every view of release 1.3 in
45 s, the spare list and its map beside them. The six timing models (func,
shift and capture at the slow and fast corners) lie within 4.7 ps of the
netlist's timing, against the bar of 10 ps, with the writer's late margin
taken off as the integration notes, section 8.1, describe. The read-back
checked the period and waveform of every clock in the three written
constraint files, two in func, four in shift and one in capture, with
``core_clk`` at 7.407 ns, and
``make spares-handoff-bad`` failed on the spoiled abstract and the spoiled
model.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed at
c74c90d in 6 min 10 s, release 1.3's flow through detailed placement, its
spare check with the bad cases and the early sign-off of its constraints
included.

11  Not Run or Open
===================

The points below were not run, or stay open.

- The metal-only stage judges no timing, and the trial was judged by the
  frozen check and the AHB reads alone, with its slack from the router's
  timer. A real change needs a full sign-off of its layout, with an RTL
  patch for equivalence (Knapweed-DSR Design Review, rows U3 and U8). The
  hand-off target was not run on the trial's layout.
- Along the axes, an ECO wire may run 181 um from an island to a logic
  cell, or 301 um in a channel, and the nearest core_clk leaf with room for
  a spare flop is up to about 1 mm from an island in band A (rows U1 and
  U2). A spare flop put to use is in no chain and needs a reset wire (U5).
- A design pin moved onto a spare tie net with room is not caught by the
  stage check (U10), and nets of other cells that the router changes in a
  metal-only change are counted, not judged (U9).
- The capture alignment of release 1.3 is 229 ps against the bar of 300 ps,
  71 ps left, against 113 ps in release 1.2.
- The sign-off bench leaves the mutant of bit 21 of the flag count, which
  ``make bench-flooded`` catches, and the patched bench checks no latency
  in ``test=sinks``, as in run 08.
- The model check takes the writer's late margin off by a rule inferred
  from the models, and the arc from ``fabric_rst_n`` to ``hreadyout`` is
  still read between table points.
- ``make eco1-spares-bad`` was added after the release commit and ran by
  hand (it fails as it must); it is in no lane of this release run.
