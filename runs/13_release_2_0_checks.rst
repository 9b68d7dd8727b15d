.. ============================================================================
.. 13_release_2_0_checks.rst : release 1.4's own checks on release 2.0
.. ============================================================================

======================================
13  Release 2.0 Own Checks and Kit DRC
======================================

``make GRADE=135 SPARES=1 MEMORY=1P final`` at commit 1792eaa built release
2.0 through routing, the ECO stage and the GDS merge. Release 1.4's own
checks then ran on that layout as it stood, with ``make single-port-checks``
and ``make single-port-kit-drc`` at commit d28e3e2 and ``make
single-port-checks-bad`` at commit cac66f1. The floorplan check ran in its new branch for the column
floorplan, and the spare check with the new item that holds each island to
a band, the free slot of row S1 or the channel. Every figure below comes
from the reports of that run in ``build/knapweed_dsr_1p/reports`` and
``build/knapweed_dsr_1p_checks``.

1  Layout
=========

The flow's own reports of the final database are listed below, with the
5% derates and the flow's margins on extracted parasitics. Sign-off was not
run on this layout.

=====================  ================================================
Item                   Value
=====================  ================================================
die                    2,126.40 x 1,436.40 um
utilization            55.8% placed, 58.3% final
standard cells         40,615 final, 668,115 um2
worst setup slack      +0.095 ns, func at the slow corner
worst hold slack       +0.046 ns, func at the fast corner
global overflow        0
router violations      0
=====================  ================================================

2  Results
==========

Each own check of release 1.4 gave the figure below against its target.

======================  ==========================================  ===============  ======
Check                   Figure                                      Target           Result
======================  ==========================================  ===============  ======
supply taps             12 of 12 sources on the TopMetal1 straps    all              pass
outline                 aspect 1.48                                 1.35 to 1.65     pass
utilization, placed     55.8%                                       54 to 58%        pass
macro rows              bands 223.02, 223.02 and 224.76 um,         as planned       pass
                        channel 516.80 um
keep-outs               0 cells and 0 rows in the 12 um halos       0                pass
pin sides               284 pins                                    as planned       pass
ingress fence           0 of 225 cells in the region, 80 outside    all inside       fail
routing layers          signals up to Metal5                        Metal5           pass
scan chains             16 chains of 302 to 303 flops               within 10        pass
stagger                 4.578 ns, groups 0 to 1, slow, max RC       2.00 ns          pass
capture alignment       +0.060 ns, fabric registers, slow, max RC   0.300 ns         pass
hold-buffer share       6.01%                                       8.0%             pass
clock figures           every figure produced                       all              pass
constrained endpoints   every mode, 945 listed spares set aside     all              pass
IR drop, workload       1.194% VDD, 1.203% VSS at 1.25 times        2.00%            pass
IR drop, shift          0.407% VDD, 0.439% VSS at 1.25 times        2.00%            pass
scan simulation         16 chains, 9 captures, 0 wrong              0 wrong          pass
four-state reset        RTL and netlist, 0 of 7,203 samples wrong   0 wrong          pass
flooded frame           2,104,960 of 2,104,960 pixels flagged,      bench verdict    pass
                        latency 1,545 cycles (3 W + 11 = 1,547)
spare list              945 cells in 45 islands, 0 faults           0                pass
spare coverage          148.3 um to the nearest island              150 um           pass
island places           45 islands on the bands, slot and channel   all, each one    pass
kit DRC                 11,264 markers of metal1_pin_Offgrid        0                fail
======================  ==========================================  ===============  ======

The workload drew 137.0 mW at the typical corner (73.2 mW in the macros),
against a goal of at most 155 mW, and shift at 50 MHz drew 37.5 mW. The
workload ran at 7.407 ns on the final netlist and passed its bench.

Both IR loads, the stagger and the capture alignment were measured at the
slow corner with max RC, the typical corner with nominal RC and the fast
corner with min RC. The worst stagger and capture figures both fall at the
slow corner.

3  Spares
=========

Release 2.0's islands hold release 1.3's recipe with a delay cell
(``delay_0``) and a strong buffer (``buf8_0``). The island counts by region
are 12 in band B (rows S1 to S2), 10 in band M (M2 to M1), 10 in band A (N2
to N1), 7 in the free slot of row S1 and 6 in the channel. The spare report
gives, by region, the largest distance from a logic cell to an island and
the distance from each island to its nearest core_clk leaf with room for a
load (review rows U1 and U2).

=======  ===========  =============  ===================  =================
Region   Logic cells  Straight (um)  Along the axes (um)  Nearest leaf (um)
=======  ===========  =============  ===================  =================
band B   8,186        125.7          177.6                14.5 to 148.6
band M   10,947       128.2          180.9                95.3 to 404.3
band A   7,698        127.2          179.4                97.5 to 514.6
slot S1  1,689        133.9          177.0                29.2 to 212.4
channel  11,150       148.3          198.8                140.5 to 684.7
=======  ===========  =============  ===================  =================

No leaf of the group 1 and group 2 trees has room for a load anywhere, so a
spare flop can join only a leaf of group 0, group 3 or the fabric tree.

4  Failures
===========

The ingress fence does not hold. The floorplan stage creates the region and
adds the 225 ``u_ingress`` cells to it, but scan replacement destroys and
recreates the flops after that, and the region leaves the stage with no
members. Placement therefore ignores it, and 80 ingress cells stand outside
the west 400 um of band B, the forward skid entries among them up to
570.6 um east of the region. Timing still meets on this layout without
the fence in effect. The floorplan stage must add the members after scan
replacement, which this run did not change.

.. code-block:: text

   placed  FAIL fence  0 of 225 u_ingress.* cells are members of region ingress;
           80 of 225 u_ingress.* cells stand outside region ingress, up to 570.6 um beyond it

Kit DRC fails on the single-port macro itself. All 11,264 markers lie in
the 11 macros, 1,024 in each, and the macro's own GDS holds 256 Metal1 pin
shapes (layer 8, datatype 2) off the 5 nm grid in its cell
``RM_IHPSG13_1P_BLDRV``. The two-port macro has none. Before the deck ran,
the GDS read-back found the 11 macros drawn on 27 layers.

.. code-block:: text

   rule               cell            markers
   metal1_pin_Offgrid knapweed_dsr    11264
   kit-drc: FAIL 11264 markers in 1 rules

5  Bad Cases
============

``make single-port-checks-bad`` passed, so every bad case failed on release
2.0 as it must: the moved supply tap, the stagger, capture, chain,
hold-share, clock, constraint and IR cases with the spoiled spare list and
the tied flop, the spoiled scan netlist, the spare cases of this die (a
removed and a moved spare, a dropped island of band A, an overloaded tie, a
missing tree and an island moved onto row M1), the reset and flooded-frame
patches on the single-port RTL, and the column floorplan case, which fails
utilization, macro orientation, macro rows, keep-outs, pin sides, the fence,
routing layers and scan chains on both databases.

6  Not Run
==========

Sign-off was not run on this layout. The kit DRC bad case was not run
again, since it reads a GDS of its own. The floorplan check was not run on
the globally placed database of release 2.0.
