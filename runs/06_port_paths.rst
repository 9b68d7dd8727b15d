.. ============================================================================
.. 06_port_paths.rst : flow and sign-off slack on the stream port paths
.. ============================================================================

================
06  Port Paths
================

The stream inputs of release 1.0 start the paths with the least setup slack
in the functional mode. The flow's ECO stage of run 05
(``build/knapweed_dsr/reports/8_eco.rpt``) gives +0.703 ns at the slow corner
on ``fwd_tvalid`` to ``u_ingress.u_forward.entry[29]``, while the sign-off
run of run 05 (``build/signoff/knapweed_dsr/timing/func/slow_1p08V_125C``)
gives +1.295 ns worst, on ``out_tready`` to ``u_output.head[16]``. This run
traces the difference on both paths and asks whether the delay cells on the
west inputs are needed. No layout was changed. Every figure below comes from
timing sessions on release 1.0's databases, run in a scratch folder outside
the repository: the router's timer on ``build/knapweed_dsr/8_eco.odb`` with
the ECO stage's own scripts, and OpenROAD on sign-off's
``layout/final.odb`` and SPEF files, read the way sign-off's ``sta.tcl``
reads them.

1  Setup on the Port Paths
==========================

Most of the difference comes from the router's own timing margins, which the
constraints hook (``tools/hooks/constraints.tcl``) turns on for every stage.
They multiply late data delays by 1.15, the factor that the router takes for a
design with clock gates, and adds a crosstalk allowance that slows late
edges by the coupling of each net. Sign-off times the SPEF with OpenROAD's
timer on the Liberty tables alone, with coupling capacitance grounded, so it
has neither. The margins leave slews and clock paths alone. On ``fwd_tvalid`` the
port's delay cell ``input12430`` takes 1.159 ns under the margins and 0.803 ns
without them, at the same 0.298 ns slew and 44 fF load. The margins cost the
``fwd_tvalid`` path 0.982 ns and the ``out_tready`` path 0.582 ns, which is
why the flow's worst path is the first and sign-off's the second.

The other differences are small and partly cancel. The ECO stage extracts
with the nominal rules, while sign-off's slow corner takes the same rules
with capacitance times 1.12, which costs 80 and 44 ps. The two extractions
differ by 7 and 22 ps at nominal capacitance. The ECO stage also reads the
constraints before it extracts, so each port budget takes as its reference
the register nearest the mean clock arrival on unextracted timing
(``u_line_store.above[0]``). With wires that register is 60 ps later than
the one that sign-off picks after reading its SPEF
(``g_colour[2].u_median.window[28]``), which costs the flow 60 ps of setup
on every input.

The table takes both paths from the ECO stage's figure to sign-off's,
changing one thing per row. Each slack is in ns, in the functional mode at
the slow corner, and each difference is to the row above.

====  ================================================  ==============  ========  ==============  ========
Row   Change                                            ``fwd_tvalid``  Diff.     ``out_tready``  Diff.
====  ================================================  ==============  ========  ==============  ========
0     ECO stage as run (router, own extraction)         +0.7034                   +0.7189
1     factor 1.15 on late data removed                  +1.1855         +0.4821   +1.0907         +0.3718
2     crosstalk allowance removed, margins off          +1.6855         +0.5000   +1.3008         +0.2101
3     sign-off's extraction, nominal capacitance        +1.6782         -0.0073   +1.2790         -0.0218
4     capacitance times 1.12 (sign-off's slow SPEF)     +1.5985         -0.0797   +1.2349         -0.0441
5     sign-off's reference register for the budgets     +1.6588         +0.0603   +1.2951         +0.0602
6     OpenROAD in place of the router's timer           +1.6594         +0.0006   +1.2952         +0.0001
====  ================================================  ==============  ========  ==============  ========

Row 6 equals sign-off's figures (1.659371 ns for ``fwd_tvalid`` in its
``sta.tsv`` and 1.2952 ns in its ``setup.rpt``). The two margins
interact. Removed in the other order, the crosstalk allowance gives 0.575 ns
on ``fwd_tvalid`` and the factor 0.407 ns. The margin setting's other parts changed
no slack. In the OpenROAD session the router's own extraction gave
+1.7028 and +1.3181 ns with sign-off's reference register, against +1.7030
and +1.3183 ns in the router, and the flow's reference register gave +1.5986
and +1.2345 ns, against row 4.

The lines below are from the ECO stage's path report
(``8_eco_paths.rpt``, run 05), on ``fwd_tvalid``.

.. code-block:: text

                     0.08    0.00    2.43 ^ u_line_store.above[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             3.50    5.93 ^ input external delay
        1    0.00    0.03    0.01    5.95 ^ fwd_tvalid (in)
        1    0.04    0.30    1.16    7.11 ^ input12430/X (sg13g2_dlygate4sd3_1)
                                     0.70   slack (MET)

The lines below are from sign-off's ``setup.rpt`` (run 05, functional mode,
slow corner), on ``out_tready``.

.. code-block:: text

                       0.0684    0.0023    2.4753 ^ g_colour[2].u_median.window[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 4.3000    6.7753 ^ input external delay
        1    4.1107    0.0344    0.0056    6.7809 ^ out_tready (in)
        2   15.8095    0.1318    0.6602    7.4411 ^ input12475/X (sg13g2_dlygate4sd3_1)
                                           1.2952   slack (MET)

The ECO stage has 0.82 ns on the same cell ``input12475``, and 0.66 ns
without the margins.

The items below are alike in both runs, so they add nothing to the
difference. Each was checked in the sessions named.

===================================  ==========================================================
Item                                 Finding
===================================  ==========================================================
derates                              5% early and late on cells and nets from the functional
                                     constraints in both, with no instance or depth derate.
                                     Set to 1.0 in the OpenROAD session they are worth 0.369 ns
                                     on ``fwd_tvalid`` and 0.344 ns on ``out_tready``.
clock latency                        Propagated in both, from the built tree. Both reports
                                     expand the reference and capture clock paths.
driving cell and load                ``sg13g2_buf_2`` on the west inputs and ``sg13g2_buf_4`` on
                                     ``out_tready`` from the port constraints in both. The
                                     port's row differs by under 1 ps (0.0122 and 0.0130 ns).
delay cell slew and load             0.298 ns and 44 fF on ``input12430`` in the router, 0.319 ns
                                     and 48 fF with sign-off's SPEF. Its delay moves from
                                     0.803 to 0.818 ns with them, against 0.356 ns for the margins.
===================================  ==========================================================

2  Delay Cells on the West Inputs
=================================

Of the 108 west inputs (``cur_*``, ``bwd_*``, ``fwd_*``), 106 load logic.
On 100 of them the first cell is a ``sg13g2_dlygate4sd3_1``: 96 are port
buffers that hold repair resized in the clock tree stage, and 4 are cells
that it inserted. Together they take 1,633 um2, or 0.30% of the cell area.

The budgets give the west inputs 0.0 ns minimum input delay from the mean
clock arrival at the registers, and the core clock 50 ps hold uncertainty
(Knapweed-DSR Specification, section 10). The timer launches such an input
at the early arrival of the reference register and captures it at the late
arrival of the port register. The input path must therefore cover the skew
and the 5% derates of both clock paths, plus 50 ps, less the register's
hold time. On ``bwd_tdata[3]`` at the fast corner that is 0.9622 ns at the
reference, 1.0759 ns at ``u_ingress.u_backward.entry[3]``, 0.050 ns and
-0.095 ns, so 0.069 ns must come from the path.

The table gives the worst hold slack over the 106 inputs in the functional
mode at the fast corner. It comes from the OpenROAD session with sign-off's
constraints, min RC SPEF and derates, with each delay cell replaced in
place. The wires and the other cells are those of the layout.

====================================  ==========  =================  ============
Cells first on the inputs             Worst (ns)  Input              Under 100 ps
====================================  ==========  =================  ============
delay cells, as built                 +0.1837     ``fwd_tdata[29]``  0
``sg13g2_buf_1``                      +0.0674     ``bwd_tdata[3]``   52
``sg13g2_buf_2``                      +0.0541     ``bwd_tdata[3]``   86
``sg13g2_buf_4``                      +0.0488     ``bwd_tdata[3]``   94
``sg13g2_buf_8``                      +0.0469     ``bwd_tdata[3]``   94
delay cells with zero cell delay      +0.0067     ``bwd_tdata[3]``   95
``sg13g2_buf_1``, derates set to 1.0  +0.1763     ``cur_tdata[12]``  0
====================================  ==========  =================  ============

The first row equals sign-off's own figure for that input (0.183672 ns in
its ``sta.tsv``). At the slow corner the same inputs have +0.5439 ns of hold
slack with the cells and +0.2611 ns with ``sg13g2_buf_1``, and the worst
setup slack of a west input (``fwd_tvalid``) rises from +1.6594 to
+2.1755 ns without them. The test modes time the west inputs on
``scan_clk_0``. At the fast corner the worst input there has +0.1813 ns
(shift) and +0.1761 ns (capture) with the cells, +0.0650 and +0.0598 ns with
``sg13g2_buf_1``, and +0.0034 and -0.0019 ns with zero cell delay, all on
``bwd_tdata[3]``.

The router sees the need differently. Its timing of the ECO stage at the
fast corner gives +0.092 ns with the cells, and -0.060 ns on
``fwd_tdata[10]`` with ``sg13g2_buf_1`` in their place, with 82 inputs
negative. Without the crosstalk allowance, which also hastens early edges,
it gives +0.084 ns. The repair in the clock tree stage worked under the same
margins, so the allowance is what asked for the cells.

Against the budgets the delay cells are not needed, as long as each input
keeps a port buffer. With ``sg13g2_buf_1`` every west input meets hold at
the fast corner in all three modes with sign-off's parasitics and derates,
by 60 ps at least, and in the functional mode a buffer of any drive leaves
47 ps. A bare wire from the port is the limit: with the cells' delay set to
zero the worst input keeps +7 ps in the functional mode and misses by 2 ps
in capture. The margin is thin either way. Without the cells 52 to 94 inputs
have under 100 ps of hold slack in the functional mode, so removing them in
an ECO would need the same check on the changed layout.

3  Worst Paths of a Sign-off Run
================================

``make worst-paths SIGNOFF_OUT=FOLDER`` prints, for each mode of the
sign-off configuration, the worst setup path at the slow corner and the
worst hold path at the fast corner from sign-off's timing reports, with the
largest stages of each and the net into each stage from sign-off's layout
netlist. ``make worst-paths-bad`` runs it on a copy without mode
``capture``, without shift's fast hold report and with one row cut short,
and passes only when all three are reported. Both passed on this build.

The table gives its figures for run 05's folder
(``build/signoff/knapweed_dsr``).

=======  ==========  =======================================================  =========  ============================================================================
Mode     Setup (ns)  Worst setup path                                         Hold (ns)  Worst hold path
=======  ==========  =======================================================  =========  ============================================================================
func     +1.2952     ``out_tready`` to ``u_output.head[16]``                  +0.0931    ``u_line_store.above_channel[59]`` to ``u_line_store.above[54]``
shift    +5.0227     ``u_registers.data_phase_address[7]`` to ``hrdata[11]``  +0.0932    ``u_line_store.above_channel[59]`` to ``u_line_store.above[54]``
capture  +5.0075     ``u_registers.data_phase_address[7]`` to ``hrdata[11]``  +0.0794    ``u_density.last_replaced_count[6]`` to ``u_config_sync.status_holding[24]``
=======  ==========  =======================================================  =========  ============================================================================

The stages that dominate the functional setup path are the delay cells
``input12475`` (0.660 ns, net ``out_tready``) and ``hold13502`` (0.354 ns,
net ``_02132_``), and the AND gate ``_21753_`` (0.278 ns, net ``_01965_``).

4  Not Run or Open
==================

- No database was changed. The delay cells were replaced only inside timing
  sessions, so placement and wires stay those of the delay cells.
- The typical corner was not timed. In the shift and capture modes only
  ``sg13g2_buf_1`` and zero cell delay were timed in place of the cells.
- The repair of the clock tree stage was not rerun, so the router's need for
  the cells is shown on the routed layout only.
- Whether the router's own margins should stay on, or the ECO stage should read its
  constraints after extraction, is not decided here. Both are inputs of
  release 1.0's stages and cannot change without rebuilding it.
