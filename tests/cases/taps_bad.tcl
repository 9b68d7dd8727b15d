# ==============================================================================
# taps_bad.tcl : a clock tree whose mux the layout lacks
# ==============================================================================

lappend spares(clock_muxes) group_4 {u_clocks.g_group\[4\].u_mode.u_cell}
