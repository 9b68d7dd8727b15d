.. ============================================================================
.. 04_macro_row_gap.rst : full pass with the middle macro rows apart
.. ============================================================================

=======================
04  Macro Row Gap
=======================

Run 03 left two faults: the record of figures was missing, and macro rows
S2 and N2 abutted although the SRAM's layout reaches 0.225 um past its
abstract. Commit 3a6d9c6 stands N2 one cell row (3.78 um) above S2 and moves
the north supply taps to the new die edge. The layout was built with
``make signoff`` from a clean checkout of 3a6d9c6. Its figures were written
to ``runs/signoff.csv`` by the sign-off tool's ``--record`` (commit
eea6a43), and the full sign-off run then repeated on the same build at that
commit, whose flow inputs are unchanged.

The sign-off verdict was SIGNOFF PASS, with 30 checks passed and frozen,
rebuilt, levels and faults not applicable. Lines of its report follow.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 509 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  clocks       27 of 27 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  lvs          10 of 10 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS knapweed_dsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The gap grew the die by 3.78 um to 2,476.80 x 1,595.16 um. The layout came
out with 34,099 routed cells (30,134 at placement) and 58.5% utilization.
The table compares the main figures with run 03.

==============================  ==============  ==============
Figure                          Run 03          Run 04
==============================  ==============  ==============
setup slack, worst mode         +1.490 ns       +1.468 ns
hold slack, worst mode          +0.103 ns       +0.111 ns
cell area                       543,616 um2     552,592 um2
power, workload                 145.5 mW        145.3 mW
hold-buffer share               2.40%           4.66%
stagger, worst separation       4.32 ns         4.29 ns
capture alignment, worst        85 ps           92 ps
==============================  ==============  ==============

The project's own checks ran on the final layout of this build and all
passed. The scan simulation loaded, captured and unloaded all 16 chains with
no wrong bit, and the reset check found no unknown output on RTL or netlist.
Both IR loads now rest on simulated activity: the bench's workload on the
final netlist (144 mW) gave 0.89% of the supply at 1.25 times the load, and
random fill shifted through all chains (27 mW) gave 0.27%, against 2%. The
shift load is far below the workload here because the macros draw 100 mW of
the workload and nothing in shift.

The hold-buffer share rose from 2.40% to 4.66%, still under the 8% limit.
The kit's DRC deck was not run on the macros' insides for this layout, so
the gap's effect on the markers of run 03 is argued from the geometry alone
and stays to be confirmed.
