# ==============================================================================
# eco_metal_ties_bad.tcl : final layout with a design pin on a spare tie
# ==============================================================================

# The hold buffer of hrdata[12] takes its input from the island's second
# low tie in place of the read data
set block [ord::get_db_block]
set pin [[$block findInst hold17892] findITerm A]
set tie [$block findNet spare_mouth_b_0_low_1]
if {$pin eq "NULL" || $tie eq "NULL"} {
    error "eco_metal_ties_bad: hold17892/A or spare_mouth_b_0_low_1 is missing"
}
$pin disconnect
$pin connect $tie
