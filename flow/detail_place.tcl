# ==============================================================================
# detail_place.tcl : electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

if {$spares(enabled)} {
    flow_source spares.tcl
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $detail(slew_margin) -cap_margin $detail(cap_margin) \
    -max_wire_length $detail(max_wire_length)

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $detail(setup_margin)

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement -max_displacement $detail(max_displacement)
optimize_mirroring

set placement_report [file join $flow(reports) 5_detail_place_legal.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    flow_fail "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement

check_supplies
check_macros
check_constraints
save_stage 5_detail_place
write_verilog [file join $flow(results) 5_detail_place.v]
report_stage 5_detail_place
append_timing 5_detail_place
