# ==============================================================================
# power_grid.tcl : rails, straps, macro grids and supply taps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# Cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Macros
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------------------

# Die and rows
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_x     [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# The chip feeds each rail on TopMetal1 at one sixth, one half and five sixths
# of the die width. The TopMetal1 pitch divides a third of the die, so a VDD
# and VSS pair stands centred on each of those lines (offsets are centre lines).
set top_pitch  [expr {$die_width / 3.0 / $grid(top_pairs_per_tap)}]
set top_step   [expr {$grid(top_width) + $grid(top_spacing)}]
set top_offset [expr {fmod($die_width / 6.0 - $top_step / 2.0 - $core_x, $top_pitch)}]

# A Metal5 strap lying on a rail blocks that rail's stack to TopMetal1, so the
# straps run midway between two rails and stay narrower than the gap.
set metal5_pitch   [expr {$grid(metal5_pitch_rows) * $row_height}]
set metal5_offset  [expr {$row_height / 2.0 + $row_height}]
set metal5_spacing [expr {$grid(metal5_pair_rows) * $row_height - $grid(metal5_width)}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $flow(top_supply_layer)

# Rails and straps
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $grid(metal5_width) -pitch $metal5_pitch \
    -spacing $metal5_spacing -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(top_width) -pitch $top_pitch \
    -spacing $grid(top_spacing) -offset $top_offset -extend_to_boundary

# Rail stacks are held to a few cuts across, because a stack as wide as the
# TopMetal1 strap would close every Metal2 and Metal4 track beneath it.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $grid(rail_stack_columns)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# Metal5 crosses every macro to reach its Metal4 VDD!, VDDARRAY! and VSS!
# stripes. The pitch is below the 47 um height of the VDD! stripes, so each
# of them gets at least one strap in either orientation.
define_pdn_grid -name macros -macro -cells $floorplan(macro_master) -voltage_domains CORE \
    -grid_over_boundary -halo $grid(macro_halo)

add_pdn_stripe -grid macros -layer Metal5 -width $grid(macro_metal5_width) \
    -pitch $grid(macro_metal5_pitch) -offset [expr {$grid(macro_metal5_pitch) / 4.0}]

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -failed_via_report [file join $flow(reports) grid_failed_vias.rpt]

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Straps of one rail on the top supply layer
proc top_straps {net_name} {
    set straps {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::flow(top_supply_layer)} {
                continue
            }
            lappend straps [list \
                [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
                [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    return $straps
}

# Each tap lies on the strap nearest its line, just inside the die edge, and
# that strap must run from edge to edge.
set tap_file [open [file join $flow(reports) supply_taps.txt] w]
puts $tap_file [format "%-5s %-6s %10s %10s" net edge x_um y_um]
foreach net {VDD VSS} {
    set straps [top_straps $net]
    foreach fraction $grid(tap_fractions) {
        set line_x [expr {$die_width * $fraction}]
        set best {}
        set best_distance 1e9
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1) / 2.0 - $line_x)}]
            if {$distance < $best_distance} {
                set best $strap
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > $top_pitch / 2.0} {
            flow_fail "no $net strap on TopMetal1 near x = $line_x"
        }
        lassign $best x0 y0 x1 y1
        if {$y0 > 0.0 || $y1 < $die_height} {
            flow_fail "$net strap at x = [expr {($x0 + $x1) / 2.0}] does not reach both die edges"
        }
        set x [expr {($x0 + $x1) / 2.0}]
        puts $tap_file [format "%-5s %-6s %10.3f %10.3f" $net south $x $grid(tap_inset)]
        puts $tap_file [format "%-5s %-6s %10.3f %10.3f" $net north $x [expr {$die_height - $grid(tap_inset)}]]
    }
}
close $tap_file

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

check_supplies 0
check_macros
check_constraints
save_stage 3_power_grid
report_stage 3_power_grid
