# ==============================================================================
# finish.tcl : fill cells, final checks and hand-off files
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set ::clock_tree_built 1
load_scenes 8_eco

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill closes the gaps that the decap cells left
filler_placement $finish(fill_cells)
global_connect

set placement_report [file join $flow(reports) 9_final_legal.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    flow_fail "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

set drc_report [file join $flow(reports) 9_final_drc.rpt]
set violations [router_violations $drc_report]
if {$violations > 0} {
    flow_fail "the routed design has $violations violations, listed in $drc_report"
}

set antenna_report [file join $flow(reports) 9_final_antennas.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
    flow_fail "$antennas nets break the antenna rules, listed in $antenna_report"
}

check_supplies
check_macros
check_modes
check_spare_stage

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  [file join $flow(results) final.odb]
write_def [file join $flow(results) final.def]
write_verilog -remove_cells [concat $finish(fill_cells) $route(decap_cells)] [file join $flow(results) final.v]

# ------------------------------------------------------------------------------
# Timing and reports
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file [file join $flow(platform) $route(extraction_rules)]
report_stage 9_final
append_scene_timing 9_final
report_clock_groups 9_final

# Hold cells of every repair that still stand
set block [ord::get_db_block]
set hold_cells {}
foreach list {6_clock_tree_hold_cells.txt 7_route_hold_cells.txt 8_eco_hold_cells.txt} {
    set stream [open [file join $flow(reports) $list]]
    foreach name [split [read $stream] "\n"] {
        if {$name ne "" && [$block findInst $name] ne "NULL"} {
            lappend hold_cells $name
        }
    }
    close $stream
}
set cell_area [dict get [core_utilization] cell_area]
set hold_area [cell_area $hold_cells]
set decap_cells [decap_instances]

set stream [open [file join $flow(reports) 9_final.rpt] a]
puts $stream [format "%-22s %.3f" macro_input_hold_ns [macro_input_hold]]
puts $stream [format "%-22s %d" hold_cells [llength $hold_cells]]
puts $stream [format "%-22s %.0f" hold_cell_area_um2 $hold_area]
puts $stream [format "%-22s %.2f" hold_cell_share_pct [expr {100.0 * $hold_area / $cell_area}]]
puts $stream [format "%-22s %d" router_violations $violations]
puts $stream [format "%-22s %d" antennas $antennas]
puts $stream [format "%-22s %d" decap_cells [llength $decap_cells]]
puts $stream [format "%-22s %.0f" decap_area_um2 [cell_area $decap_cells]]
close $stream
