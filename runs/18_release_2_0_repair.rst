.. ============================================================================
.. 18_release_2_0_repair.rst : release 2.0 laid out again from mended RTL
.. ============================================================================

=========================
18  Release 2.0 Repair
=========================

Two faults were found in RTL that every release shares, after release 2.0
had been signed off in runs 15 to 17. Both were mended in the shared
sources, and release 2.0 was laid out again with ``make GRADE=135 SPARES=1
MEMORY=1P final`` from the layout inputs of commit 708ea92. On that layout
this run made sign-off with ``--record``, ``make single-port-checks``,
``make single-port-kit-drc`` and its bad cases, ``make
single-port-handoff`` and its bad case, and ``make single-port-eco-trial``
with its bad cases, all at 708ea92. The layouts of releases 1.0 to 1.4 and
release 2.0's first layout (commit 350881b) keep both faults.

Faults and Fixes
================

A stream that leads was stopped at a stripe end. The sequencer gave the
three skid buffers one limit, the beats that the join had still to take,
so a stream that had delivered the stripe's last beat took no more while
another was still behind. With one stream two beats behind, a source that
advances its streams only together then hung for good, and a stream that
held back a stripe's last beat left the others one beat ahead instead of
two. The ingress now lets each stream take beats while its buffer has room
and stops all three only once each holds the beats that the join has still
to take (commit 124af8e). With the streams level the readies are as before.
The directed test ``make stream-join-test`` failed on the old ingress, as
its bad case now does:

.. code-block:: text

   stream-join: lockstep S=1, cur behind: stalled at the end of a stripe, no beat moved
     for 500 cycles, cur waits with frame 2 stripe 0 beat 63 of 64, bwd offers frame 3
     stripe 0 beat 0 of 64, fwd offers frame 3 stripe 0 beat 0 of 64, 5 output beats of
     the frame in progress sent
   stream-join: held last beats S=2: cur held back frame 2 stripe 0 beat 63 of 64 for
     100 cycles, the others lead bwd by 1 fwd by 1, expected 2, tready fell with room in
     the skid buffer (short lead at the end of a stripe)
   stream-join: FAIL, 18 failures

The AHB address-phase registers are cleared straight from ``fabric_rst_n``,
and nothing timed their release: the func constraints gave the port a
maximum delay and a false hold path. A release inside their removal window
could leave a partial address, drop a write or leave ``hreadyout``
unresolved. The chip must now release ``fabric_rst_n`` on ``fabric_clk``
with the register port's budget, and the func constraints give it input
delays of 11 and 0 ns, so timing makes a recovery and a removal check at
each of the 14 registers that it clears through buffers (the address-phase
registers and the register file's reset synchronizer). ``make
check-reset-release`` fails with the old constraints (28 of 28 recovery and
28 of 28 removal checks not constrained) and passes on this layout, where
the removal slack is +0.171 ns at the slow corner and +0.033 ns at the fast
corner under the flow's timing, and the func models carry a setup and a
hold arc of the port.

A trial layout of the ingress repair alone, before the constraint change,
passed every sign-off item but the comparison with the recorded figures,
with +0.801 ns of setup slack, so the repair costs no timing. With the new
constraints, synthesis times ``fabric_rst_n`` through the reset bypass mux
into ``hreadyout``, a path that the func mode switches off, notes a missed
``fabric_clk`` (FLOW-044) and builds a netlist 8 cells apart from the
trial's. The core is rounded from the cell area, and the larger area added
two sites to its width, so the die grew to 2,127.36 um and the six supply
taps of each rail moved east by 0.16 to 0.80 um. The first run of the
own checks failed the tap check on the old points, and the sign-off
configuration now gives the new ones.

The trial change list named nets of the first layout. Traced again, the
nearest island, grid_slot_0_0_03, still gave its XOR2 output no access
point (DRT-0073), and the island beside the register file, about 100 um
from the port cells, took the change.

Sign-off
========

``signoff run signoff/knapweed_dsr_1p.toml -j 5 --record`` gave SIGNOFF
PASS knapweed_dsr-1p with 29 items passed in 62 minutes, beside the own
checks, kit DRC and hand-off, and wrote its 15 figures to
``runs/signoff.csv``. Run 15's figures of the first layout stand beside
them.

=============================  ==========================  ==========================
Figure                         Run 18, repaired layout     Run 15, first layout
=============================  ==========================  ==========================
die                            2,127.36 x 1,436.40 um      2,126.40 x 1,436.40 um
die area                       3,055,740 um2               3,054,361 um2
synthesized cells              27,579                      27,557
placed cells, cell area        40,922, 672,027 um2         39,877, 657,954 um2
utilization, routed            58.5%                       58.0%
wire                           2,696,705 um                2,619,945 um
setup slack, all modes         +0.532 ns                   +0.711 ns
hold slack, all modes          +0.062 ns (func, fast)      +0.053 ns (capture, fast)
workload power                 140.9 mW                    137.5 mW
  macros                       72.1 mW                     72.1 mW
=============================  ==========================  ==========================

The worst hold slack is now the removal of ``fabric_rst_n`` at the
address-phase registers (+0.228 ns slow, +0.062 ns fast). The only mutant
that survived is bit 21 of the flag count, as in every run since release
1.1. Against the locked goals the die is 3.3% under 3,160,000 um2 and the
workload power 9.1% under 155 mW.

Own Checks and Views
====================

The results of the own checks, the hand-off and the trial are listed
below. Every bad case failed as it must.

======================================  ==================================  ===============
Check                                   Measured                            Bar
======================================  ==================================  ===============
floorplan, placed and final             every item, fence with 225 cells    pass
utilization, placed                     55.8%                               54 to 58%
scan chains                             16 of 302 to 303 flops              within 10
stagger, slow corner, max RC            4.464 ns                            at least 2 ns
capture alignment                       +0.115 ns (fabric registers)        within 0.3 ns
hold-buffer share                       6.11%                               under 8%
IR at 1.25 x, workload (7.407 ns)       1.080% VDD, 1.170% VSS              2%
IR at 1.25 x, shift (50 MHz)            0.376% VDD, 0.447% VSS              2%
scan simulation, final netlist          0 wrong, 95.7% of flops observed    0, 90%
reset check, final netlist              0 wrong of 7,073 and 130            0
spare islands                           45, largest distance 149.0 um       about 150 um
fabric reset release                    14 registers, removal +0.033 ns     constrained
kit DRC outside the macros              0 markers                           0
timing models against netlist           1.2 ps worst of six                 10 ps
metal-only trial, frozen check          11 of 11, 4 nets, 299.1 um          pass
======================================  ==================================  ===============

The farthest island's nearest free core clock leaf is 912.5 um away
(889.8 um on the first layout). The trial's masks are Via1 to Metal4, as
before.

Not Checked
===========

The directed tests run on RTL alone, and the stream test has no phase with
``out_tready`` low or ``scan_mode`` high. Whether the chip releases
``fabric_rst_n`` as required is for its own timing, against the arcs of
the models. Synthesis still notes FLOW-044 on the switched-off reset path,
which the layout and sign-off do not time. Releases 1.0 to 1.4 were not
built at this commit; they are built at commit 4c45a21.
