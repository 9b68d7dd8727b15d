.. ============================================================================
.. 19_release_run.rst : release run of release 2.0 from mended sources
.. ============================================================================

==================
19  Release Run
==================

``make signoff`` ran in a clean clone of the repository at commit 2ed9b15,
with its own empty build folder, on a machine with 15 cores and 47 GB, from
07:25 to 08:17. At this commit the Makefile builds release 2.0 alone, from
the sources mended in run 18. It built release 2.0, signed it off, and ran
its own checks, bad cases, metal-only trial and kit DRC. All 10 steps
passed, and the command ended with status 0. The commits after 2ed9b15
change only this record, the run table and the README.

Steps
=====

The run took 52 min of wall time. The steps are given below with their
minutes.

==========================  =======  ==========================  =======
Step                        Minutes  Step                        Minutes
==========================  =======  ==========================  =======
single-port-final           4        check-reset-release         0
single-port-signoff         43       single-port-checks          15
single-port-eco-trial       5        single-port-checks-bad      5
line-store-test             0        single-port-kit-drc         17
stream-join-test            0        mask-changes-bad            12
==========================  =======  ==========================  =======

The memory sampled each minute was never below 31 GB available, at 07:45,
while the sign-off, the own checks and kit DRC ran.

Results
=======

The final DEF and netlist came out equal to run 18's (sha256 df8614f65e28…
and 5bc4a8eb6c77…). Sign-off gave the lines below, and its record item
found all 17 figures equal to those that run 18 wrote to
``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2601 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS knapweed_dsr-1p: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stream join test and the fabric reset release check passed with their
bad cases failing as they must, and so did every own check of run 18 with
its bad cases. Kit DRC found no marker outside the macros and listed the
11,264 ``metal1_pin_Offgrid`` markers of the kit's macro layouts apart. The
metal-only trial passed the frozen check (11 of 11 items) with 4 nets and
299.1 um of touched wire on masks Via1 to Metal4, and its bad cases and the
mask comparison's bad cases failed.

Not Run
=======

The hand-off is not a step of ``make signoff``; run 18 wrote and read back
its views at commit 708ea92, whose layout inputs this run rebuilt
unchanged. Releases 1.0 to 1.4 were not built; they are built at commit
4c45a21.
