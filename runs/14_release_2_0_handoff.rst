.. ============================================================================
.. 14_release_2_0_handoff.rst : release 2.0 hand-off and metal-only trial
.. ============================================================================

==============================================
14  Release 2.0 Hand-off and Metal-only Trial
==============================================

``make GRADE=135 SPARES=1 MEMORY=1P final`` at commit 1792eaa built
release 2.0 from synthesis to GDS in about 4 minutes at four threads.
``make GRADE=135 SPARES=1 MEMORY=1P activity`` and ``ir`` then measured
both IR loads, ``make single-port-handoff`` wrote and read back the views,
and ``make single-port-eco-trial`` made a metal-only change of release
2.0's own in a scratch folder, with the targets as committed beside this
record. The figures below come from the reports of that layout. It has
not been signed off, so its slack is the flow's own.

1  Layout
=========

The layout stands on run 11's outline and floorplan, with the islands of
commit 1792eaa, which add a delay cell and a strong buffer to run 12's. Its stage figures are
listed below, worst over each scene, in ns.

==============  ==========  ==========
Scene           Setup       Hold
==============  ==========  ==========
func_slow       +0.095      +0.130
func_fast       +1.736      +0.046
shift_slow      +4.171      +0.222
shift_fast      +6.614      +0.058
capture_slow    +4.254      +0.313
capture_fast    +6.621      +0.079
==============  ==========  ==========

Routing left func_slow at -0.205 ns, which the ECO stage repaired with 161
cells. The final layout holds 40,615 standard cells with 668,115 um² of
cell area, 3,153 of them hold cells (5.35% of the cell area), at 58.3%
utilization, with no global routing overflow, no router violation and no
antenna fault. A second build of the same commit into another folder, from
the floorplan on, gave the same final DEF, netlist and spare list byte for
byte and the same GDS with its time stamps zeroed, so the trial list's net
names hold for a rebuild of this commit.

2  IR Drop
==========

The first workload dump stopped on the bench's first check::

    BENCH ERROR at 423.0 ns, core cycle 57: ID reads 4b441212

``workload-activity`` takes the locked bench unless ``BENCH_FILES`` names
another, and the locked bench expects the ID of release 1.0. Release 2.0
reads release 1.4's ID, so the dump was made again with the bench that
carries release 1.4's patch (``build/eco2/src/tb``), which passed. Both
loads were then measured on the simulated activity, with the voltages in
``build/knapweed_dsr_1p_checks/measure``.

========  ==========  ==========  ====================  ====================  =======
Load      Power       Macros      VDD worst, x1.25      VSS worst, x1.25      Verdict
========  ==========  ==========  ====================  ====================  =======
workload  137.0 mW    73.2 mW     11.46 mV, 1.194%      11.55 mV, 1.203%      PASS
shift     37.5 mW     3.9 mW      3.91 mV, 0.407%       4.21 mV, 0.439%       PASS
========  ==========  ==========  ====================  ====================  =======

The limit is 2% at 1.25 times the load. The macro power rests on the kit's
typical Liberty view of the macro, so it is an estimate.

3  Hand-off
===========

``make single-port-handoff`` wrote and read back the views in 42 s, and
the model check followed. The read-back found the GDS with one top cell,
11 macros and every cell of the DEF, both netlists equivalent to the final
netlist, the abstract of 2,126.40 x 1,436.40 um with 286 pins and its 12
supply taps on TopMetal1 pins of their rails, and the periods and waveforms
of every clock in the three constraint files. The six models lie close to
the netlist's timing, as below (bar 10 ps).

========  ======  ======  ============================================
Mode      Corner  Values  Largest difference
========  ======  ======  ============================================
func      slow    1,166   0.2 ps (``core_rst_n`` setup)
func      fast    1,166   -0.6 ps (``htrans[1]`` setup)
shift     slow    1,381   -1.2 ps (``hreadyout`` from ``fabric_rst_n``)
shift     fast    1,381   -0.8 ps (``hreadyout`` from ``fabric_rst_n``)
capture   slow    1,366   -1.2 ps (``hreadyout`` from ``fabric_rst_n``)
capture   fast    1,366   -0.8 ps (``hreadyout`` from ``fabric_rst_n``)
========  ======  ======  ============================================

The abstract's bad case dropped the strap under the taps at 1,230.4 um,
the middle of the older dies, and its expected fault named that place. It
now takes the middle VDD tap from the layout's own tap record (1,055.2 um
on this die) and shortens the outline by one cell row from the abstract's
own height. On a copy of release 1.4's abstract it spoils the same strap
as before. ``make single-port-handoff-bad`` then failed as expected on each
spoiled view::

    fault       abstract: VDD tap at 1055.200 2.000 is on no TopMetal1 pin of VDD
    func    slow   cur_tvalid       core_clk    hold          rise           -          -      0.948         -  FAIL no arc in the model
    fault       constraints: knapweed_dsr_func.sdc: core_clk period 8.0000 ns, not 7.4070 ns

The island map drew the macros and islands of the column floorplan but
neither the ingress fence nor which macro is which. It now draws the fences
of the DEF, and names each macro by cascade and stage when asked, which
release 2.0's map does. Release 1.3's map comes out byte for byte as
before.

4  Metal-only Trial
===================

The trial list (``tests/cases/eco_metal_trial_1p.txt``) sets the function
revision of ``ID`` from 2 to 3, so that release 2.0 would read
0x4B44_1312. It was traced on this layout's final netlist: ``net13441``
drives the port cell of ``hrdata[30]``, which only ``ID`` sets, and
``net13447`` the port delay cell of ``hrdata[8]``, which reads 0 in
``ID``. The XOR2 of ``grid_slot_0_0_03``, about 50 um north of both port
cells in the free west slot of row S1, takes both, and the port delay cell
moves onto its output. The stage reported the figures below.

========================  =========================================
Item                      Result
========================  =========================================
function checks           4 passed
pin changes               4 on 4 nets, 1 spare used
nets held                 40,791
touched nets' wire        300.1 um, Metal2 to Metal4
router violations         0, none above Metal4, none unrouted
nets compared             4 touched nets changed and nothing else
changed paths timed       11 pins in 6 scenes, none below the margins
========================  =========================================

The changed paths cost the read of ``hrdata[8]`` 0.368 ns of setup at the
slow corner, against the 11 ns budget of the fabric clock.

==============  ======  ==========  ==========
Port            Scene   Release     Trial
==============  ======  ==========  ==========
``hrdata[8]``   setup   +4.661 ns   +4.293 ns
``hrdata[8]``   hold    +0.337 ns   +0.360 ns
``hrdata[30]``  setup   +5.813 ns   +5.758 ns
``hrdata[30]``  hold    +0.308 ns   +0.314 ns
==============  ======  ==========  ==========

Setup is at func_slow and hold at func_fast, with the stage's margins. The
AHB reads of the release's final netlist gave 4b441212 and those of the
trial's 4b441312, and each failed on ``ID`` alone when the other's was
expected. Sign-off's frozen check, run alone with
``signoff/knapweed_dsr_1p_eco_trial.toml``, passed 11 of 11 items: the base
layers, ports, pins, pin order and outline, and Via4 to TopMetal2. It gave
0 cells added, removed, resized or moved and 4 nets rerouted.

The per-layer comparison of the two GDS files found Via1, Metal2, Via2,
Metal3, Via3 and Metal4 changed, the masks that the trial would re-spin, and
every other layer of the 34 unchanged, in 226 s. The whole target took
5 min 20 s.

Both bad cases stopped the stage before routing and left no layout. With
``net13441`` replaced by ``net13442``, which feeds ``hrdata[3]``, the
function checks failed::

    eco-metal: changes line 19: net13442 reaches hrdata[3] through buffers, not hrdata[30]
    eco-metal: changes line 21: output13473/A sits on net13441, not on net13442

With the XOR2 moved by one site and a buffer added, the cell comparison
failed on both.

5  Not Run or Open
==================

- Neither the sign-off of this layout, its own checks
  (``single-port-checks``) nor the kit's DRC was run here. The slack above
  is the flow's.
- The trial's mask list is not held to its routed layers as release 1.4's
  is, since that check reads release 1.4's frozen table.
- The trial list names tool-made nets of this layout. A layout built from
  other settings or sources of release 2.0 gets other names, and the
  function checks then stop the stage until the list is traced again.
- ``workload-activity`` under ``MEMORY=1P`` still takes the locked bench by
  default, which fails on release 2.0's ID.
