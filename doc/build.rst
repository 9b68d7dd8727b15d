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
``SPARES=1`` for release 1.3 and the stage of release 1.4. With both,
``MEMORY=1P`` selects release 2.0, whose single-port line store and die
settings the default ``MEMORY=2P`` leaves out.

The stage and release targets are listed below.

============================================  ==========================================================
Command                                       Result
============================================  ==========================================================
``make synth``                                synthesized netlist ``build/knapweed_dsr/1_synth.v``
``make place``                                floorplan, power grid, placement and scan chains
``make final``                                clock tree, routing, ECO stage, decap and fill, and the
                                              final DEF, netlist and GDS of release 1.0
``make eco1``                                 the ECO layout of release 1.1 in ``build/eco1``
``make GRADE=135 final``                      release 1.2 in ``build/knapweed_dsr_135``
``make GRADE=135 SPARES=1 final``             release 1.3 in ``build/knapweed_dsr_spares``, from
                                              release 1.2's netlist, with the spare islands
``make GRADE=135 SPARES=1 eco2``              release 1.4 in ``build/knapweed_dsr_eco2``, release
                                              1.3's layout with the grade's own ID as a
                                              metal-only change
``make GRADE=135 SPARES=1 MEMORY=1P final``   release 2.0 in ``build/knapweed_dsr_1p``, a full
                                              synthesis of release 1.4's sources with the
                                              single-port line store, on a die of its own
``make picture``                              picture of the placed design
============================================  ==========================================================

2  Sign-off and Release Checks
==============================

``make signoff`` builds releases 1.0 to 1.4 and 2.0 from a clean checkout
and signs each off in nine lanes side by side, as the Makefile's sign-off
section sets out. Every release gets its sign-off run, its own checks with
their bad cases and the kit's DRC, and the netlists, DEF and GDS of
releases 1.0 to 1.4 are compared with their committed checksums. Release
2.0 also gets its metal-only trial and the directed line-store test. At
most two sign-offs run at their peak, and every heavy step waits for its
share of memory. The target fails if any step fails, and it ends with its
wall time and the lowest available memory.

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
``make spares-checksums``           the same for release 1.3, in
                                    ``SPARES_CHECKSUM_FOLDER=`` if given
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
``make line-store-test``            the directed test of release 1.4's and release 2.0's
                                    line stores against one model, and
                                    ``line-store-test-bad`` its bad case
==================================  ==========================================================

3  Hand-off and Metal-only ECO
==============================

The hand-off targets write every view of a release and read each back, as
section 7 of the integration notes describes. The metal-only ECO stage works
on a release with spare islands, as section 13 of the specification
describes, and is tried on releases 1.3 and 2.0.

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
``make single-port-handoff``        views of release 2.0, its spare list and map in
                                    ``build/knapweed_dsr_1p/handoff``, after the IR runs of
                                    its own checks, and ``single-port-handoff-bad`` its
                                    bad cases
``make single-port-eco-trial``      the trial change of release 2.0's ID revision in
                                    ``build/eco_metal_trial_1p``, its AHB reads and
                                    sign-off's frozen check alone, and
                                    ``single-port-eco-trial-bad`` its bad cases
==================================  ==========================================================

4  Release 1.4
==============

Release 1.4 is built and checked by the targets below, as section 14 of the
specification describes. The layout and its own checks take
``GRADE=135 SPARES=1``, as ``make signoff`` gives them.

==================================  ==========================================================
Command                             Result
==================================  ==========================================================
``make eco2-sources``               release 1.1's patched sources with the patches of
                                    ``eco/grade_id/``, in ``build/eco2/src``
``make eco2-synth``                 netlist of the patched RTL at 7.407 ns,
                                    ``build/eco2/1_synth.v``
``make eco2-equivalence``           equivalence of that netlist against the patched RTL
``make eco2-endpoints``             changed endpoints of release 1.2's netlist against the
                                    patched one, which must equal
                                    ``eco/grade_id/changed_endpoints.txt``
``make eco2-endpoints-bad``         the comparison with ``hrdata[13]`` inverted, which must
                                    fail on that point alone
``make eco2``                       the layout, after release 1.3's sums and the endpoint
                                    list, with the timing of release 1.3's changed paths
                                    and the masks to re-spin
``make eco2-bad``                   the stage's five bad cases ``eco2-start-bad``,
                                    ``eco2-function-bad``, ``eco2-wires-bad``,
                                    ``eco2-ties-bad`` and ``eco2-timing-bad``, each of
                                    which must stop it
``make eco2-masks``                 per-layer comparison with release 1.3's GDS, and the
                                    mask list held to the routed and the frozen layers
``make eco2-masks-bad``             the mask list check on a report with no mask and on
                                    one with Metal5, both of which must fail
``make mask-changes``               per-layer comparison of ``MASK_BEFORE=`` and
                                    ``MASK_AFTER=``, with Metal5 and Via4 allowed only
                                    by ``MASK_ALLOW=``
``make mask-changes-bad``           copies of release 1.3's GDS with one square on
                                    TopMetal1, Activ, Metal5 and an unnamed layer, each of
                                    which must fail on that layer alone
``make eco2-checks``                own checks of release 1.3 on release 1.4's layout, and
                                    the flooded bench on the patched RTL
``make eco2-checks-bad``            their bad cases, with ``eco2-bad``, ``eco2-masks-bad``
                                    and ``eco2-endpoints-bad``
``make eco2-kit-drc``               the kit's DRC on release 1.4's GDS
``make eco2-floorplan``             floorplan check of release 1.4, and
                                    ``eco2-floorplan-bad`` its bad cases
``make eco2-picture``               map of the islands with the used spare
``make eco2-handoff``               views of release 1.4 with the spare list, its map and
                                    the masks to re-spin, in
                                    ``build/knapweed_dsr_eco2/handoff``
``make eco2-handoff-bad``           the hand-off and model check bad cases on release 1.4
``make eco2-signoff``               sign-off of release 1.4, from release 1.3's folder only
``make eco2-bench-release``         release 1.4's bench at gate level on release 1.3's
                                    final netlist, which must fail on ID reads alone
==================================  ==========================================================

5  Release 2.0
==============

Release 2.0 is built by ``make GRADE=135 SPARES=1 MEMORY=1P final``, as
section 15 of the specification describes. Its own checks, kit DRC and
sign-off read that layout as it stands and work in
``build/knapweed_dsr_1p_checks``. The targets are listed below.

==================================  ==========================================================
Command                             Result
==================================  ==========================================================
``make single-port-checks``         release 1.4's own checks on release 2.0's layout with
                                    release 1.4's patched bench: taps, activity, both IR
                                    loads, stagger, capture, chains, hold share, clocks,
                                    constraints, scan and reset simulation, flooded bench,
                                    the spare checks on the placed and final databases and
                                    the floorplan check
``make single-port-checks-bad``     their bad cases, each of which must fail, with the
                                    taps, islands and floorplan of this die
``make single-port-floorplan``      floorplan check of the column floorplan on the placed
                                    and final databases, and ``single-port-floorplan-bad``
                                    its bad case
``make single-port-kit-drc``        the kit's DRC on release 2.0's GDS with the single-port
                                    macro layouts read back inside it
``make single-port-kit-drc-bad``    the summary with one off-grid Metal1 pin marker moved
                                    into the channel, and with every marker of a run that
                                    exited with 1 removed, each of which must fail
``make single-port-signoff``        sign-off of release 2.0's layout with
                                    ``signoff/knapweed_dsr_1p.toml``
``make single-port-picture``        map of the islands over the column floorplan, with the
                                    fence and the macros named
==================================  ==========================================================

The kit's single-port macro layout holds Metal1 pin shapes off the 5 nm
grid (rule ``metal1_pin_Offgrid``, 1,024 markers in each macro, in its cell
``RM_IHPSG13_1P_BLDRV``). The DRC summary lists markers of that rule inside
the placed macros apart and fails the rule anywhere else. The deck's
runner exits 1 on those markers too, so the summary fails an exit of 1
only when the run left no marker at all. The two-port macro has no such
marker.

On the final layout of release 2.0 (run 15) ``make single-port-checks``
passed and every case of ``make single-port-checks-bad`` failed as it
must. Sign-off passed all 29 items with its record in 41 minutes. ``make
single-port-kit-drc`` found the 11,264 markers of the macros and no other
and passed with 0 markers outside them, and ``make single-port-kit-drc-bad``
failed on the moved marker. Run 13
gives the first run of these checks and run 14 the first hand-off and
trial.

6  Continuous Integration
=========================

``.ci/run`` installs what CI needs and runs ``make ci``: the bench, mutants
and coverage by the sign-off tool, the patched bench of release 1.1, the
flows of releases 1.0 and 1.2 through global placement and of release 1.3
through detailed placement, where its islands are made, the floorplan and
spare checks with their bad cases, equivalence of release 1.0's placed
netlist, the early sign-off of the constraints of releases 1.0, 1.2 and 1.3,
and the chain check with its bad input. Its part for release 1.4, ``make
ci-eco2``, runs the design and bench items on the patched RTL, the
equivalence of its netlist and the changed-endpoint comparison with its bad
case. Its part for release 2.0, ``make ci-single-port``, runs the lock,
design and bench items on release 2.0's RTL, the directed line-store test
with its bad case, and the synthesis of release 2.0 with its equivalence.
``.ci/run`` with an empty home folder passed at commit fd95593 in
9 min 57 s.
