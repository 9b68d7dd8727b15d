# ==============================================================================
# route.tcl : global routing, antenna repair and detailed routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set ::clock_tree_built 1
load_scenes 6_clock_tree

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

# Global routing stops on overflow, so detailed routing never starts on it
set congestion_report [file join $flow(reports) 7_route_congestion.rpt]
global_route \
    -congestion_report_file $congestion_report \
    -verbose

estimate_parasitics -global_routing
print_slacks "after global routing"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)

set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $route(hold_margin)
set hold_cells [new_instances $cells_before_hold]

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
print_slacks "after repair on global routes"

set missed [missed_scenes -$route(detail_limit) -$route(detail_limit)]
if {[llength $missed] > 0} {
    flow_fail "timing on global routes misses by over $route(detail_limit) ns in $missed, so detailed routing does not start"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
global_connect
set antennas_global [check_antennas -report_file [file join $flow(reports) 7_route_antennas_global.rpt]]

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------

# Placed before detailed routing, so that the router sees their Metal1 and
# keeps clear of it: added after routing they break Metal1 spacing (M1.b).
place_decaps

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set drc_report [file join $flow(reports) 7_route_drc.rpt]
detailed_route \
    -output_drc        $drc_report \
    -top_routing_layer $flow(top_signal_layer) \
    -verbose           1
set violations [router_violations $drc_report]
set antennas [check_antennas -report_file [file join $flow(reports) 7_route_antennas.rpt]]
global_connect

# The router's patches go with the database, so it is written before the
# wires are extracted.
save_stage 7_route

extract_parasitics -for_timing -ext_model_file [file join $flow(platform) $route(extraction_rules)]
print_slacks "after detailed routing"

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_modes
report_stage 7_route
append_scene_timing 7_route

set hold_list [open [file join $flow(reports) 7_route_hold_cells.txt] w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list

set decap_cells [decap_instances]

# Global routing stops on any overflow, so a stage that gets here has none
set stream [open [file join $flow(reports) 7_route.rpt] a]
puts $stream [format "%-22s %.3f" macro_input_hold_ns [macro_input_hold]]
puts $stream [format "%-22s %d" global_overflow 0]
puts $stream [format "%-22s %d" hold_cells_added [llength $hold_cells]]
puts $stream [format "%-22s %d" antennas_global $antennas_global]
puts $stream [format "%-22s %d" antennas $antennas]
puts $stream [format "%-22s %d" router_violations $violations]
puts $stream [format "%-22s %d" decap_cells [llength $decap_cells]]
puts $stream [format "%-22s %.0f" decap_area_um2 [cell_area $decap_cells]]
close $stream

if {$violations > 0} {
    set_aside 7_route "detailed routing left $violations violations, listed in [file join $flow(reports) 7_route_drc.rpt]"
}
if {$antennas > 0} {
    set_aside 7_route "$antennas nets break the antenna rules, listed in [file join $flow(reports) 7_route_antennas.rpt]"
}
