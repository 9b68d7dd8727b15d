.. ============================================================================
.. 12_release_2_0_first_pass.rst : release 2.0 first full pass and sign-off
.. ============================================================================

==========================================
12  Release 2.0 First Full Pass
==========================================

``make GRADE=135 SPARES=1 MEMORY=1P final`` took run 11's placement at
commit c10796a through the clock tree, routing, the ECO stage and the GDS
merge. ``signoff run signoff/knapweed_dsr_1p.toml -j 8`` then ran every
item on that layout. The islands still had release 1.3's recipe (45
islands, 810 spare cells), without the delay cell and strong buffer that
commit 1792eaa adds (runs 13 and 14).

Flow
====

The clock tree stage aimed the macro clocks 0.5 ns ahead of their groups'
registers. The macros stood 0.47 to 0.53 ns ahead at the slow corner and
0.20 to 0.24 ns at the fast corner, within the stage's bounds of 0.2 and
1.3 ns, and the worst read hold of any scene was 1.50 ns. Global routing
overflowed nothing, and detailed routing left no violation and no antenna
fault. The ECO stage found nothing to repair.

=================================  ===========  =========  =========
Stage, slow setup in func          Setup, ns    Hold, ns   Hold cells
=================================  ===========  =========  =========
clock tree                         +0.232       +0.009     2,124
global routing, after repair       +0.159       +0.042     1,298
detailed routing, extracted        +0.087       +0.027
=================================  ===========  =========  =========

Hold is the worst of all scenes, at the fast corner, under the flow's
margins.

Sign-off
========

Every item passed except ``record``, which fails on a configuration that
has never been recorded (``runs/signoff.csv`` had no row for
``knapweed_dsr-1p``). The run took 41 minutes.

=============================  ==========================  ==========================
Figure                         Release 2.0, this run       Release 1.4, run 10
=============================  ==========================  ==========================
die                            2,126.40 x 1,436.40 um      2,476.80 x 1,595.16 um
die area                       3,054,361 um2               3,950,892 um2
synthesized cells, registers   27,557, 4,836               23,802, 3,991
placed cells, cell area        40,338, 661,717 um2         35,797, 577,534 um2
utilization, routed            58.1%                       59.2%
wire                           2,685,595 um                2,191,423 um
setup slack, all modes         +0.690 ns                   +0.607 ns
hold slack, all modes          +0.048 ns                   +0.110 ns
workload power                 139.4 mW                    171.7 mW
  macros                       72.1 mW                     115.1 mW
  clock, sequential, logic     15.9, 31.4, 20.0 mW         14.4, 26.8, 15.3 mW
static IR drop, workload       0.52%                       0.60%
bench throughput               1.000 pixel a cycle         1.000
coverage, lines and branches   100%, 100%                  100%, 100%
mutants, all and control       100%, 95%                   100%, 95%
kit DRC in sign-off, LVS       0 markers, pass             0 markers, pass
=============================  ==========================  ==========================

The die is 22.7% smaller and the workload power 18.8% lower than release
1.4's, against the goals of 20% and 9.7%. The macros take 43 mW less, as
the energy per stored pixel of the Liberty views predicted (section 15 of
the specification), and the rest takes 10.7 mW more: the 845 added flops
and their clock. The mutant item drew 9 mutants from the new line store,
and the bench caught all of them; the one survivor is release 1.4's, bit
21 of the flag count.

Not Run
=======

The own checks (floorplan, spares, stagger, capture alignment, chains,
hold share, both IR loads, scan simulation, four-state reset, kit DRC with
the SRAM layouts), the hand-off views and the metal-only trial were not run
on this layout. Sign-off was not recorded, since the islands were to change.
