.. ============================================================================
.. runs.rst : table of flow runs of the block
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, newest last. Timing is the
worst setup slack at the slow corner (1.08 V, 125 C) with the 5% derates and
260 ps uncertainty of the functional constraints. Hold is listed where the
stage repairs it, and from run 03 on the slack is the sign-off tool's, the
worst over every mode and corner on extracted parasitics. Overflow is that
of global routing and DRC counts the router's and the kit deck's markers.
Area is standard-cell area without the macros, the fill and the decap
cells. Run 06 timed run 05's layout again to explain a difference and built
nothing. Run 07 gives release 1.1, the ECO layout, and rebuilt release 1.0
unchanged beside it. Run 08 gives release 1.2, the 135 MHz grade, with its
timing at 7.407 ns, and rebuilt releases 1.0 and 1.1 unchanged beside it.
Run 09 gives release 1.3, the grade with spare islands, and rebuilt
releases 1.0 to 1.2 unchanged beside it. Run 10 gives release 1.4, a
metal-only change of release 1.3, and rebuilt releases 1.0 to 1.3 unchanged
beside it. Run 11 is the trial placement of release 2.0, the single-port
derivative on a die of its own, with ideal clocks, and run 12 its first
full pass with sign-off. Run 13 gives the own checks and the kit's DRC, and
run 14 the hand-off and the metal-only trial, on a routed layout with the
islands of commit 1792eaa that was not signed off, so their slack, hold and
area are the flow's final figures. Run 13's DRC count is the kit deck's,
run 14's the router's. Run 15 gives release 2.0's closed layout with its
recorded sign-off. Run 16 is the release run of releases 1.0 to 1.4 and
2.0, whose figures are release 2.0's; its kit DRC step failed on the
project's summary and passed again at de2da1b. Run 17 is the complete
release run at a371169, every step passed. Run 18 gives release 2.0 laid
out again from sources mended in two faults that every earlier layout
keeps. Run 19 is the release run of release 2.0 alone at 2ed9b15, every
step passed.

=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================
Run    Commit    Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Record
=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================
01     380bfb4   synthesis         +0.634    0         n/a        n/a       n/a    394,988      `01 First synthesis`_
02     4bc1443   detailed place    +0.905    0         not run    n/a       n/a    497,247      `02 First placement`_
03     142c98a   sign-off          +1.490    0         +0.103     0         0      543,616      `03 First full pass`_
04     3a6d9c6   sign-off          +1.468    0         +0.111     0         0      552,592      `04 Macro row gap`_
05     a9f68b6   sign-off          +1.295    0         +0.079     0         0      547,742      `05 Release 1.0`_
06     a9f68b6   timing only       +1.295    0         n/a        n/a       n/a    547,742      `06 Port paths`_
07     609bea2   sign-off, ECO     +1.295    0         +0.079     0         0      547,918      `07 Release 1.1`_
08     8a653c5   sign-off, 135     +0.689    0         +0.114     0         0      556,772      `08 Release 1.2`_
09     1e112a1   sign-off, spares  +0.607    0         +0.110     0         0      577,534      `09 Release 1.3`_
10     bdf3cfe   sign-off, metal   +0.607    0         +0.110     0         0      577,534      `10 Release 1.4`_
11     c10796a   detailed place    +0.793    0         not run    0         n/a    591,785      `11 Release 2.0 placement`_
12     c10796a   sign-off, 2.0     +0.690    0         +0.048     0         0      661,717      `12 Release 2.0 first pass`_
13     cac66f1   own checks, 1P    +0.095    0         +0.046     0         11264  668,115      `13 Release 2.0 checks`_
14     1792eaa   hand-off, trial   +0.095    0         +0.046     0         0      668,115      `14 Release 2.0 hand-off`_
15     f8a361a   sign-off, 2.0     +0.711    0         +0.053     0         0      657,954      `15 Release 2.0 closure`_
16     35be45d   release run       +0.711    0         +0.053     0         0      657,954      `16 Release 2.0 release`_
17     a371169   release run       +0.711    0         +0.053     0         0      657,954      `17 Final release run`_
18     708ea92   sign-off, repair  +0.532    0         +0.062     0         0      672,027      `18 Release 2.0 repair`_
19     2ed9b15   release run       +0.532    0         +0.062     0         0      672,027      `19 Release run`_
=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================

.. _01 First synthesis: 01_first_synthesis.rst
.. _02 First placement: 02_first_placement.rst
.. _03 First full pass: 03_first_full_pass.rst
.. _04 Macro row gap: 04_macro_row_gap.rst
.. _05 Release 1.0: 05_release.rst
.. _06 Port paths: 06_port_paths.rst
.. _07 Release 1.1: 07_release_1_1.rst
.. _08 Release 1.2: 08_release_1_2.rst
.. _09 Release 1.3: 09_release_1_3.rst
.. _10 Release 1.4: 10_release_1_4.rst
.. _11 Release 2.0 placement: 11_release_2_0_placement.rst
.. _12 Release 2.0 first pass: 12_release_2_0_first_pass.rst
.. _13 Release 2.0 checks: 13_release_2_0_checks.rst
.. _14 Release 2.0 hand-off: 14_release_2_0_handoff.rst
.. _15 Release 2.0 closure: 15_release_2_0_closure.rst
.. _16 Release 2.0 release: 16_release_2_0_release.rst
.. _17 Final release run: 17_final_release_run.rst
.. _18 Release 2.0 repair: 18_release_2_0_repair.rst
.. _19 Release run: 19_release_run.rst
