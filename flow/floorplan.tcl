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

# Die and core corners, macros by name and pins by name from a table of
# flow/outline_table.tcl. Orientations become those of place_macro.
proc read_outline_table {path} {
    if {![file exists $path]} {
        flow_fail "no outline table at $path"
    }
    set orientations {N R0 FS MX S R180 FN MY}
    set outline [dict create macros {} pins {}]
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string match "kind *" $line]} {
            continue
        }
        if {[llength $line] != 7} {
            flow_fail "unparsed line in $path: $line"
        }
        lassign $line kind name layer a b c d
        switch -- $kind {
            die  { dict set outline die  [list $a $b [expr {$c - $a}] [expr {$d - $b}]] }
            core { dict set outline core [list $a $b $c $d] }
            macro { dict set outline macros $name [list $a $b [dict get $orientations $layer]] }
            pin  { dict set outline pins $name [list $layer $a $b $c $d] }
            default { flow_fail "unknown kind $kind in $path" }
        }
    }
    close $stream
    foreach key {die core} {
        if {![dict exists $outline $key]} {
            flow_fail "$path has no $key line"
        }
    }
    return $outline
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

if {$floorplan(style) eq "rows"} {
    # Width is set by three macro columns and two channels, height by the area
    # that the target utilization leaves for cells, split into two equal bands.
    set core_width  [snap_up [expr {3 * $macro_width + 2 * $floorplan(channel)}] $x_pitch]
    set area_height [expr {($cell_area + $macro_area) / $floorplan(utilization) / $core_width}]
    set band        [expr {max($floorplan(min_band), ($area_height - 4 * $macro_height) / 2)}]
    set band        [snap_down $band $row_height]
    set core_height [snap_up [expr {4 * $macro_height + 2 * $band + $floorplan(row_gap)}] $row_height]
} else {
    # The core takes the target utilization of the placed cells at the aspect
    # ratio, and the height left beside the macro rows is split into equal
    # bands.
    set core_area   [expr {($cell_area * $floorplan(cell_growth) + $macro_area) / $floorplan(utilization)}]
    set core_width  [snap_up [expr {sqrt($core_area * $floorplan(aspect))}] $x_pitch]
    set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
    if {$core_width - 2 * $macro_width < $floorplan(min_channel)} {
        flow_fail [format "the channel would be %.1f um wide" [expr {$core_width - 2 * $macro_width}]]
    }
    set rows  [llength [lsearch -all -regexp $floorplan(stack) {^[A-Z][0-9]$}]]
    set bands [llength [lsearch -all -exact $floorplan(stack) band]]
    set gaps  [llength [lsearch -all -exact $floorplan(stack) gap]]
    set band  [snap_down [expr {($core_height - $rows * $macro_height - $gaps * $floorplan(row_gap)) / $bands}] $row_height]
    set core_height [expr {$rows * $macro_height + $gaps * $floorplan(row_gap) + $bands * $band}]
    set core_height [snap_up $core_height $row_height]
}
lassign $floorplan(core_margin) margin_x margin_y
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# A grade with an outline table takes die, core, macro places and pin places
# from it instead, and the cell area is budgeted against that core.
set outline {}
if {$floorplan(outline_table) ne ""} {
    set outline [read_outline_table [file join $flow(root) $floorplan(outline_table)]]
    lassign [dict get $outline die] die_x0 die_y0 die_width die_height
    lassign [dict get $outline core] margin_x margin_y core_x1 core_y1
    set core_width  [expr {$core_x1 - $margin_x}]
    set core_height [expr {$core_y1 - $margin_y}]
    set budget [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "floorplan: outline from %s, cells and macros fill %.1f%% of the core before the tree and repair" \
        $floorplan(outline_table) [expr {100 * $budget}]]
    if {$budget > $floorplan(utilization) + $check(utilization_band)} {
        flow_fail [format "cells and macros already fill %.1f%% of the fixed core" [expr {100 * $budget}]]
    }
}

# Die and core
puts [format "floorplan: cells %.0f um2 (scan %.0f), macros %.0f um2" $cell_area $scan_growth $macro_area]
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
if {$floorplan(style) eq "rows"} {
    set row_y [dict create \
        S1 $core_y \
        S2 [expr {$core_y + $macro_height + $band}] \
        N2 [expr {$core_y + 2 * $macro_height + $band + $floorplan(row_gap)}] \
        N1 [expr {$core_y + $core_height - $macro_height}]]
    set column_x [list \
        $core_x \
        [expr {$core_x + [snap_up [expr {$macro_width + $floorplan(channel)}] $x_pitch]}] \
        [expr {$core_x + [snap_down [expr {$core_width - $macro_width}] $x_pitch]}]]
} else {
    # Rows stack from the south edge, and the last one abuts the north edge
    set row_y [dict create]
    set y $core_y
    foreach item $floorplan(stack) {
        switch -- $item {
            band    { set y [expr {$y + $band}] }
            gap     { set y [expr {$y + $floorplan(row_gap)}] }
            default {
                dict set row_y $item $y
                set y [expr {$y + $macro_height}]
            }
        }
    }
    dict set row_y [lindex $floorplan(stack) end] [expr {$core_y + $core_height - $macro_height}]
    set column_x [list \
        $core_x \
        [expr {$core_x + [snap_down [expr {$core_width - $macro_width}] $x_pitch]}]]
}

set found [planned_macros]

# With an outline table, each row and column stands where the table puts its
# macros, which must agree with the plan's rows, columns and orientations.
if {$outline ne ""} {
    set row_y [dict create]
    foreach {row cascade stage column orientation} $floorplan(macro_plan) {
        set name [[dict get $found "$cascade $stage"] getName]
        if {![dict exists $outline macros $name]} {
            flow_fail "$floorplan(outline_table) has no place for $name"
        }
        lassign [dict get $outline macros $name] x y table_orientation
        if {$table_orientation ne $orientation} {
            flow_fail "$name faces $table_orientation in the table, not $orientation"
        }
        if {([dict exists $row_y $row] && abs([dict get $row_y $row] - $y) > 0.001)} {
            flow_fail "$name leaves row $row in the table"
        }
        dict set row_y $row $y
        lset column_x $column $x
    }
}
set band [expr {[dict get $row_y S2] - [dict get $row_y S1] - $macro_height}]
puts "floorplan: rows [join [lmap {row y} $row_y {format {%s %.2f} $row $y}] {, }], band [format %.2f $band] um"

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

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

foreach row [expr {$floorplan(style) eq "rows" ? {S1 S2 N2 N1} : {}}] {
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

# Stream pins face band B on both sides, the others the openings in row S1
set band_b_low  [expr {[dict get $row_y S1] + $macro_height + $floorplan(halo)}]
set band_b_high [expr {[dict get $row_y S2] - $floorplan(halo)}]
set inset $floorplan(pin_inset)

if {$floorplan(style) eq "rows"} {
    set south_west [list [expr {[lindex $column_x 0] + $macro_width + $inset}] [expr {[lindex $column_x 1] - $inset}]]
    set south_east [list [expr {[lindex $column_x 1] + $macro_width + $inset}] [expr {[lindex $column_x 2] - $inset}]]
} else {
    # The free west slot of row S1, and the channel opening
    set south_west [list [expr {$core_x + $inset}] [expr {$core_x + $macro_width - $inset}]]
    set south_east [list [expr {$core_x + $macro_width + $inset}] [expr {[lindex $column_x 1] - $inset}]]
}
set sides [dict create \
    west       [list $floorplan(pins_west)       left:$band_b_low-$band_b_high] \
    east       [list $floorplan(pins_east)       right:$band_b_low-$band_b_high] \
    south_west [list $floorplan(pins_south_west) bottom:[join $south_west -]] \
    south_east [list $floorplan(pins_south_east) bottom:[join $south_east -]]]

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

if {$outline eq ""} {
    place_pins -hor_layers $floorplan(pin_layer_side) -ver_layers $floorplan(pin_layer_south)
} else {
    # Each pin on its place in the table, which must hold every port and no other
    set table_pins [dict get $outline pins]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $table_pins $name]} {
            flow_fail "$floorplan(outline_table) has no place for port $name"
        }
        lassign [dict get $table_pins $name] layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    if {[dict size $table_pins] != [llength [get_ports *]]} {
        flow_fail "$floorplan(outline_table) places [dict size $table_pins] pins for [llength [get_ports *]] ports"
    }
    puts "floorplan: [dict size $table_pins] pins placed from $floorplan(outline_table)"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

flow_source scan_replace.tcl

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# A unit fenced into the west or east end of the core from the south edge
# to a clearance below row S2, which takes the free slot of row S1 and the
# lower part of band B, so that it stays beside the pins of its edge. Scan
# replacement makes new flops, so the fence follows it.
foreach {name prefix edge width clearance} $floorplan(regions) {
    set dbu    [$block getDbUnitsPerMicron]
    set y0     $core_y
    set y1     [expr {[dict get $row_y S2] - $floorplan(halo) - $clearance}]
    set x0     [expr {$edge eq "west" ? $core_x : $core_x + $core_width - $width}]
    set x1     [expr {$x0 + $width}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $region addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        flow_fail "region $name: no cells named $prefix*"
    }
    puts [format "floorplan: region %s holds %d cells in %.2f %.2f %.2f %.2f" $name $count $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

check_macros
check_constraints
save_stage 2_floorplan
report_stage 2_floorplan
