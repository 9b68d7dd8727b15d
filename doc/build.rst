.. ============================================================================
.. build.rst : make targets of the flow, checks and hand-off
.. ============================================================================

==============================
Knapweed-DSR Build and Test
==============================

1  Flow
=======

This checkout builds release 2.0, the 135 MHz grade with spare cells on
single-port line buffers, with make, one Tcl script per stage, each stage
saving its database. A stage is rerun when the content of its inputs
changes, never for a file date, so a fresh checkout rebuilds exactly what
the committed files give. Results go to ``build/``, which is best made a
link to a cache folder, and the layout to ``build/knapweed_dsr_1p``.

The stage targets below, and ``check-floorplan`` with its bad case, which
build what they read, run only when given release 2.0's variables,
``GRADE=135 SPARES=1 MEMORY=1P``, and stop without them. Any other value of
the three stops every target. The other targets read release 2.0's files
as they stand, with or without the variables.

Releases 1.0 to 1.4, with the ECO stage of release 1.1 and the metal-only
change of release 1.4, are built at commit 4c45a21, where ``make signoff``
builds and signs off all six releases and compares releases 1.0 to 1.4
with their committed checksums.

The stage targets are listed below, each given as
``make GRADE=135 SPARES=1 MEMORY=1P TARGET``.

====================  ==============================================================
Target                Result
====================  ==============================================================
``synth``             synthesized netlist ``build/knapweed_dsr_1p/1_synth.v``
``floorplan``         outline, rows, macros, keep-outs, pins and scan flops
``power_grid``        rails, straps, macro grids and supply taps
``gpl``               global placement with the scan chains stitched, which stops on
                      an unconstrained endpoint, a constraint that matches nothing,
                      an illegal macro or an unconnected supply
``place``             electrical repair, legal placement and the spare islands with
                      their list
``clock_tree``        clock trees, test clock alignment and timing repair
``route``             global routing, antenna repair and detailed routing
``eco``               late repairs on the routed design
``final``             fill cells, final checks, the final DEF, netlist and GDS, and a
                      picture
``picture``           picture of the placed design
``placement-review``  worst slack of each stream's port paths, nets crossing between
                      bands and a trial global routing of the placement
====================  ==============================================================

The RTL and bench of release 2.0 are ``rtl/`` and ``tb/`` with two patch
sets applied in turn to copies, so that the checkout's own files stay as
they are. The stage targets write the copies when they need them, and the
targets below write them alone.

=============================  =======================================================
Target                         Result
=============================  =======================================================
``make eco1-sources``          ``rtl/`` and ``tb/`` with ``eco/*.patch`` in
                               ``build/eco1/src``
``make eco2-sources``          that copy with ``eco/grade_id/*.patch`` in
                               ``build/eco2/src``, and its design file with the core
                               clock at 7.407 ns
``make single-port-sources``   the sign-off design file of release 2.0,
                               ``build/knapweed_dsr_1p/design.json``, with the files of
                               ``rtl/single_port/`` and the single-port macro
=============================  =======================================================

2  Sign-off Run
===============

``make signoff`` builds release 2.0 from a clean checkout, signs it off
with ``signoff/knapweed_dsr_1p.toml`` and runs the project's own checks, in
three lanes side by side. A lane goes on after a failed step, a step that
reads another step's results waits for it, and the target fails if any
step fails. The lanes and their steps are given below.

===========  ==================================================================
Lane         Steps, in order
===========  ==================================================================
single-port  ``final``, ``single-port-signoff``, then ``single-port-eco-trial``
             with ``single-port-eco-trial-bad``
checks       ``line-store-test`` and ``stream-join-test``, each with its bad
             case, then ``check-reset-release`` with its bad case,
             ``single-port-checks`` and ``single-port-checks-bad``
drc          ``single-port-kit-drc`` with ``single-port-kit-drc-bad``, then
             ``mask-changes-bad``
===========  ==================================================================

Every step but the two directed tests waits for the layout. Each heavy
step holds a share of 44 GB (``SIGNOFF_BUDGET_GB``) while it runs: 15 GB
for the sign-off, 5 GB for kit DRC and for an own check, 4 GB for a flow
and 3 GB for the mask comparison. A step starts only when its share fits
beside those held. The run ends with each step's verdict and minutes, its
wall time and the lowest available memory, which the steps folder
``build/signoff_steps`` logs each minute. Release 2.0's flow took 5 minutes
and its sign-off 61 minutes in run 17, so the run takes a little over an
hour.

3  Own Checks
=============

The own checks read release 2.0's layout as it stands and never rebuild
it. ``make single-port-checks`` and ``make single-port-checks-bad`` run them
in ``build/knapweed_dsr_1p_checks``, with release 1.4's patched bench. Each
check below can also be run alone, and each ``-bad`` twin must fail on its
committed case.

==================================  ==========================================================
Target                              Result
==================================  ==========================================================
``make single-port-checks``         taps, activity, the measurements, scan and reset
                                    simulation, flooded bench, the spare checks on the
                                    placed and final databases, and the floorplan check
``make single-port-checks-bad``     the bad cases of all of them, each of which must fail
``make check-taps``                 the sign-off configuration's supply taps on the
                                    TopMetal1 straps of the final DEF
``make activity``                   the shift and workload dumps of the final netlist for
                                    the IR loads (``shift-activity``, ``workload-activity``)
``make measure``                    stagger, capture alignment, chains, hold-cell share,
                                    clocks, constraints and the IR drop of both loads, each
                                    also alone (``check-stagger``, ``check-capture``,
                                    ``check-chains``, ``check-hold-share``, ``check-clocks``,
                                    ``check-constrained``, ``ir-workload``, ``ir-shift``),
                                    on ``MEASURE_STAGE=`` (``final`` by default)
``make measure-bad``                every measurement's bad case, with the spoiled spare
                                    list (``check-spare-list-bad``) and the tied spare
                                    clock (``check-clock-tied-bad``)
``make scan-sim``                   shift through all 16 chains of the final netlist
``make reset-x``                    the four-state reset run on the RTL and the netlist
``make bench-flooded``              the bench's flooded frame, which checks the top bits of
                                    the counts, past the sign-off bench's time budget
``make check-spares``               spare list, islands, places, coverage and clock taps of
                                    a database (``SPARES_STAGE=``)
``make single-port-floorplan``      floorplan check of the column floorplan on the placed
                                    and final databases
``make check-floorplan``            floorplan check of ``CHECK_STAGE=`` (``5_detail_place``
                                    by default), given release 2.0's variables
``make equivalence``                equivalence of ``EQUIVALENCE_NETLIST=`` (the
                                    synthesized netlist by default) against the RTL
``make line-store-test``            the directed test of release 1.4's two-port and
                                    release 2.0's single-port line stores against one model
``make single-port-kit-drc``        the kit's DRC on release 2.0's GDS with the single-port
                                    macro layouts read back inside it
``make single-port-kit-drc-bad``    the summary with one off-grid Metal1 pin marker moved
                                    into the channel, and with every marker of a run that
                                    exited with 1 removed
``make kit-drc``                    the kit's DRC on ``KIT_DRC_GDS=``, and ``kit-drc-bad``
                                    two Metal2 wires 0.14 um apart
``make single-port-signoff``        sign-off of release 2.0's layout
``make worst-paths``                worst setup and hold path of each mode from a sign-off
                                    folder (``SIGNOFF_OUT=``)
==================================  ==========================================================

The bad cases of ``check-floorplan``, ``line-store-test`` and
``worst-paths`` are ``check-floorplan-bad``, ``line-store-test-bad`` and
``worst-paths-bad``, and those of the stream-join test and the reset-release
check are their own ``-bad`` targets.

The kit's single-port macro layout holds Metal1 pin shapes off the 5 nm
grid (rule ``metal1_pin_Offgrid``, 1,024 markers in each macro, in its cell
``RM_IHPSG13_1P_BLDRV``). The DRC summary lists markers of that rule inside
the placed macros apart and fails the rule anywhere else. The deck's
runner exits 1 on those markers too, so the summary fails an exit of 1
only when the run left no marker at all.

4  Hand-off and Metal-only ECO
==============================

The hand-off writes every view of release 2.0 and reads each back, as
section 7 of the integration notes describes. The metal-only ECO stage
rewires spare cells of the final layout, as section 13 of the
specification describes. The targets are listed below.

==================================  ==========================================================
Target                              Result
==================================  ==========================================================
``make single-port-handoff``        views of release 2.0, its spare list and map in
                                    ``build/knapweed_dsr_1p/handoff``, after the IR runs of
                                    its own checks, with the model check
``make single-port-handoff-bad``    the spoiled abstract, slow model and constraints, each
                                    of which must fail (``handoff-bad``, ``model-check-bad``,
                                    ``handoff-constraints-bad``)
``make model-check``                timing models of every mode and corner against the
                                    final netlist
``make single-port-picture``        map of the islands over the column floorplan, with the
                                    fence and the macros named
``make readme-picture``             small copies of a picture (``README_PICTURE_STAGE=``)
                                    and of the island map for the README
``make eco-metal``                  the change list ``ECO_METAL_CHANGES=`` wired into the
                                    spares of the final layout, in ``ECO_METAL_OUT=``
``make single-port-eco-trial``      the trial change of the ID's function revision in
                                    ``build/eco_metal_trial_1p``, its AHB reads
                                    (``eco-metal-id``), sign-off's frozen check and the masks
                                    to re-spin
``make single-port-eco-trial-bad``  a decode net taken from another port's read net, and a
                                    moved spare with an added buffer (``eco-metal-bad``),
                                    each of which must stop the stage
``make mask-changes``               per-layer comparison of ``MASK_BEFORE=`` and
                                    ``MASK_AFTER=``, with Metal5 and Via4 allowed only by
                                    ``MASK_ALLOW=``
``make mask-changes-bad``           copies of release 2.0's GDS with one square on
                                    TopMetal1, Activ, Metal5 and an unnamed layer and with
                                    the top cell renamed, each of which must fail on that
                                    alone
==================================  ==========================================================

5  Continuous Integration
=========================

``.ci/run`` installs what CI needs and runs ``make ci``, which writes
release 2.0's sources, starts the sign-off tool's function items at eight
threads and runs the other steps beside them one after another, each at
four threads or fewer. It goes on after a failed step and ends with a
table of each step's verdict and seconds. Each step is also a target of
its own. The times below were measured by ``.ci/run`` with an empty home
folder in a clean clone of commit 3bf6d12 with an empty build folder, in
12 min 8 s in all.

======================  ==============================================================  =======
Step                    Checks                                                          Seconds
======================  ==============================================================  =======
``ci-flow``             the flow through global placement, with its stops               12
``ci-equivalence``      the global placement's netlist against the RTL                  4
``ci-early``            sign-off's early run on the global placement's DEF              54
``ci-floorplan``        floorplan and scan targets on the detailed placement, and       4
                        their bad case
``ci-chains``           the chain check on the detailed placement, and its bad input    1
``ci-reset-release``    the fabric reset release on the global placement, and its       1
                        bad case
``ci-line-store``       the line-store test and its bad case                            2
``ci-stream-join``      the stream join test and its bad case                           1
``ci-function``         the lock, design, bench, mutants and coverage items, beside     728
                        the steps above
======================  ==============================================================  =======

The function items set the time. The sign-off tool builds the bench for
the bench, coverage and mutant items, and the mutant runs take about six
of the twelve minutes.
