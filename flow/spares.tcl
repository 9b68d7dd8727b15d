# ==============================================================================
# spares.tcl : spare-cell islands placed and fixed before legalization
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------

foreach row $spares(island_rows) {
    foreach {role master} $row {
        if {[$db findMaster $master] eq "NULL"} {
            flow_fail "spares: no master $master"
        }
    }
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set island_width 0
foreach row $spares(island_rows) {
    set width 0
    foreach {role master} $row {
        incr width [[$db findMaster $master] getWidth]
    }
    set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $spares(island_rows)] * $row_height}]
puts "spares: island [to_um $island_width] x [to_um $island_height] um"

# ------------------------------------------------------------------------------
# Bands, slot and obstacles
# ------------------------------------------------------------------------------

if {$floorplan(style) eq "rows"} {
    # Macro rows by height, from the south: S1, S2, N2, N1
    set macro_rows [dict create]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        dict lappend macro_rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_keys [lsort -integer [dict keys $macro_rows]]
    if {[llength $row_keys] != 4} {
        flow_fail "spares: [llength $row_keys] macro rows, the floorplan has 4"
    }
    lassign [lmap key $row_keys {dict get $macro_rows $key}] s1_boxes s2_boxes n2_boxes n1_boxes

    proc row_span {boxes} {
        set low [lindex $boxes 0 1]
        set high [lindex $boxes 0 3]
        set east [lindex $boxes 0 2]
        foreach box $boxes {
            set east [expr {max($east, [lindex $box 2])}]
        }
        return [list $low $high $east]
    }

    set halo [to_dbu $floorplan(halo)]
    lassign [row_span $s1_boxes] - s1_high
    lassign [row_span $s2_boxes] s2_low s2_high s2_east
    lassign [row_span $n2_boxes] n2_low n2_high
    lassign [row_span $n1_boxes] n1_low

    # Regions that carry logic: the two bands and the free east slot of row S2
    set regions [dict create \
        b    [list [$core xMin] [expr {$s1_high + $halo}] [$core xMax] [expr {$s2_low - $halo}]] \
        a    [list [$core xMin] [expr {$n2_high + $halo}] [$core xMax] [expr {$n1_low - $halo}]] \
        slot [list [expr {$s2_east + $halo}] [expr {$s2_low + $halo}] [$core xMax] [expr {$n2_low - $halo}]]]

} else {
    # Bands between macro rows that stand apart, the channel beside each
    # stack of rows standing back to back, and each free macro slot
    set levels [dict create]
    set west_column_east [$core xMin]
    set east_column_west [$core xMax]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        dict lappend levels [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
            set west_column_east [expr {max($west_column_east, [$box xMax])}]
        } else {
            set east_column_west [expr {min($east_column_west, [$box xMin])}]
        }
    }
    set halo [to_dbu $floorplan(halo)]
    set level_keys [lsort -integer [dict keys $levels]]
    set regions [dict create]
    set stack_low {}
    for {set index 0} {$index < [llength $level_keys]} {incr index} {
        set boxes [dict get $levels [lindex $level_keys $index]]
        lassign [lindex $boxes 0] - low - high
        if {$stack_low eq {}} {
            set stack_low $low
        }
        if {[llength $boxes] == 1} {
            lassign [lindex $boxes 0] x0
            if {$x0 - [$core xMin] < [$core xMax] - $x0} {
                dict set regions slot_$index [list [expr {$west_column_east + $halo}] $low [$core xMax] $high]
            } else {
                dict set regions slot_$index [list [$core xMin] $low [expr {$east_column_west - $halo}] $high]
            }
        }
        set next_low [expr {$index + 1 < [llength $level_keys] ? [lindex $level_keys [expr {$index + 1}]] : {}}]
        if {$next_low eq {} || $next_low - $high > 2 * $halo} {
            if {[llength $boxes] > 1 || $stack_low != $low} {
                dict set regions channel_$index [list [expr {$west_column_east + $halo}] $stack_low \
                    [expr {$east_column_west - $halo}] $high]
            }
            if {$next_low ne {}} {
                dict set regions band_$index [list [$core xMin] [expr {$high + $halo}] [$core xMax] [expr {$next_low - $halo}]]
            }
            set stack_low {}
        }
    }
}

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels $blocked

# ------------------------------------------------------------------------------
# Island targets
# ------------------------------------------------------------------------------

# Each target is the centre wanted for an island. The grid keeps one column
# pitch over the whole core, so the slot's islands line up with the bands'.
set targets {}
set columns [expr {max(1, round(double([$core dx]) / [to_dbu $spares(pitch)]))}]
set column_pitch [expr {double([$core dx]) / $columns}]
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set grid_rows [expr {max(1, round(double($y1 - $y0) / [to_dbu $spares(pitch)]))}]
    set row_pitch [expr {double($y1 - $y0) / $grid_rows}]
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
            set y [expr {round($y0 + ($row + 0.5) * $row_pitch)}]
            if {$x - $island_width / 2 < $x0 || $x + $island_width / 2 > $x1} {
                continue
            }
            lappend targets [format "grid_%s_%d_%02d" $region $row $column] $x $y
        }
    }
}

# A mouth island stands just inside the band or slot that the channel opens
# into, at the middle of the channel
set mouth_inset [expr {$island_height / 2 + [to_dbu $spares(mouth_inset)]}]
set mouth 0
foreach channel [lsort -index 1 -integer [lsort -index 0 -integer $channels]] {
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach region {a b slot} {
        lassign [dict get $regions $region] west low east high
        if {$x < $west || $x > $east} {
            continue
        }
        if {abs($y0 - $high) <= 2 * $halo} {
            lappend targets "mouth_${region}_$mouth" $x [expr {$high - $mouth_inset}]
            incr mouth
        } elseif {abs($y1 - $low) <= 2 * $halo} {
            lappend targets "mouth_${region}_$mouth" $x [expr {$low + $mouth_inset}]
            incr mouth
        }
    }
}

# Units where register and handshake fixes are likeliest: the centre of their
# placed cells
foreach {name prefix} $spares(units) {
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr count
        }
    }
    if {$count == 0} {
        flow_fail "spares: no cells of unit $prefix"
    }
    lappend targets "unit_$name" [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Row segments by their lower edge
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc segment_at {y x0 x1} {
    if {![dict exists $::segments $y]} {
        return {}
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment low high orient
        if {$x0 >= $low && $x1 <= $high} {
            return $segment
        }
    }
    return {}
}

# The island's rows must exist over its width, clear of blockages and of the
# other islands with their gap.
proc island_fits {x0 y0} {
    set x1 [expr {$x0 + $::island_width}]
    for {set row 0} {$row < [llength $::spares(island_rows)]} {incr row} {
        if {[segment_at [expr {$y0 + $row * $::row_height}] $x0 $x1] eq {}} {
            return 0
        }
    }
    set box [list $x0 $y0 $x1 [expr {$y0 + $::island_height}]]
    foreach other $::blocked {
        if {[boxes_overlap $box $other]} {
            return 0
        }
    }
    return 1
}

# Nearest fit to the target, searched outwards by sites and rows
proc island_place {x y} {
    set row_y [lsort -integer [dict keys $::segments]]
    set x_start [expr {$x - $::island_width / 2}]
    set x_start [expr {[$::core xMin] + (($x_start - [$::core xMin]) / $::site_width) * $::site_width}]
    set y_start [expr {$y - $::island_height / 2}]
    set best {}
    set best_distance {}
    set reach [to_dbu $::spares(search)]
    foreach row_low $row_y {
        if {abs($row_low - $y_start) > $reach} {
            continue
        }
        for {set step 0} {$step * $::site_width <= $reach} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$x_start + $sign * $step * $::site_width}]
                set distance [expr {abs($x0 - $x_start) + abs($row_low - $y_start)}]
                if {$best_distance ne {} && $distance >= $best_distance} {
                    continue
                }
                if {[island_fits $x0 $row_low]} {
                    set best [list $x0 $row_low]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

set islands {}
foreach {name x y} $targets {
    set spot [island_place $x $y]
    if {$spot eq {}} {
        flow_fail "spares: no place for island $name within $spares(search) um of ([to_um $x], [to_um $y])"
    }
    lassign $spot x0 y0
    lappend islands $name $x0 $y0
    lappend blocked [list [expr {$x0 - [to_dbu $spares(gap)]}] [expr {$y0 - [to_dbu $spares(gap)]}] \
        [expr {$x0 + $island_width + [to_dbu $spares(gap)]}] [expr {$y0 + $island_height + [to_dbu $spares(gap)]}]]
}
puts "spares: [expr {[llength $islands] / 3}] islands"

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

proc spare_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

foreach {island x0 y0} $islands {
    set instances [dict create]
    for {set row 0} {$row < [llength $spares(island_rows)]} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        lassign [segment_at $y $x0 [expr {$x0 + $island_width}]] - - orient
        set x $x0
        foreach {role master_name} [lindex $spares(island_rows) $row] {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${island}_$role"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set instances $role $inst
            incr x [$master getWidth]
        }
    }

    foreach {tie net_name inputs} $spares(ties) {
        set inst [dict get $instances $tie]
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [spare_net "spare_${island}_${net_name}"]
        $output connect $net
        foreach input $inputs {
            lassign [split $input /] role pin
            set iterm [[dict get $instances $role] findITerm $pin]
            if {$iterm eq "NULL"} {
                flow_fail "spares: no pin $pin on $role"
            }
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }

    dict for {role inst} $instances {
        if {![string match $spares(free_masters) [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------

write_spare_list [file join $flow(results) spares.tsv] $islands
