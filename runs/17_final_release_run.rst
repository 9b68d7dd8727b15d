.. ============================================================================
.. 17_final_release_run.rst : release run of releases 1.0 to 1.4 and 2.0
.. ============================================================================

=====================
17  Final Release Run
=====================

``make signoff`` ran in a clean clone of the repository at commit a371169,
with its own empty build folder, on a machine with 15 cores and 47 GB and
no earlier build, from 15:58 to 18:50. It built releases 1.0 to 1.4 and 2.0
from their committed sources, signed each off, and ran each release's own
checks, bad cases and kit DRC. All 38 steps passed, and the command ended
with status 0. This is the complete release run that run 16 left to be
made: the commits after a371169 change only this record, the run table and
the README.

1  Steps
========

The run took 2 h 52 min of wall time (172 min 27 s; run 16, 2 h 36 min).
Each sign-off took 48 to 61 minutes, against 41 to 55 in run 16, and the
sign-offs account for most of the difference. The steps are given below
with their start and minutes, in the order that they started.

=======================  =======  =======  =======================  =======  =======
Step                     Start    Minutes  Step                     Start    Minutes
=======================  =======  =======  =======================  =======  =======
line-store-test          15:58    0        grade-checks             16:36    13
final                    15:58    4        eco2-kit-drc             16:47    20
grade-final              15:58    5        grade-checks-bad         16:49    4
single-port-final        15:58    5        eco1-signoff             16:49    57
release-signoff          16:02    48       spares-checks            16:52    11
release-checks           16:02    15       single-port-eco-trial    17:04    6
single-port-signoff      16:03    61       spares-checks-bad        17:04    3
eco1                     16:03    1        spares-signoff           17:04    52
spares-final             16:03    8        eco2-checks              17:07    12
outline-table            16:04    2        kit-drc                  17:07    19
release-checksums        16:04    0        eco2-checks-bad          17:19    4
eco1-kit-drc             16:04    20       eco2-bench-release       17:23    15
spares-checksums         16:11    0        grade-kit-drc            17:26    19
eco-metal-trial          16:11    1        single-port-checks       17:37    15
eco2                     16:13    5        mask-changes-bad         17:45    14
eco1-checks              16:17    14       eco2-signoff             17:47    51
eco2-checksums           16:18    0        single-port-checks-bad   17:52    5
spares-kit-drc           16:24    23       grade-signoff            17:56    54
eco1-checks-bad          16:31    5        single-port-kit-drc      17:59    18
=======================  =======  =======  =======================  =======  =======

Releases 1.0 and 2.0 signed off first, side by side. Release 1.1's sign-off
started when release 1.0's ended, release 1.3's when release 2.0's ended,
release 1.4's when release 1.1's ended and release 1.2's when release
1.3's ended, so no more than two sign-offs ran at once. The memory sampled
each minute was never below 13 GB available, at 17:38, while two
sign-offs, release 1.4's gate-level bench and release 2.0's own checks ran
and release 1.2's kit DRC had begun (run 16: 14 GB; run 10, whose gate
counted only sign-offs: 6 GB).

2  Checksums
============

The netlists and DEF of releases 1.0 to 1.2 came out equal to
``runs/release_checksums.sha256`` and their GDS equal to
``runs/release_gds_zeroed.sha256`` with time stamps zeroed, and release
1.3's and 1.4's netlist, DEF and zeroed GDS equal to their committed sums.
The bad case of the GDS sums (a moved shape) failed as it must. Release
1.4's mask comparison with release 1.3 found the masks Via1, Metal2, Via2,
Metal3, Via3 and Metal4, and ``mask-changes-bad`` failed on each of its
spoiled copies, the renamed top cell among them.

Release 2.0's final DEF and netlist have sha256 6899878d3243… and
44cac661f56b…, the same as in run 16 on the machine before this one. They
are read here from the build folder; they are not among the committed
sums, so no step of the run compares them.

3  Sign-off
===========

Each release gave SIGNOFF PASS in func, shift and capture, as below, read
from each sign-off's ``report.json`` (sign-off version 1.6d).

=======  ========================  ======================================  =======  ========  ========  ======
Release  Configuration             Verdict                                 Minutes  Setup     Hold      Power
=======  ========================  ======================================  =======  ========  ========  ======
1.0      ``knapweed_dsr``          PASS, 30 passed (frozen N/A)            48       +1.295    +0.079    145.7
1.1      ``knapweed_dsr-eco1``     PASS, 31 passed                         57       +1.295    +0.079    145.8
1.2      ``knapweed_dsr-135``      PASS, 31 passed                         54       +0.689    +0.114    171.2
1.3      ``knapweed_dsr-spares``   PASS, 31 passed                         52       +0.607    +0.110    171.7
1.4      ``knapweed_dsr-eco2``     PASS, 31 passed                         51       +0.607    +0.110    171.7
2.0      ``knapweed_dsr-1p``       PASS, 30 passed (frozen N/A)            61       +0.711    +0.053    137.5
=======  ========================  ======================================  =======  ========  ========  ======

Slacks are in ns, the worst over every mode and corner, and power in mW on
the workload. Every figure equals run 16's. Release 2.0: 39,877 placed
cells, 657,954 um² of cells, utilization 58.0%, 2,619,945 um of wire,
macros 72.1 mW, IR drop 0.55%, die 3,054,361 um² (2,126.40 x 1,436.40 um),
27,557 synthesized cells, bench 1.000 pixels a cycle (minimum and maximum
1.000). Its bench, gate-level and mutant items passed.

4  Worst Paths
==============

``flow/worst_paths.py`` on release 2.0's sign-off folder gave the paths of
run 16: func setup +0.7115 ns from ``out_tready`` to
``u_output.head[24]``, func hold +0.0934 ns from
``u_direction.backward_usable`` to a filter's copy of it, shift setup
+5.5420 ns from ``u_registers.data_phase_address[4]`` to ``hrdata[2]``,
and capture hold +0.0535 ns, the worst hold of the release.

5  Own Checks and Kit DRC
=========================

Every own check and bad case of releases 1.0 to 1.4 passed. Release 2.0's
own checks gave run 15's figures: 16 chains of 302 to 303 flops traced,
shifted and captured with 0 wrong (capture 43,524, flush 58,032, load
53,196 and unload 43,524 values checked) and 4,616 of 4,836 chain flops
observed (95.5%); 0 wrong of 7,073 reset samples; taps, stagger, capture,
chains, hold share, both IR loads and the spare list passed; each of its
bad cases failed as it must. Its metal-only trial passed its frozen check
and function checks, and its bad cases failed.

Every release's kit DRC passed with 0 markers. Release 2.0's read 37
tables in 1,091 s and found no marker outside the macros; the 11,264
``metal1_pin_Offgrid`` markers inside the 11 placed kit macro layouts are
listed apart, as in runs 13 to 16. Its two bad cases (a marker moved out
of a macro, and an emptied database of a run that exited with 1) failed
as they must, the second for the first time in a complete release run.

6  What Was Not Done
====================

- Release 2.0's hand-off views were not built in this run; ``make
  signoff`` does not build them. They were built and read back in runs 14
  and 15.
- Release 2.0's final sums are not committed, so a rebuild is compared with
  this one only by hand, as in section 2.
