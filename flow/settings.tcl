# ==============================================================================
# settings.tcl : layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set flow(design)                knapweed_dsr
set flow(sdc)                   constraints/func.sdc
set flow(site)                  CoreSite
set flow(corner)                slow_1p08V_125C
set flow(threads)               4

# Speed grade: 115 for releases 1.0 and 1.1, 135 for release 1.2. The core
# period itself is the constraints' CORE_PERIOD_NS.
set flow(grade)                 115
if {[info exists ::env(FLOW_GRADE)]} {
    set flow(grade) $::env(FLOW_GRADE)
}
if {$flow(grade) ni {115 135}} {
    error "settings: no speed grade $flow(grade)"
}

# Line buffers: two-port macros for releases 1.0 to 1.4, single-port macros
# of pixel pairs for release 2.0, whose die takes the settings of
# settings_1p.tcl over these
set flow(memory)                2P
if {[info exists ::env(FLOW_MEMORY)]} {
    set flow(memory) $::env(FLOW_MEMORY)
}
if {$flow(memory) ni {2P 1P}} {
    error "settings: no line buffer memory $flow(memory)"
}

# Derates on cells and nets
set flow(derate_early)          0.95
set flow(derate_late)           1.05

# Layers
set flow(signal_layers)         Metal2-Metal5
set flow(top_signal_layer)      Metal5
set flow(top_supply_layer)      TopMetal1
set flow(supply_layers)         {Metal1 Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline. Releases 1.0 to 1.4 stand macros in rows of three across the die.
set floorplan(style)            rows
set floorplan(utilization)      0.56
set floorplan(core_margin)      {20.16 22.68}
set floorplan(channel)          190.0
set floorplan(min_band)         300.0
set floorplan(halo)             12.0

# The SRAM's layout reaches 0.225 um past its abstract, so rows S2 and N2
# stand one cell row apart: abutted, their Metal2 and N-wells break spacing.
set floorplan(row_gap)          3.78

# The 135 MHz grade keeps release 1.1's die, core, macro places and pin
# places, read from a table written from that layout. Derived from its larger
# netlist, the core would gain rows and move the pins and the north taps.
#                               grade     table
set floorplan(outline_tables) {
                                115       {}
                                135       flow/outline_135.tsv
}
set floorplan(outline_table)    [dict get $floorplan(outline_tables) $flow(grade)]

# Cell grid and tracks
set floorplan(scan_flop)        sg13g2_sdfrbpq_1
set floorplan(x_pitch)          0.48
set floorplan(y_pitch)          0.42
set floorplan(tracks)           {Metal1 Metal2 Metal3 Metal4 Metal5}
set floorplan(top_tracks)       {TopMetal1 1.46 2.28}

# Macros
set floorplan(macro_master)     RM_IHPSG13_2P_512x32_c2_bm_bist
set floorplan(macro_pattern)    {u_(current|backward|forward)_([0-9])\.}

# Macro rows from north to south. Each row faces its pins into the band that
# reads it: band A holds the median networks, band B the rest of the pipeline.
#                               row  cascade   stage  column  orientation
set floorplan(macro_plan) {
                                N1   backward  1      0       R0
                                N1   backward  2      1       R0
                                N1   backward  3      2       R0
                                N2   forward   1      0       MX
                                N2   forward   2      1       MX
                                N2   forward   3      2       MX
                                S2   backward  0      0       R0
                                S2   forward   0      1       R0
                                S1   current   0      0       MX
                                S1   current   1      1       MX
                                S1   current   2      2       MX
}

# Units fenced beside the pins of an edge
#                               region    cells     edge      width     clearance
set floorplan(regions)          {}

# Pins by edge
set floorplan(pins_west)        {cur_* bwd_* fwd_*}
set floorplan(pins_east)        {out_*}
set floorplan(pins_south_west)  {h* fabric_clk fabric_rst_n}
set floorplan(pins_south_east)  {scan_* core_clk core_rst_n}
set floorplan(pin_layer_side)   Metal3
set floorplan(pin_layer_south)  Metal2
set floorplan(pin_inset)        10.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Rails
set grid(rail_width)            0.44
set grid(rail_stack_columns)    2

# TopMetal1 straps
set grid(top_width)             12.0
set grid(top_spacing)           4.0
set grid(top_pairs_per_tap)     16

# Metal5 straps over the cells
set grid(metal5_width)          2.5
set grid(metal5_pitch_rows)     8
set grid(metal5_pair_rows)      4

# Metal5 straps over the macros
set grid(macro_halo)            4.0
set grid(macro_metal5_width)    4.0
set grid(macro_metal5_pitch)    20.0

# Supply taps
set grid(tap_fractions)         [list [expr {1.0 / 6}] 0.5 [expr {5.0 / 6}]]
set grid(tap_inset)             2.0

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place(density)              0.60
set place(seed)                 1
set place(overflow)             0.05

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Release 1.3 takes islands of spare cells for metal-only changes. They are
# placed after global placement and scan replacement, so the flops stay plain.
set spares(enabled)             0
if {[info exists ::env(FLOW_SPARES)]} {
    set spares(enabled) $::env(FLOW_SPARES)
}
if {$spares(enabled) && $flow(grade) != 135} {
    error "settings: spares are planned for the 135 MHz grade only"
}

# Cells of an island by row, each with its role
set spares(island_rows) {
    {dfrbpq_0 sg13g2_dfrbpq_1  mux2_0 sg13g2_mux2_1  xor2_0 sg13g2_xor2_1  tiehi_0 sg13g2_tiehi  tielo_0 sg13g2_tielo}
    {nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1  nor2_0 sg13g2_nor2_1  nor2_1 sg13g2_nor2_1
     inv2_0 sg13g2_inv_2  inv2_1 sg13g2_inv_2  a21oi_0 sg13g2_a21oi_1  o21ai_0 sg13g2_o21ai_1
     buf2_0 sg13g2_buf_2  diode_0 sg13g2_antennanp  diode_1 sg13g2_antennanp  tielo_1 sg13g2_tielo  tielo_2 sg13g2_tielo}
}

# Tie nets and their loads, at most Liberty's fanout limit of 8 each. The
# flop's clock is tied low with the rest, and its reset high. A net may not
# share its name with a cell, which the netlist readers refuse.
#                               tie       net     loads
set spares(ties) {
                                tielo_0   low_0   {dfrbpq_0/CLK dfrbpq_0/D mux2_0/A0 mux2_0/A1 mux2_0/S xor2_0/A xor2_0/B buf2_0/A}
                                tielo_1   low_1   {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
                                tielo_2   low_2   {inv2_0/A inv2_1/A a21oi_0/A1 a21oi_0/A2 a21oi_0/B1 o21ai_0/A1 o21ai_0/A2 o21ai_0/B1}
                                tiehi_0   high    {dfrbpq_0/RESET_B}
}

# A don't-touch flop stops the tree builder, so flops are only fixed
set spares(free_masters)        sg13g2_dfrbpq_*

# Grid pitch over the bands and the east slot of row S2, and the search for a
# free place around each target
set spares(pitch)               200.0
set spares(search)              60.0
set spares(gap)                 5.0
set spares(mouth_inset)         2.0

# Units with an island of their own
#                               island        cells
set spares(units) {
                                registers     u_registers.
                                config_sync   u_config_sync.
                                output        u_output.
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

set detail(max_displacement)    {100 20}
set detail(slew_margin)         20
set detail(cap_margin)          20
set detail(max_wire_length)     1500
set detail(setup_margin)        0.1

# ------------------------------------------------------------------------------
# Timing scenes
# ------------------------------------------------------------------------------

# Modes and corners of every stage from the clock tree on
#                               mode      constraints
set timing(modes) {
                                func      constraints/func.sdc
                                shift     constraints/shift.sdc
                                capture   constraints/capture.sdc
}

#                               corner    cells              macros
set timing(corners) {
                                slow      slow_1p08V_125C    slow_1p08V_125C
                                fast      fast_1p32V_m40C    fast_1p32V_m55C
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Tree cells
set cts(buffers)                {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer)            sg13g2_buf_16
set cts(repeaters)              {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate4sd*}

# Liberty allows a fanout of 8 on every pin, clock pins included. Every group
# spans the die's width, so tree buffers may stand 800 um apart: shorter
# steps only add levels, and 400 um gave up to 3.2 ns of insertion delay at
# slow against 2.4 ns here.
set cts(cluster_size)           8
set cts(buffer_distance)        800
set cts(max_skew)               0.15

# The macros' read data bind the core clock, while their inputs have several
# nanoseconds to spare, so the macro clock pins are clocked this much ahead
# of the register mean of their group. The stage fails where a macro stands
# less than the least lead ahead at slow, which at 135 MHz is what the read
# paths need under the router's margins, or more than the ceiling ahead at
# fast. A larger lead adds to the hold slack of the macros' own inputs and
# takes from that of their read data into the registers, so the ceiling is
# the fast lead at which that read hold would reach zero, less 0.1 ns. The
# trees of releases 1.0 and 1.2 stood at least 0.41 and 0.59 ns ahead at
# fast with 1.63 and 1.40 ns of read hold in the worst mode.
#                               grade     lead      least lead  fast ceiling
set cts(macro_leads) {
                                115       {1.0      0.5         1.9}
                                135       {1.5      1.4         1.85}
}
lassign [dict get $cts(macro_leads) $flow(grade)] cts(macro_lead) cts(macro_lead_least) cts(macro_lead_ceiling)

# Each stream input of the 135 MHz grade takes the first of these cells that
# meets hold at the fast corner, where hold repair under the crosstalk
# allowance would put a 0.7 to 1.2 ns delay cell that the setup paths of the
# shorter period cannot carry. The 115 MHz grade leaves the ports to hold
# repair.
#                               grade     cells
set cts(port_cell_lists) {
                                115       {}
                                135       {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
set cts(port_cells)             [dict get $cts(port_cell_lists) $flow(grade)]
set cts(port_patterns)          {cur_* bwd_* fwd_* out_*}

# Delay on the test inputs of the mode muxes, about 0.1 ns a cell at slow
set cts(pad_cell)               sg13g2_buf_1
set cts(pad_tolerance)          0.05
set cts(pad_limit)              40

# Repair
set cts(setup_margin)           0.05
set cts(hold_margin)            0.02

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to detailed routing.
# Metal2 gives every cell its pin access and is the first to crowd.
#                               layer     share
set route(adjustments) {
                                Metal2    0.65
                                Metal3    0.50
                                Metal4    0.15
                                Metal5    0.15
}

# Antennas and extraction
set route(diode)                sg13g2_antennanp
set route(antenna_margin)       10
set route(extraction_rules)     rcx_patterns.rules

# The rules hold the nominal model only. Sign-off timing takes max and min RC
# as the nominal capacitance times 1.12 and 0.88, so the measurements and the
# hand-off parasitics scale the same way and leave resistance as it is.
#                               model     capacitance
set route(rc_models) {
                                max       1.12
                                nominal   1.00
                                min       0.88
}

# Repair on global routes, and the miss in any scene beyond which detailed
# routing does not start
set route(setup_margin)         0.03
set route(hold_margin)          0.03
set route(detail_limit)         0.1

# Decap cells take the free sites before detailed routing, largest first
set route(decap_cells)          {sg13g2_decap_8 sg13g2_decap_4}
set route(gap_filler)           sg13g2_fill_1

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# A scene under these slacks on the extracted wires, or any slew, load,
# fanout or antenna fault, starts a round of repair on the routed design
set eco(setup_limit)            0.0
set eco(hold_limit)             0.0

# Repair targets. At 135 MHz the routing of the repaired nets took back
# about 0.05 ns from the median rank paths under the router's margins, so
# that grade aims 0.1 ns high.
#                               grade     setup     hold
set eco(margins) {
                                115       {0.0      0.0}
                                135       {0.1      0.0}
}
lassign [dict get $eco(margins) $flow(grade)] eco(setup_margin) eco(hold_margin)

# Rounds of antenna repair and rerouting before the stage gives up
set eco(antenna_rounds)         3

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# Touched nets stay below Metal5, so that upper metal keeps its masks. The
# changed paths are timed on extracted wires under the router's margins.
set eco_metal(top_layer)        Metal4
set eco_metal(setup_margin)     $route(setup_margin)
set eco_metal(hold_margin)      $route(hold_margin)

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill takes the gaps of one to three sites that the decap cells leave
set finish(fill_cells)          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Microns per pixel of the final image, about 620 pixels across the die
set finish(picture_resolution)  4

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set check(limits)               signoff/knapweed_dsr.limits.toml
set check(utilization_band)     0.02
set check(aspect_range)         {1.35 1.65}
set check(channel_logic)        0.002
set check(stack_patch)          2.0

# Scan
set check(scan_chains)          16
set check(scan_groups)          4
set check(chain_spread)         10
set check(chain_through)        {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_and2_*}
set check(clock_through)        {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

# New cells take the sites of decap cells, within this many rows of the
# place that their connections give them
set change(prefix)              eco1
set change(site_donors)         {sg13g2_decap_8 sg13g2_decap_4}
set change(search_rows)         20

# A new load joins the nearest net of its source's buffer tree that has room
# under Liberty's fanout limit. Clock, reset and scan-enable pins join only
# nets that already drive such pins, so that they hang on the trees' leaves.
set change(tree_cells)          {sg13g2_buf_* sg13g2_inv_*}
set change(max_fanout)          8
set change(leaf_pins)           {CLK RESET_B SCE}

# Loads farther than this from any leaf with room get a buffer of their own
set change(leaf_reach)          60.0
set change(leaf_buffer)         sg13g2_buf_2

# ------------------------------------------------------------------------------
# Spare checks
# ------------------------------------------------------------------------------

# No logic cell may stand farther than this from an island, so that no ECO
# wire is much longer than twice this
set spares(reach)               150.0

# Roots of the ungated trees on which a spare flop may be clocked later
#                               tree          mux
set spares(clock_muxes) {
                                group_0       u_clocks.u_group_0.u_cell
                                group_1       u_clocks.g_group\[1\].u_mode.u_cell
                                group_2       u_clocks.g_group\[2\].u_mode.u_cell
                                group_3       u_clocks.g_group\[3\].u_mode.u_cell
                                fabric        u_clocks.u_fabric.u_cell
}

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

if {$flow(memory) eq "1P"} {
    source [file join [file dirname [info script]] settings_1p.tcl]
}
