# ==============================================================================
# floorplan.tcl : outline, rows, tracks, macros, keep-outs and pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

load_libraries
read_verilog $flow(netlist)
link_design $flow(design)
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc area_um2 {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Macro and row sizes
set macro_master [$db findMaster $floorplan(macro_master)]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set row_height   [ord::dbu_to_microns [[$db findMaster $floorplan(scan_flop)] getHeight]]
set x_pitch      $floorplan(x_pitch)

# Cell area as it will be after scan replacement
set scan_area  [area_um2 [$db findMaster $floorplan(scan_flop)]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}
set scan_growth 0.0
foreach cell [all_registers -edge_triggered -cells] {
    set master [[$block findInst [get_full_name $cell]] getMaster]
    set scan_growth [expr {$scan_growth + max(0.0, $scan_area - [area_um2 $master])}]
}
set cell_area [expr {$cell_area + $scan_growth}]

# Width is set by three macro columns and two channels, height by the area that
# the target utilization leaves for cells, split into two equal bands.
set core_width  [snap_up [expr {3 * $macro_width + 2 * $floorplan(channel)}] $x_pitch]
set area_height [expr {($cell_area + $macro_area) / $floorplan(utilization) / $core_width}]
set band        [expr {max($floorplan(min_band), ($area_height - 4 * $macro_height) / 2)}]
set band        [snap_down $band $row_height]
set core_height [snap_up [expr {4 * $macro_height + 2 * $band + $floorplan(row_gap)}] $row_height]
lassign $floorplan(core_margin) margin_x margin_y
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# Die and core
puts [format "floorplan: cells %.0f um2 (scan %.0f), macros %.0f um2, band %.2f um" \
    $cell_area $scan_growth $macro_area $band]
puts [format "floorplan: core %.2f x %.2f, die %.2f x %.2f" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $flow(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The kit's own tracks miss the cell grid, so every routing layer gets the
# site pitch across and the pin pitch along (0.48 by 0.42).
foreach layer $floorplan(tracks) {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $floorplan(y_pitch)
}
lassign $floorplan(top_tracks) layer offset pitch
make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
set_layers

# ------------------------------------------------------------------------------
# Macro rows and columns
# ------------------------------------------------------------------------------

set core_x $margin_x
set core_y $margin_y
# Lower left corners
set row_y [dict create \
    S1 $core_y \
    S2 [expr {$core_y + $macro_height + $band}] \
    N2 [expr {$core_y + 2 * $macro_height + $band + $floorplan(row_gap)}] \
    N1 [expr {$core_y + $core_height - $macro_height}]]
set column_x [list \
    $core_x \
    [expr {$core_x + [snap_up [expr {$macro_width + $floorplan(channel)}] $x_pitch]}] \
    [expr {$core_x + [snap_down [expr {$core_width - $macro_width}] $x_pitch]}]]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

set found [planned_macros]

foreach {row cascade stage column orientation} $floorplan(macro_plan) {
    set name [[dict get $found "$cascade $stage"] getName]
    set x [lindex $column_x $column]
    set y [dict get $row_y $row]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %-3s column %d %-3s %s at %.2f %.2f" $row $column $orientation $name $x $y]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Soft blockages keep logic out of the channels between two macros of a row, so
# that the wires crossing there find room; repair buffers may still go in.
proc macro_in {plan row column} {
    foreach {plan_row cascade stage plan_column orientation} $plan {
        if {$plan_row eq $row && $plan_column == $column} {
            return 1
        }
    }
    return 0
}

foreach row {S1 S2 N2 N1} {
    set y0 [dict get $row_y $row]
    set y1 [expr {$y0 + $macro_height}]
    foreach channel {0 1} {
        if {![macro_in $floorplan(macro_plan) $row $channel] || ![macro_in $floorplan(macro_plan) $row [expr {$channel + 1}]]} {
            continue
        }
        set x0 [expr {[lindex $column_x $channel] + $macro_width}]
        set x1 [lindex $column_x [expr {$channel + 1}]]
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

# Stream pins face band B on both sides, the others the two channel openings
# between the S1 macros.
set band_b_low  [expr {[dict get $row_y S1] + $macro_height + $floorplan(halo)}]
set band_b_high [expr {[dict get $row_y S2] - $floorplan(halo)}]
set inset $floorplan(pin_inset)

set sides [dict create \
    west       [list $floorplan(pins_west)       left:$band_b_low-$band_b_high] \
    east       [list $floorplan(pins_east)       right:$band_b_low-$band_b_high] \
    south_west [list $floorplan(pins_south_west) bottom:[expr {[lindex $column_x 0] + $macro_width + $inset}]-[expr {[lindex $column_x 1] - $inset}]] \
    south_east [list $floorplan(pins_south_east) bottom:[expr {[lindex $column_x 1] + $macro_width + $inset}]-[expr {[lindex $column_x 2] - $inset}]]]

# Edge constraints
set assigned [dict create]
dict for {side entry} $sides {
    lassign $entry patterns region
    set names [port_names $patterns]
    foreach name $names {
        if {[dict exists $assigned $name]} {
            flow_fail "port $name is on both the [dict get $assigned $name] and the $side edge"
        }
        dict set assigned $name $side
    }
    set_io_pin_constraint -pin_names $names -region $region
    puts "floorplan: [llength $names] pins on $side, $region"
}

# Ports left without an edge
foreach port [get_ports *] {
    if {![dict exists $assigned [get_full_name $port]]} {
        flow_fail "port [get_full_name $port] has no edge"
    }
}

place_pins -hor_layers $floorplan(pin_layer_side) -ver_layers $floorplan(pin_layer_south)

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

flow_source scan_replace.tcl

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

check_macros
check_constraints
save_stage 2_floorplan
report_stage 2_floorplan
