.. ============================================================================
.. 15_release_2_0_closure.rst : release 2.0 closure and recorded sign-off
.. ============================================================================

=============================================
15  Release 2.0 Closure and Recorded Sign-off
=============================================

Runs 13 and 14 checked the layout of commit 1792eaa, whose islands add a
delay cell and a strong buffer to run 12's. Run 13 found the ingress fence
empty of its flops and 11,264 kit DRC markers, and the trial of run 14 named
nets that a new layout renames. This run fixed each at its cause, built the
layout of commit e5ff186 with ``make GRADE=135 SPARES=1 MEMORY=1P final``,
and ran on it sign-off with ``--record``, ``make single-port-checks`` and
its bad cases, ``make single-port-kit-drc`` and its bad case, ``make
single-port-handoff`` and its bad case, and ``make single-port-eco-trial``
with its bad cases, at commit f8a361a, whose layout inputs are e5ff186's.

Causes and Fixes
================

The fence that keeps the stream ingress beside its pins was created before
scan replacement, which makes new flop instances outside any region. Run
13 found 80 of the 225 ingress cells up to 571 um east of the fence. The
floorplan stage now creates the region after scan replacement. With all
225 cells inside a fence that reached row S2, the read registers of current
stage 0 could no longer stand below that macro's pins, and placement missed
setup by 0.369 ns on those read paths. The fence now stops 100 um below row
S2's halo (20.16 to 420.16 um east, 22.68 to 252.48 um north), and
placement met setup with +0.717 ns.

The 11,264 kit DRC markers are all of rule ``metal1_pin_Offgrid``, 1,024 in
each macro, on Metal1 pin shapes off the 5 nm grid in the kit's own layout
of the single-port macro (cell ``RM_IHPSG13_1P_BLDRV``). The two-port macro
has none. The summary of the kit DRC now lists markers of that rule apart
when they lie inside a placed macro and fails the rule anywhere else, and
``make single-port-kit-drc-bad`` moves one marker into the channel, which
must fail.

The trial's change list named nets of run 14's layout. Traced again on this
layout, the nearest island (``grid_slot_0_0_03``) gave its XOR2's output no
access point among the held wires, so the stage stopped on the router's
DRT-0073. The island east of it at the channel opening
(``grid_slot_0_0_04``) takes the change, about 200 um from the port cells.
That an island's pin can be shut in by neighbouring wires is listed as a
weakness of the islands.

Flow
====

=================================  ===========  =========  =========
Stage, func at the slow corner     Setup, ns    Hold, ns   Hold cells
=================================  ===========  =========  =========
placement                          +0.717
clock tree                         −0.015       +0.177     1,890
detailed routing, extracted        +0.044       +0.019     640
ECO stage                          unchanged    unchanged  0
=================================  ===========  =========  =========

Hold is the worst of all scenes under the flow's margins. Global routing
overflowed nothing, and routing left no violation and no antenna fault.

Sign-off
========

``signoff run signoff/knapweed_dsr_1p.toml -j 8 --record`` gave SIGNOFF
PASS knapweed_dsr-1p with 29 items passed in 41 minutes and wrote its 15
figures to ``runs/signoff.csv``. Run 12's figures stand beside them.

=============================  ==========================  ==========================
Figure                         Run 15, final layout        Run 12, first pass
=============================  ==========================  ==========================
die area                       3,054,361 um2               3,054,361 um2
placed cells, cell area        39,877, 657,954 um2         40,338, 661,717 um2
utilization, routed            58.0%                       58.1%
wire                           2,619,945 um                2,685,595 um
setup slack, all modes         +0.711 ns                   +0.690 ns
hold slack, all modes          +0.053 ns (capture, fast)   +0.048 ns
workload power                 137.5 mW                    139.4 mW
  macros                       72.1 mW                     72.1 mW
static IR drop, workload       0.55%                       0.52%
=============================  ==========================  ==========================

Against the locked goals the die is 3.3% under 3,160,000 um2, the workload
power 11.3% under 155 mW and the throughput 1.000 pixel a cycle. Against
release 1.4 the die is 22.7% smaller and the power 19.9% lower.

Own Checks and Views
====================

======================================  ==================================  ===============
Check                                   Measured                            Bar
======================================  ==================================  ===============
floorplan, placed and final             every item, fence with 225 cells    pass
utilization, placed                     55.7%                               54 to 58%
scan chains                             16 of 302 to 303 flops              within 10
stagger, slow corner, max RC            4.366 ns                            at least 2 ns
capture alignment                       +0.117 ns                           within 0.3 ns
hold-buffer share                       5.21%                               under 8%
IR at 1.25 x, workload (7.407 ns)       1.145% VDD, 0.998% VSS              2%
IR at 1.25 x, shift (50 MHz)            0.385% VDD, 0.363% VSS              2%
scan simulation, final netlist          0 wrong, 95.5% of flops observed    0, 90%
four-state reset, RTL and netlist       0 wrong of 7,073 samples            0
spare islands                           45 of 21 cells, 0 faults            0
spare coverage                          148.7 um                            150 um
timing models against the netlist       2.0 ps worst of six                 10 ps
metal-only trial, frozen check          11 of 11, 4 nets, 708.9 um          pass
======================================  ==================================  ===============

The spare report gives each island's nearest ``core_clk`` leaf with room
for a load, the farthest 889.8 um away, and ECO wires along the axes up to
181.3 um in the bands and 198.8 um in the channel (review rows U1 and U2).
The trial's masks are Via1 to Metal4. Every bad case of the own checks, the
hand-off and the trial failed as it must.

Not Run
=======

Releases 1.0 to 1.4 were not rebuilt in this run; run 16 rebuilds them. No
lockstep comparison of release 1.4's and 2.0's outputs was run.
