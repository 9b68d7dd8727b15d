# ==============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage 4_global_place
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
    set stage $::env(FLOW_CHECK_STAGE)
}

load_libraries
read_db [file join $flow(results) $stage.odb]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Faults found by shared procedures become failed items here, not exits.
proc flow_fail {message} {
    error $message
}

if {[info exists ::env(FLOW_CHECK_CASE)]} {
    puts "check: applying [file tail $::env(FLOW_CHECK_CASE)] to $stage"
    source $::env(FLOW_CHECK_CASE)
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

set failures {}
set report [open [file join $flow(reports) check_floorplan.rpt] w]

proc verdict {item passed text} {
    set line [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    puts $line
    puts $::report $line
    if {!$passed} {
        lappend ::failures $item
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set site       [expr {round($floorplan(x_pitch) * $dbu)}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Outline
set aspect [expr {$die_width / $die_height}]
lassign $check(aspect_range) aspect_low aspect_high
verdict outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.2f x %.2f um, aspect %.2f east-west (%.2f to %.2f)" $die_width $die_height $aspect $aspect_low $aspect_high]

# Utilization
# Fill and decap cells are spacers in the gaps that placement left, and do
# not count.
set square     [expr {double($dbu) * $dbu}]
set cells      0
set cell_area  0.0
set scan_flops 0
set taps       0
set macros     0
set macro_area 0.0
set spacers    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    switch -glob -- [$master getType] {
        BLOCK* {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_SPACER {
            incr spacers
        }
        default {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[$master getType] eq "CORE_WELLTAP"} {
                incr taps
            }
            if {[$master findMTerm SCD] ne "NULL"} {
                incr scan_flops
            }
        }
    }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $square}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "%.1f%% of the core (%.0f%% within %.0f points)" [expr {100 * $utilization}] \
    [expr {100 * $floorplan(utilization)}] [expr {100 * $check(utilization_band)}]]
append text [format ", %d cells (%d scan flops, %d taps) of %.0f um2 and %d macros of %.0f um2 over %.0f um2" \
    $cells $scan_flops $taps $cell_area $macros $macro_area $core_area]
append text ", $spacers fill and decap cells not counted"
verdict utilization [expr {abs($utilization - $floorplan(utilization)) <= $check(utilization_band)}] $text

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if {[catch {planned_macros} found]} {
    verdict macro_rows 0 $found
    set found [dict create]
} elseif {[catch {check_macros} message]} {
    verdict macro_legal 0 $message
} else {
    verdict macro_legal 1 "[dict size $found] macros fixed, inside the core, on grid, apart"
}

# Orientation by row
set wrong_orientation {}
set misplaced {}
set row_boxes [dict create]
set column_boxes [dict create]
foreach {row cascade stage_number column orientation} $floorplan(macro_plan) {
    if {![dict exists $found "$cascade $stage_number"]} {
        continue
    }
    set inst [dict get $found "$cascade $stage_number"]
    if {[$inst getOrient] ne $orientation} {
        lappend wrong_orientation "[$inst getName] [$inst getOrient]"
    }
    dict lappend row_boxes $row [box_of [$inst getBBox]]
    dict lappend column_boxes $column [box_of [$inst getBBox]]
}
if {$floorplan(style) eq "rows"} {
    set orientation_text "R0 in N1 and S2, MX in N2 and S1, pins towards their bands"
} else {
    # Macro pins run along the bottom edge, so R0 and MY face south and MX
    # and R180 north, and the stack must hold a band on that side.
    set facing [dict create]
    foreach {row cascade stage_number column orientation} $floorplan(macro_plan) {
        if {![dict exists $found "$cascade $stage_number"]} {
            continue
        }
        set inst [dict get $found "$cascade $stage_number"]
        set step [expr {[$inst getOrient] in {R0 MY} ? -1 : 1}]
        set index [lsearch -exact $floorplan(stack) $row]
        if {$index < 0 || $index + $step < 0 || [lindex $floorplan(stack) [expr {$index + $step}]] ne "band"} {
            lappend wrong_orientation "[$inst getName] [$inst getOrient] faces no band"
        }
        dict set facing $orientation $row 1
    }
    set orientation_text {}
    dict for {orientation rows} $facing {
        set rows [dict keys $rows]
        if {[llength $rows] > 1} {
            set rows "[join [lrange $rows 0 end-1] {, }] and [lindex $rows end]"
        }
        lappend orientation_text "$orientation in $rows"
    }
    set orientation_text "[join $orientation_text {, }], pins towards their bands"
}
verdict macro_orientation [expr {[llength $wrong_orientation] == 0}] \
    [expr {[llength $wrong_orientation] ? "not as planned: [join $wrong_orientation {, }]" : $orientation_text}]

# Rows stand at the core's south and north edges, N2 one row gap above S2, and the two
# bands between them are equal to a row of cells.
proc row_span {boxes} {
    set low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $low $high]
}

proc column_span {boxes} {
    set low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    return [list $low $high]
}
set plan_rows [lsort -unique [lmap {row cascade stage_number column orientation} $floorplan(macro_plan) {set row}]]
set plan_columns [lsort -unique [lmap {row cascade stage_number column orientation} $floorplan(macro_plan) {set column}]]
set rows_found [expr {[lsort [dict keys $row_boxes]] eq $plan_rows && [lsort [dict keys $column_boxes]] eq $plan_columns}]
if {$floorplan(style) eq "columns"} {
    if {$rows_found} {
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        foreach row $plan_rows {
            lassign [row_span [dict get $row_boxes $row]] low($row) high($row)
            foreach box [dict get $row_boxes $row] {
                if {[lindex $box 1] != $low($row)} {
                    lappend misplaced "row $row is not level"
                }
            }
        }
        foreach column $plan_columns {
            lassign [column_span [dict get $column_boxes $column]] left($column) right($column)
        }

        # Stack from the south core edge to the north one: a band or a single
        # cell row between each pair of macro rows
        set row_gap [expr {round($floorplan(row_gap) * $dbu)}]
        set bands {}
        set previous {}
        set between {}
        foreach item $floorplan(stack) {
            if {$item in {band gap}} {
                set between $item
                continue
            }
            if {![info exists low($item)]} {
                lappend misplaced "row $item of the stack has no macro"
                continue
            }
            if {$previous eq ""} {
                if {$low($item) != [$core yMin]} {
                    lappend misplaced "$item is off the south core edge"
                }
            } elseif {$between eq "band"} {
                lappend bands [expr {$low($item) - $high($previous)}]
            } elseif {$low($item) - $high($previous) != $row_gap} {
                lappend misplaced "$item is not one row gap above $previous"
            }
            set previous $item
            set between {}
        }
        if {$previous ne "" && [$core yMax] - $high($previous) >= $row_height} {
            lappend misplaced "$previous is off the north core edge"
        }
        if {[llength $bands] > 0 && [tcl::mathfunc::max {*}$bands] - [tcl::mathfunc::min {*}$bands] > $row_height} {
            lappend misplaced "bands differ"
        }
        if {[lsort [lsearch -all -inline -regexp $floorplan(stack) {^[A-Z][0-9]$}]] ne $plan_rows} {
            lappend misplaced "the stack and the plan name other rows"
        }

        # Two columns at the west and east core edges, the channel between
        set west [lindex $plan_columns 0]
        set east [lindex $plan_columns end]
        set channel [um [expr {$left($east) - $right($west)}]]
        if {$left($west) - [$core xMin] >= $site}          { lappend misplaced "column $west is off the west core edge" }
        if {[$core xMax] - $right($east) >= $site}         { lappend misplaced "column $east is off the east core edge" }
        if {$channel < $floorplan(min_channel)} {
            lappend misplaced [format "the channel is %.2f um" $channel]
        }
        verdict macro_rows [expr {[llength $misplaced] == 0}] \
            [expr {[llength $misplaced] ? [join [lsort -unique $misplaced] ", "] : [format "rows %s from south to north, bands %s um, back-to-back rows one cell row apart, channel %.2f um" \
                [join [lsearch -all -inline -regexp $floorplan(stack) {^[A-Z][0-9]$}] {, }] [join [lmap band $bands {format %.2f [um $band]}] {, }] $channel]}]
    } else {
        verdict macro_rows 0 "the plan's rows and columns are not all occupied"
    }
} elseif {[dict size $row_boxes] == 4 && [dict size $column_boxes] == 3} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row {S1 S2 N2 N1} {
        lassign [row_span [dict get $row_boxes $row]] low($row) high($row)
        foreach box [dict get $row_boxes $row] {
            if {[lindex $box 1] != $low($row)} {
                lappend misplaced "row $row is not level"
            }
        }
    }
    foreach column {0 1 2} {
        lassign [column_span [dict get $column_boxes $column]] left($column) right($column)
    }
    set band_a [expr {$low(N1) - $high(N2)}]
    set band_b [expr {$low(S2) - $high(S1)}]
    if {$low(S1) != [$core yMin]}                     { lappend misplaced "S1 is off the south core edge" }
    if {[$core yMax] - $high(N1) >= $row_height}       { lappend misplaced "N1 is off the north core edge" }
    set row_gap [expr {round($floorplan(row_gap) * $dbu)}]
    if {$low(N2) - $high(S2) != $row_gap}             { lappend misplaced "N2 is not one row gap above S2" }
    if {abs($band_a - $band_b) > $row_height}          { lappend misplaced "bands differ" }
    if {$left(0) - [$core xMin] >= $site}              { lappend misplaced "column 0 is off the west core edge" }
    if {[$core xMax] - $right(2) >= $site}             { lappend misplaced "column 2 is off the east core edge" }
    foreach column {0 1} {
        set next [expr {$column + 1}]
        set channel [um [expr {$left($next) - $right($column)}]]
        if {abs($channel - $floorplan(channel)) > 2 * $floorplan(x_pitch)} {
            lappend misplaced [format "channel %d is %.2f um" $column $channel]
        }
    }
    verdict macro_rows [expr {[llength $misplaced] == 0}] \
        [expr {[llength $misplaced] ? [join [lsort -unique $misplaced] ", "] : [format "bands %.2f and %.2f um, channels %.0f um" [um $band_a] [um $band_b] $floorplan(channel)]}]
} else {
    verdict macro_rows 0 "the plan's rows and columns are not all occupied"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Halos and channels
set halo [expr {round($floorplan(halo) * $dbu) - 1}]
set halo_boxes {}
foreach inst [macro_instances] {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

set channel_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channel_boxes [box_of [$blockage getBBox]]
    }
}

# Rows are cut clear of every halo, and cells keep out of the halos once they
# stand legally in the rows. Before that, cells that the placer's repair left
# over a macro are only counted, since legal placement moves them off.
set rows_in_halo 0
set row_origins [dict create]
foreach row [$block getRows] {
    set row_box [box_of [$row getBBox]]
    dict set row_origins [lindex $row_box 1] 1
    foreach halo_box $halo_boxes {
        if {[overlaps $row_box $halo_box]} {
            incr rows_in_halo
            break
        }
    }
}

set macro_boxes [lmap inst [macro_instances] {box_of [$inst getBBox]}]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}

set in_halo {}
set in_channel 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
        continue
    }
    set box [box_of [$inst getBBox]]
    if {$legal} {
        set keep_out $halo_boxes
    } else {
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        set box [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
        set keep_out $macro_boxes
    }
    foreach keep_out_box $keep_out {
        if {[overlaps $box $keep_out_box]} {
            lappend in_halo [$inst getName]
            break
        }
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        continue
    }
    foreach channel_box $channel_boxes {
        if {[overlaps $box $channel_box]} {
            incr in_channel
            break
        }
    }
}

# Channels between two macros of a row
set channels_planned 0
foreach row [expr {$floorplan(style) eq "rows" ? {S1 S2 N2 N1} : {}}] {
    foreach column {0 1} {
        set west 0
        set east 0
        foreach {plan_row cascade stage_number plan_column orientation} $floorplan(macro_plan) {
            if {$plan_row eq $row && $plan_column == $column} { set west 1 }
            if {$plan_row eq $row && $plan_column == $column + 1} { set east 1 }
        }
        incr channels_planned [expr {$west && $east}]
    }
}
set channel_limit [expr {int($check(channel_logic) * $cells)}]
if {$legal} {
    set cells_text [format "%d cells in the %.0f um halos%s" [llength $in_halo] $floorplan(halo) \
        [expr {[llength $in_halo] ? " such as [lindex $in_halo 0]" : ""}]]
    set cells_kept [expr {[llength $in_halo] == 0 && $in_channel <= $channel_limit}]
} else {
    set cells_text "[llength $in_halo] cells over macros until legal placement"
    set cells_kept 1
}
verdict keepouts [expr {$rows_in_halo == 0 && [llength $channel_boxes] == $channels_planned && $cells_kept}] \
    [format "%d rows in halos, %s, %d of %d channel blockages, %d logic cells in channels (at most %d)" \
        $rows_in_halo $cells_text [llength $channel_boxes] $channels_planned $in_channel $channel_limit]

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Each fenced unit must be a member of its region, whose box runs from the
# south core edge to its clearance below row S2's halo at the planned edge,
# and stand inside it.
if {[llength $floorplan(regions)] > 0} {
    set fence_faults {}
    set fence_texts {}
    set halo_dbu [expr {round($floorplan(halo) * $dbu)}]
    foreach {name prefix edge width clearance} $floorplan(regions) {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            lappend fence_faults "no region $name"
            continue
        }
        set boundaries [$region getBoundaries]
        if {[llength $boundaries] != 1} {
            lappend fence_faults "region $name has [llength $boundaries] boxes"
            continue
        }
        set box [box_of [lindex $boundaries 0]]
        set width_dbu [expr {round($width * $dbu)}]
        set x0 [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - $width_dbu}]
        set y1 [expr {[info exists low(S2)] ? $low(S2) - $halo_dbu - round($clearance * $dbu) : [$core yMax]}]
        foreach value $box planned [list $x0 [$core yMin] [expr {$x0 + $width_dbu}] $y1] {
            if {abs($value - $planned) > 1} {
                lappend fence_faults [format "region %s spans %s um, planned %s um" $name \
                    [join [lmap value $box {format %.2f [um $value]}] " "] \
                    [join [lmap value [list $x0 [$core yMin] [expr {$x0 + $width_dbu}] $y1] {format %.2f [um $value]}] " "]]
                break
            }
        }
        set cells 0
        set members 0
        set outside {}
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0} {
                continue
            }
            incr cells
            set member [$inst getRegion]
            if {$member ne "NULL" && [$member getName] eq $name} {
                incr members
            }
            if {[$inst isPlaced] && ![box_inside [box_of [$inst getBBox]] $box]} {
                lappend outside [$inst getName]
            }
        }
        if {$cells == 0} {
            lappend fence_faults "no cells named $prefix*"
        }
        if {$members != $cells} {
            lappend fence_faults "$members of $cells $prefix* cells are members of region $name"
        }
        if {[llength $outside] > 0} {
            set farthest 0
            foreach inst_name $outside {
                set cell_box [[$block findInst $inst_name] getBBox]
                set farthest [expr {$edge eq "west" ? max($farthest, [$cell_box xMax] - [lindex $box 2]) : max($farthest, [lindex $box 0] - [$cell_box xMin])}]
            }
            lappend fence_faults [format "%d of %d %s* cells stand outside region %s, up to %.1f um beyond it, such as %s" \
                [llength $outside] $cells $prefix $name [um $farthest] [lindex $outside 0]]
        }
        lappend fence_texts [format "%d %s* cells in region %s, %.2f to %.2f um east and %.2f to %.2f um north" \
            $cells $prefix $name [um [lindex $box 0]] [um [lindex $box 2]] [um [lindex $box 1]] [um [lindex $box 3]]]
    }
    verdict fence [expr {[llength $fence_faults] == 0}] \
        [expr {[llength $fence_faults] ? [join [lrange $fence_faults 0 4] "; "] : [join $fence_texts "; "]}]
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

if {$floorplan(style) eq "columns" && $rows_found} {
    # The register port stands below the free west slot of row S1, the test
    # and clock pins at the channel opening
    set band_low  [expr {$high(S1) + round($floorplan(halo) * $dbu)}]
    set band_high [expr {$low(S2) - round($floorplan(halo) * $dbu)}]
    set openings [dict create \
        south_west [list [$core xMin] $right($west)] \
        south_east [list $right($west) $left($east)]]
} elseif {$floorplan(style) eq "rows" && [dict size $row_boxes] == 4 && [dict size $column_boxes] == 3} {
    set band_low  [expr {$high(S1) + round($floorplan(halo) * $dbu)}]
    set band_high [expr {$low(S2) - round($floorplan(halo) * $dbu)}]
    set openings [dict create \
        south_west [list $right(0) $left(1)] \
        south_east [list $right(1) $left(2)]]
} else {
    set band_low  [$die yMin]
    set band_high [$die yMax]
    set openings [dict create south_west {0 0} south_east {0 0}]
}

proc side_of {name} {
    foreach side {west east south_west south_east} {
        foreach pattern $::floorplan(pins_$side) {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return none
}

set wrong_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [side_of $name]
    set bpins [$bterm getBPins]
    if {$side eq "none" || [llength $bpins] == 0} {
        lappend wrong_pins "$name ($side, [llength $bpins] shapes)"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            lassign [box_of $box] x0 y0 x1 y1
            switch $side {
                west {
                    set good [expr {$x0 == [$die xMin] && $y0 >= $band_low && $y1 <= $band_high && $layer eq $floorplan(pin_layer_side)}]
                }
                east {
                    set good [expr {$x1 == [$die xMax] && $y0 >= $band_low && $y1 <= $band_high && $layer eq $floorplan(pin_layer_side)}]
                }
                default {
                    lassign [dict get $openings $side] opening_low opening_high
                    set good [expr {$y0 == [$die yMin] && $x0 >= $opening_low && $x1 <= $opening_high && $layer eq $floorplan(pin_layer_south)}]
                }
            }
            if {!$good} {
                lappend wrong_pins [format "%s on %s at %.2f %.2f, planned %s" $name $layer [um $x0] [um $y0] $side]
            }
        }
    }
}
if {$floorplan(style) eq "rows"} {
    set pins_text "streams west and east in band B, register, test and clock pins south in the channel openings"
} else {
    set pins_text "stream inputs west and output east in band B, register pins south below the free slot of row S1, test and clock pins south in the channel opening"
}
verdict pin_sides [expr {[llength $wrong_pins] == 0}] \
    [expr {[llength $wrong_pins] ? "[llength $wrong_pins] off their edge: [join [lrange $wrong_pins 0 4] {; }]" : "$pin_count pins: $pins_text"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Limits of the specification
set limits [dict create]
set stream [open [file join $flow(root) $check(limits)]]
set section ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*\[(.*)\]} $line -> section]} {
        continue
    }
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
        dict set limits $key $value
    }
}
close $stream

set layer_faults {}
foreach {key setting} [list top_layer $flow(top_signal_layer) top_supply_layer $flow(top_supply_layer)] {
    if {![dict exists $limits $key]} {
        lappend layer_faults "the limits give no $key"
    } elseif {[dict get $limits $key] ne $setting} {
        lappend layer_faults "settings give $key $setting, the limits [dict get $limits $key]"
    }
}
if {[lindex [split $flow(signal_layers) -] end] ne $flow(top_signal_layer)} {
    lappend layer_faults "signal layers $flow(signal_layers) end below or above $flow(top_signal_layer)"
}

# Layers of a routed wire, by its paths and vias
set decoder [odb::dbWireDecoder]
proc wire_layers {wire} {
    set layers [dict create]
    set layer_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    $::decoder begin $wire
    while {[set code [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in $layer_codes} {
            dict set layers [[$::decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Pins and wires
set top_signal [[$tech findLayer $flow(top_signal_layer)] getRoutingLevel]
set top_supply [[$tech findLayer $flow(top_supply_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$level > $top_supply} {
                    lappend layer_faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            } elseif {$level > $top_signal} {
                lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                set length [um [expr {max([$wire getDX], [$wire getDY])}]]
                if {[lsearch -exact $flow(supply_layers) $layer] < 0 && $length > $check(stack_patch)} {
                    lappend layer_faults "supply [$net getName] on $layer"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
                lappend layer_faults "signal [$net getName] on $layer"
            }
        }
    }
}

# The chip's taps need a strap of each rail on the top supply layer that runs
# from edge to edge at one sixth, one half and five sixths of the die width.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend layer_faults "no net $net_name"
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $flow(top_supply_layer)} {
                lappend straps [box_of $wire]
            }
        }
    }
    foreach fraction $grid(tap_fractions) {
        set line_x [expr {[$die dx] * $fraction}]
        set reach 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2.0}]
            if {abs($centre - $line_x) < 2 * ($grid(top_width) + $grid(top_spacing)) * $dbu
                && $y0 <= [$die yMin] && $y1 >= [$die yMax]} {
                set reach 1
            }
        }
        if {!$reach} {
            lappend layer_faults [format "no %s strap from edge to edge at x = %.1f" $net_name [um $line_x]]
        }
    }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "signals up to $flow(top_signal_layer), supply on [join $flow(supply_layers) {, }], six taps a rail on $flow(top_supply_layer)"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc passes_through {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Next link of a chain: the scan flop whose SCD the net reaches, or the scan
# output port, through buffers and the output gates only.
proc next_links {start} {
    set found {}
    set nets [list $start]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
        set ahead {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*\]} [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {[passes_through $inst $::check(chain_through)]} {
                    lappend ahead {*}[output_nets $inst]
                }
            }
        }
        set nets $ahead
    }
    return $found
}

# Clock root of a flop: the first net up its clock pin that no buffer or
# clock gate drives.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![passes_through [$driver getInst] $::check(clock_through)]} {
            return [$net getName]
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        set net [$input getNet]
    }
    return unknown
}

# Flops. The listed spare flops are the only ones allowed without scan.
set scan_flops 0
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
if {[catch {spare_list_flops [check_spare_list 1]} listed_spares]} {
    set chain_faults [list $listed_spares]
    set listed_spares {}
}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock] && ![is_scan_flop $inst]} {
        if {[$inst getName] in $listed_spares} {
            lappend spare_flops [$inst getName]
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}

# Chains from scan_in to scan_out
if {![info exists chain_faults]} {
    set chain_faults {}
}
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $check(scan_chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $chain has [llength $links] ways on after $length flops"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $chained [$target getName]]} {
            lappend chain_faults "chain $chain meets [$target getName] a second time"
            break
        }
        dict set chained [$target getName] $chain
        lappend roots [clock_root $target]
        incr length
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$target getName]"
            break
        }
    }
    lappend lengths $length
    set group [expr {$chain / ($check(scan_chains) / $check(scan_groups))}]
    foreach root [lsort -unique $roots] {
        dict set group_roots $group $root 1
    }
}

# Groups own their clock roots: no root may clock two groups.
set root_owner [dict create]
if {[info exists group_roots]} {
    dict for {group roots} $group_roots {
        foreach root [dict keys $roots] {
            if {[dict exists $root_owner $root]} {
                lappend chain_faults "groups [dict get $root_owner $root] and $group share the clock $root"
            }
            dict set root_owner $root $group
        }
    }
}
if {[dict size $chained] != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops on no chain"
}
if {[llength $plain_flops] > 0} {
    lappend chain_faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
if {[llength $spare_flops] != [llength $listed_spares]} {
    lappend chain_faults "[llength $spare_flops] of [llength $listed_spares] listed spare flops found without scan"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $check(chain_spread)} {
    lappend chain_faults "lengths spread over $spread flops"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops in $check(scan_groups) groups with their own clocks"}]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

close $report
if {[llength $failures] > 0} {
    puts "check: FAIL [join [lsort -unique $failures] { }]"
    exit 1
}
puts "check: PASS"
