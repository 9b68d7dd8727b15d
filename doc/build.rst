.. ============================================================================
.. build.rst : make targets of the flow, checks and hand-off
.. ============================================================================

==============================
Knapweed-DSR Build and Test
==============================

1  Flow
=======

The layout is built by make, one Tcl script per stage, each stage saving its
database. A stage is rerun when the content of its inputs changes, never for
a file date, so a fresh checkout rebuilds exactly what the committed files
give. Results go to ``build/``, which is best made a link to a cache folder.
Every stage target takes ``GRADE=135`` for the 135 MHz grade and, with it,
``SPARES=1`` for release 1.3.

The stage and release targets are listed below.

==================================  ==========================================================
Command                             Result
==================================  ==========================================================
``make synth``                      synthesized netlist ``build/knapweed_dsr/1_synth.v``
``make place``                      floorplan, power grid, placement and scan chains
``make final``                      clock tree, routing, ECO stage, decap and fill, and the
                                    final DEF, netlist and GDS of release 1.0
``make eco1``                       the ECO layout of release 1.1 in ``build/eco1``
``make GRADE=135 final``            release 1.2 in ``build/knapweed_dsr_135``
``make GRADE=135 SPARES=1 final``   release 1.3 in ``build/knapweed_dsr_spares``, from
                                    release 1.2's netlist, with the spare islands
``make picture``                    picture of the placed design
==================================  ==========================================================

2  Sign-off and Release Checks
==============================

``make signoff`` builds the four releases from a clean checkout and signs
each off in lanes side by side, as the Makefile's sign-off section sets out.
Every release gets its sign-off run, its own checks with their bad cases and
the kit's DRC, and the netlists, DEF and GDS of releases 1.0 to 1.2 are
compared with their committed checksums. The target fails if any step fails.

The checks that make signoff runs can also be run one at a time.

==================================  ==========================================================
Command                             Result
==================================  ==========================================================
``make release-checks``             own checks of release 1.0: activity, stagger, capture,
                                    chains, hold-cell share, clocks, constraints, IR drop of
                                    both loads, scan and reset simulation, flooded bench
``make eco1-checks``                the same on release 1.1, and the patched bench on
                                    release 1.0's RTL, where its new phases must fail
``make grade-checks``               the same on release 1.2
``make spares-checks``              the same on release 1.3, with the spare checks on the
                                    placed and final databases
``make spares-checks-bad``          the bad cases of release 1.3's checks, each of which
                                    must fail, and likewise for the other releases
``make check-spares``               spare list, islands, coverage and clock taps of a
                                    database (``SPARES_STAGE=``)
``make release-checksums``          netlists and DEF of releases 1.0 to 1.2 against
                                    ``runs/release_checksums.sha256``, and their GDS with
                                    time stamps zeroed against ``runs/release_gds_zeroed.sha256``
``make kit-drc``                    the kit's DRC deck on a final GDS with the SRAM layouts
                                    inside, markers counted by rule
``make path-groups``                worst slack by path group from a sign-off folder
                                    (``SIGNOFF_OUT=``), and ``path-groups-flow`` from the
                                    flow's timing
``make worst-paths``                worst setup and hold path of each mode from a sign-off
                                    folder
``make bench-flooded``              the bench's flooded frame, which checks the top bits of
                                    the counts, past the sign-off bench's time budget
``make equivalence``                equivalence of a netlist against the RTL
==================================  ==========================================================

3  Hand-off and Metal-only ECO
==============================

The hand-off targets write every view of a release and read each back, as
section 7 of the integration notes describes. The metal-only ECO stage works
on release 1.3 only, as section 13 of the specification describes.

==================================  ==========================================================
Command                             Result
==================================  ==========================================================
``make handoff``                    views of release 1.0 in ``build/handoff``
``make eco1-handoff``               views of release 1.1 in ``build/eco1/handoff``
``make grade-handoff``              views of release 1.2 in ``build/knapweed_dsr_135/handoff``
``make spares-handoff``             views of release 1.3 and its spare list in
                                    ``build/knapweed_dsr_spares/handoff``
``make model-check``                timing models of every mode against the netlist
``make eco-metal``                  the change list ``ECO_METAL_CHANGES=`` wired into the
                                    spares of release 1.3's layout, in ``ECO_METAL_OUT=``
``make eco-metal-trial``            the trial change of the grade's ID, its AHB reads and
                                    sign-off's frozen check with the base layers held
==================================  ==========================================================

4  Continuous Integration
=========================

``.ci/run`` installs what CI needs and runs ``make ci``: the bench, mutants
and coverage by the sign-off tool, the patched bench of release 1.1, the
flows of releases 1.0 and 1.2 through global placement and of release 1.3
through detailed placement, where its islands are made, the floorplan and
spare checks with their bad cases, equivalence of release 1.0's placed
netlist, the early sign-off of the constraints of releases 1.0, 1.2 and 1.3,
and the chain check with its bad input.
