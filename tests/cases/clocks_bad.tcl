# ==============================================================================
# clocks_bad.tcl : group 3 cut from its clock
# ==============================================================================

# The group 3 mode mux drives nothing, so group 3 has no figures
set mux [[ord::get_db_block] findInst {u_clocks.g_group[3].u_mode.u_cell}]
$mux setDoNotTouch 0
[$mux findITerm X] disconnect
