.. ============================================================================
.. 16_release_2_0_release.rst : release run of releases 1.0 to 1.4 and 2.0
.. ============================================================================

===========================
16  Release 2.0 Release Run
===========================

``make signoff`` ran in a clean clone of the repository at commit 35be45d,
with its own empty build folder, from 09:43 to 12:20. It built releases 1.0
to 1.4 and 2.0 from their committed sources, signed each off, and ran each
release's own checks, bad cases and kit DRC. 37 of its 38 steps passed;
release 2.0's kit DRC failed on a fault of the project's own DRC summary,
which commit de2da1b fixed. That step and its bad cases were then run
again in the same checkout and build folder at de2da1b, and passed. No
complete ``make signoff`` has yet run at de2da1b or later: this run is not
the single clean release run that the release asks for, and one is still to
be made.

1  Steps
========

The run took 2 h 36 min of wall time (156 min 22 s). The steps are given
below with their start and minutes, in the order that they started.

=======================  =======  =======  =======================  =======  =======
Step                     Start    Minutes  Step                     Start    Minutes
=======================  =======  =======  =======================  =======  =======
line-store-test          09:43    0        eco2-kit-drc             10:30    18
final                    09:43    3        release-checks           10:30    12
grade-final              09:43    4        eco1-checks              10:41    11
single-port-final        09:43    4        eco2-signoff             10:42    48
release-signoff          09:46    41       single-port-eco-trial    10:45    5
eco1                     09:46    1        single-port-kit-drc      10:48    18, FAIL
outline-table            09:47    3        eco1-checks-bad          10:52    3
eco1-kit-drc             09:47    21       grade-checks             10:55    10
single-port-signoff      09:47    55       grade-checks-bad         11:05    3
release-checksums        09:48    0        spares-checks            11:08    10
kit-drc                  09:48    21       spares-checks-bad        11:18    3
spares-final             09:48    10       grade-signoff            11:19    52
spares-checksums         09:58    0        eco2-checks              11:21    10
eco-metal-trial          09:58    1        spares-signoff           11:30    49
eco2                     10:00    5        eco2-checks-bad          11:31    3
eco2-checksums           10:04    0        eco2-bench-release       11:34    11
spares-kit-drc           10:09    21       single-port-checks       11:46    15
grade-kit-drc            10:09    21       single-port-checks-bad   12:00    4
eco1-signoff             10:28    51
mask-changes-bad         10:29    15
=======================  =======  =======  =======================  =======  =======

Releases 1.0 and 2.0 signed off first, side by side. Release 1.1's sign-off
started when release 1.0's ended, release 1.4's when release 2.0's ended,
and releases 1.2 and 1.3 each when one of those two ended, so no more than
two sign-offs ran at once. The kit DRCs, own checks, mask comparison and
gate-level bench waited for their shares of the 14 GB left beside the two
sign-off places. The memory sampled each minute was never below 14 GB
available, at 10:05, while two sign-offs and two kit DRCs ran and release
1.4's stage was ending. Run 10, whose gate counted only sign-offs, fell to 6 GB.

2  Checksums
============

The netlists and DEF of releases 1.0 to 1.2 came out equal to
``runs/release_checksums.sha256`` and their GDS equal to
``runs/release_gds_zeroed.sha256`` with time stamps zeroed, and release
1.3's and 1.4's netlist, DEF and zeroed GDS equal to their committed sums;
release 1.4's were checked for the first time in a release run that
ran to its end. The bad
case of the GDS sums (a moved shape) failed as it must. Release 1.4's mask
comparison with release 1.3 found the masks Via1, Metal2, Via2, Metal3,
Via3 and Metal4 as in run 10, and ``mask-changes-bad`` failed on each of
its spoiled copies, the renamed top cell among them. Release 2.0's final
DEF and netlist have sha256 6899878d3243… and 44cac661f56b…; they are
not yet among the committed sums.

3  Sign-off
===========

Each release gave SIGNOFF PASS in func, shift and capture, as below, with
the figures of its recorded sign-off.

=======  ========================  ======================================  =======  ========  ========  ======
Release  Configuration             Verdict                                 Minutes  Setup     Hold      Power
=======  ========================  ======================================  =======  ========  ========  ======
1.0      ``knapweed_dsr``          PASS, 30 passed (frozen N/A)            41       +1.295    +0.079    145.7
1.1      ``knapweed_dsr-eco1``     PASS, 31 passed                         51       +1.295    +0.079    145.8
1.2      ``knapweed_dsr-135``      PASS, 31 passed                         52       +0.689    +0.114    171.2
1.3      ``knapweed_dsr-spares``   PASS, 31 passed                         49       +0.607    +0.110    171.7
1.4      ``knapweed_dsr-eco2``     PASS, 31 passed                         48       +0.607    +0.110    171.7
2.0      ``knapweed_dsr-1p``       PASS, 30 passed (frozen N/A)            55       +0.711    +0.053    137.5
=======  ========================  ======================================  =======  ========  ========  ======

Slacks are in ns, the worst over every mode and corner, and power in mW on
the workload. Release 2.0's figures equal run 15's: 39,877 placed cells,
657,954 um² of cells, utilization 58.0%, 2,619,945 um of wire, macros
72.1 mW, IR drop 0.55%, die 3,054,361 um², 27,557 synthesized cells and
4,836 registers, bench 1.000 pixels a cycle. Its bench, gate-level and
mutant items passed, mutants 100% and control mutants 95%, the survivor
being bit 21 of the flag count as in every release since 1.1.

4  Worst Paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, read from the sign-off folders with
``flow/worst_paths.py``, are given below for releases 1.4 and 2.0, in ns.

=======  ======  ========  ========  ================================================================
Mode     Check   1.4       2.0       Path of release 2.0
=======  ======  ========  ========  ================================================================
func     setup   +0.6073   +0.7115   ``out_tready`` to ``u_output.head[24]``
func     hold    +0.1101   +0.0934   ``u_direction.backward_usable`` to a filter's copy of it
shift    setup   +4.1330   +5.5420   ``u_registers.data_phase_address[4]`` to ``hrdata[2]``
shift    hold    +0.1101   +0.1010   ``u_forward_2.low_half[30]`` to ``stage_2_read[61]``
capture  setup   +4.2947   +5.4462   as in shift
capture  hold    +0.1101   +0.0535   ``u_line_store.current_read_2[5]`` to ``u_output.current_delay[5]``
=======  ======  ========  ========  ================================================================

Release 1.4's paths are those of run 10. Release 2.0's worst func setup
path is the same output-ready path as release 1.4's; its worst hold path is
a two-flop path from the line store's read register into the output delay
line, which placement puts side by side.

5  Own Checks and Kit DRC
=========================

Every own check and bad case of releases 1.0 to 1.4 passed as in run 10.
Release 2.0's own checks gave run 15's figures: 16 chains of 302 to 303
flops traced, shifted and captured with 0 wrong and 95.5% of chain flops
observed, 0 wrong of 7,073 reset samples, every floorplan, tap, spare and
IR item passed, and each of its bad cases failed as it must. Its metal-only
trial passed its frozen check and function checks, and its bad cases
failed.

Release 2.0's kit DRC failed::

    kit-drc: 11264 markers of metal1_pin_Offgrid lie inside the 11 placed
      RM_IHPSG13_1P_256x64_c2_bm_bist layouts of the kit and are listed apart
    kit-drc: the deck exited with 1 and left no marker
    kit-drc: FAIL 0 markers in 0 rules

The deck's runner exits 1 whenever it writes a marker, and the summary,
which had lately been changed to list the kit macro's own markers apart,
still took an exit of 1 with nothing outside the macros as a run that
failed without a marker. Run 15 had judged the same database before that
change. Commit de2da1b fails such an exit only when the run left no marker
at all, and adds a bad case that empties the database of a run that exited
with 1, which must fail. ``make single-port-kit-drc single-port-kit-drc-bad``
at de2da1b, in this run's checkout and build folder, then passed: 0 markers
outside the macros in 37 tables, the 11,264 kit markers listed apart, and
both bad cases failed as they must.

6  What Was Not Done
====================

- No complete ``make signoff`` ran at de2da1b or later. The steps other
  than release 2.0's kit DRC ran at 35be45d, whose build inputs are those
  of de2da1b apart from the DRC summary and the Makefile's bad case.
- Release 2.0's hand-off views were not built in this run; ``make
  signoff`` does not build them. They were built and read back in runs 14
  and 15.
- Release 2.0's final sums are not committed, so a rebuild of release 2.0
  is not yet compared with this one.
