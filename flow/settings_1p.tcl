# ==============================================================================
# settings_1p.tcl : layout settings of the single-port die
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Two macro columns at the west and east edges of the core, with a channel
# between them that runs the full height. The outline follows from the cell
# and macro area at the target utilization and aspect ratio.
set floorplan(style)            columns
set floorplan(aspect)           1.5
set floorplan(min_channel)      300.0

# Placement adds repair buffers and the spare islands to the synthesized
# cells with their scan flops: 11.9% more cell area at the first placement
# of this die, for which the outline is sized.
set floorplan(cell_growth)      1.12
set floorplan(outline_table)    {}

# Macros
set floorplan(macro_master)     RM_IHPSG13_1P_256x64_c2_bm_bist

# Macro rows from north to south, in pairs facing three logic bands: band A
# holds the median networks, band M the detector, dilation and density
# monitor, band B the ingress, sequencer, output stage and registers.
#                               row  cascade   stage  column  orientation
set floorplan(macro_plan) {
                                N1   backward  2      0       R0
                                N1   forward   2      1       R0
                                N2   backward  3      0       MX
                                N2   forward   3      1       MX
                                M1   backward  1      0       R0
                                M1   forward   1      1       R0
                                M2   backward  0      0       MX
                                M2   forward   0      1       MX
                                S2   current   0      0       R0
                                S2   current   1      1       R0
                                S1   current   2      1       MX
}

# Rows, bands and the single cell row between rows standing back to back,
# from south to north
set floorplan(stack)            {S1 band S2 gap M2 band M1 gap N2 band N1}

# The stream ingress would follow the join's loads into the channel, about
# 800 um from its pins, where the stream inputs miss setup by 0.13 ns at the
# slow corner after the clock tree. It is fenced into the west end of the
# core below band B's upper 100 um, which the read registers of current
# stage 0 need beside that macro's pins: a fence up to row S2 pushed them
# away and cost those read paths 0.37 ns at placement.
#                               region    cells       edge      width     clearance
set floorplan(regions) {
                                ingress   u_ingress.  west      400.0     100.0
}

# Pins. Every stream input enters band B from the west beside the ingress,
# the output leaves it to the east, and the south edge takes the register
# port in the free west slot of row S1 and the rest at the channel opening.
set floorplan(pins_west)        {cur_* bwd_* fwd_*}
set floorplan(pins_east)        {out_*}
set floorplan(pins_south_west)  {h* fabric_clk fabric_rst_n}
set floorplan(pins_south_east)  {scan_* core_clk core_rst_n}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set check(limits)               signoff/knapweed_dsr_1p.limits.toml

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The single-port macro's read data leave 5.15 ns after its clock at the slow
# corner and 1.85 ns at the fast corner, against 6.56 and 2.35 ns for the
# two-port macro, so the read paths need little lead and the read hold
# allows less.
set cts(macro_lead)             0.5
set cts(macro_lead_least)       0.2
set cts(macro_lead_ceiling)     1.3

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Release 1.3's island with a delay cell, for a hold fix, and a strong buffer,
# for a long new wire, each tied low by a tie cell of its own
set spares(island_rows) {
    {dfrbpq_0 sg13g2_dfrbpq_1  mux2_0 sg13g2_mux2_1  xor2_0 sg13g2_xor2_1  tiehi_0 sg13g2_tiehi  tielo_0 sg13g2_tielo
     delay_0 sg13g2_dlygate4sd3_1  buf8_0 sg13g2_buf_8  tielo_3 sg13g2_tielo}
    {nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1  nor2_0 sg13g2_nor2_1  nor2_1 sg13g2_nor2_1
     inv2_0 sg13g2_inv_2  inv2_1 sg13g2_inv_2  a21oi_0 sg13g2_a21oi_1  o21ai_0 sg13g2_o21ai_1
     buf2_0 sg13g2_buf_2  diode_0 sg13g2_antennanp  diode_1 sg13g2_antennanp  tielo_1 sg13g2_tielo  tielo_2 sg13g2_tielo}
}

#                               tie       net     loads
set spares(ties) {
                                tielo_0   low_0   {dfrbpq_0/CLK dfrbpq_0/D mux2_0/A0 mux2_0/A1 mux2_0/S xor2_0/A xor2_0/B buf2_0/A}
                                tielo_1   low_1   {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
                                tielo_2   low_2   {inv2_0/A inv2_1/A a21oi_0/A1 a21oi_0/A2 a21oi_0/B1 o21ai_0/A1 o21ai_0/A2 o21ai_0/B1}
                                tielo_3   low_3   {delay_0/A buf8_0/A}
                                tiehi_0   high    {dfrbpq_0/RESET_B}
}
