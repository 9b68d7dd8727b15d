# ==============================================================================
# check_spares.tcl : spare list, island coverage and clock taps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage   [expr {[info exists ::env(SPARES_STAGE)] ? $::env(SPARES_STAGE) : "final"}]
set listing [file join $flow(results) spares.tsv]
set report  [file join $flow(reports) spares_$stage.rpt]
if {[info exists ::env(SPARES_REPORT)]} {
    set report [file normalize $::env(SPARES_REPORT)]
}

load_libraries
read_db [file join $flow(results) $stage.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [read_spare_list $listing] cells
set islands [dict create]
dict for {name entry} $cells {
    dict lappend islands [lindex $entry 0] $name
}

if {[info exists ::env(SPARES_CASE)]} {
    puts "spares: bad case $::env(SPARES_CASE)"
    source $::env(SPARES_CASE)
}

set lines {}
set failed 0
proc verdict {item passed text} {
    lappend ::lines [format "%s %-9s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        set ::failed 1
    }
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

set faults [spare_faults $listing]
foreach fault [lrange $faults 0 19] {
    lappend lines "fault     $fault"
}
verdict list [expr {[llength $faults] == 0}] \
    "[dict size $cells] cells in [dict size $islands] islands against [file tail $listing] on $stage.odb, [llength $faults] faults"

# Every island holds the planned cells, and no tie drives more than the
# fanout limit
set planned {}
foreach row $spares(island_rows) {
    foreach {role master} $row {
        lappend planned $role $master
    }
}
set planned [lsort -stride 2 -index 0 $planned]
set wrong_islands {}
set worst_tie 0
dict for {island names} $islands {
    set found {}
    foreach name $names {
        regexp "^spare_${island}_(.+)\$" $name -> role
        lappend found $role [lindex [dict get $cells $name] 1]
        if {[string match sg13g2_tie* [lindex [dict get $cells $name] 1]]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set worst_tie [expr {max($worst_tie, [llength [[$iterm getNet] getITerms]] - 1)}]
                    }
                }
            }
        }
    }
    if {[lsort -stride 2 -index 0 $found] ne $planned} {
        lappend wrong_islands $island
    }
}
verdict islands [expr {[llength $wrong_islands] == 0 && $worst_tie <= $change(max_fanout)}] \
    "[expr {[dict size $islands] - [llength $wrong_islands]}] of [dict size $islands] as planned, [expr {[llength $planned] / 2}] cells each, ties drive up to $worst_tie inputs (limit $change(max_fanout))[expr {[llength $wrong_islands] ? ", not as planned: [lrange $wrong_islands 0 4]" : ""}]"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Box of each island from its cells as they stand, and the spares whose
# outputs are still open, by master
set island_boxes [dict create]
set free [dict create]
dict for {island names} $islands {
    set box {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set cell_box [$inst getBBox]
        set corners [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        if {$box eq {}} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            dict lappend free [[$inst getMaster] getName] $island
        }
    }
    if {$box ne {}} {
        dict set island_boxes $island $box
    }
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

# Along the axes, as an ECO wire runs
proc box_wire {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# Logic regions of the column floorplan, from the macros as they stand: each
# band between rows that stand apart, each free macro slot and the channel
# between the columns, tried in that order. A point on a macro or in its halo
# lies in none.
set columns [expr {$floorplan(style) eq "columns"}]
set halo_boxes {}
set region_boxes {}
if {$columns} {
    set halo [expr {round($floorplan(halo) * $dbu)}]
    set core [$block getCoreArea]
    set macros [planned_macros]
    set row_columns [dict create]
    set west_right [$core xMin]
    set east_left [$core xMax]
    foreach {row cascade stage_number column orientation} $floorplan(macro_plan) {
        set box [[dict get $macros "$cascade $stage_number"] getBBox]
        lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        set row_low($row) [$box yMin]
        set row_high($row) [$box yMax]
        dict lappend row_columns $row $column
        if {$column == 0} {
            set west_right [expr {max($west_right, [$box xMax])}]
        } else {
            set east_left [expr {min($east_left, [$box xMin])}]
        }
    }
    set previous {}
    set between {}
    foreach item $floorplan(stack) {
        if {$item in {band gap}} {
            set between $item
            continue
        }
        if {$between eq "band" && $previous ne ""} {
            lappend region_boxes "band $previous-$item" [list [$core xMin] [expr {$row_high($previous) + $halo}] \
                [$core xMax] [expr {$row_low($item) - $halo}]]
        }
        set previous $item
        set between {}
    }
    dict for {row used} $row_columns {
        set low [expr {max([$core yMin], $row_low($row) - $halo)}]
        set high [expr {min([$core yMax], $row_high($row) + $halo)}]
        if {0 ni $used} {
            lappend region_boxes "slot $row" [list [$core xMin] $low [expr {$east_left - $halo}] $high]
        } elseif {1 ni $used} {
            lappend region_boxes "slot $row" [list [expr {$west_right + $halo}] $low [$core xMax] $high]
        }
    }
    lappend region_boxes channel [list [expr {$west_right + $halo}] [$core yMin] [expr {$east_left - $halo}] [$core yMax]]
}

proc region_of {x y} {
    foreach box $::halo_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return none
        }
    }
    foreach {name box} $::region_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return none
}

# Distance from each logic cell's centre to the nearest island, and to the
# nearest free spare of each master where some island has used its own
set logic_masters {sg13g2_fill_* sg13g2_decap_*}
set worst_distance 0.0
set worst_cell {}
set type_worst [dict create]
set partial [dict create]
dict for {master owners} $free {
    if {[llength [lsort -unique $owners]] < [dict size $island_boxes]} {
        dict set partial $master [lsort -unique $owners]
    }
}
# The row between rows S2 and N2 joins their channels
set channel_boxes {}
set gap [expr {round($floorplan(row_gap) * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [expr {[$box yMax] + $gap}]]
}
set logic_cells 0
set region_cells [dict create]
set region_wire [dict create]
set region_reach [dict create]
set channel_cells 0
set channel_worst 0.0
set channel_wire 0.0
set worst_wire 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set skip 0
    foreach pattern $logic_masters {
        if {[string match $pattern $master]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    set nearest {}
    set wire {}
    dict for {island box} $island_boxes {
        set distance [box_distance $x $y $box]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
        set distance [box_wire $x $y $box]
        if {$wire eq {} || $distance < $wire} {
            set wire $distance
        }
    }
    set in_channel 0
    foreach box $channel_boxes {
        if {[box_distance $x $y $box] == 0} {
            set in_channel 1
        }
    }
    if {$in_channel} {
        incr channel_cells
        set channel_worst [expr {max($channel_worst, $nearest)}]
        set channel_wire [expr {max($channel_wire, $wire)}]
        continue
    }
    incr logic_cells
    set worst_wire [expr {max($worst_wire, $wire)}]
    if {$columns} {
        set region [region_of $x $y]
        dict incr region_cells $region
        if {![dict exists $region_wire $region] || $wire > [dict get $region_wire $region]} {
            dict set region_wire $region $wire
        }
        if {![dict exists $region_reach $region] || $nearest > [dict get $region_reach $region]} {
            dict set region_reach $region $nearest
        }
    }
    if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_cell [$inst getName]
    }
    dict for {spare_master owners} $partial {
        set type_nearest {}
        foreach island $owners {
            set distance [box_distance $x $y [dict get $island_boxes $island]]
            if {$type_nearest eq {} || $distance < $type_nearest} {
                set type_nearest $distance
            }
        }
        if {![dict exists $type_worst $spare_master] || $type_nearest > [dict get $type_worst $spare_master]} {
            dict set type_worst $spare_master $type_nearest
        }
    }
}
set worst_um [expr {$worst_distance / $dbu}]

lappend lines "" "Largest distance from a logic cell to a free spare, by master:"
foreach master [lsort [dict keys $free]] {
    set distance [expr {[dict exists $type_worst $master] ? [dict get $type_worst $master] / $dbu : $worst_um}]
    lappend lines [format "  %-18s %4d free %8.1f um" $master [llength [dict get $free $master]] $distance]
}
verdict coverage [expr {$logic_cells > 0 && $worst_um <= $spares(reach)}] \
    [format "%d logic cells, largest distance to an island %.1f um (limit %.0f), at %s" $logic_cells $worst_um $spares(reach) $worst_cell]
if {!$columns} {
    lappend lines [format "info      wire      along the axes, the largest distance is %.1f um outside the channels and %.1f um in them" \
        [expr {$worst_wire / $dbu}] [expr {$channel_wire / $dbu}]]
    lappend lines [format "info      channels %d cells in the channel blockages, which hold no island, up to %.1f um from one" \
        $channel_cells [expr {$channel_worst / $dbu}]]
} else {
    # Every island stands wholly inside one region, and every band, slot and
    # the channel holds at least one
    set region_islands [dict create]
    set stray {}
    dict for {island box} $island_boxes {
        lassign $box x0 y0 x1 y1
        set corners [lsort -unique [list [region_of $x0 $y0] [region_of $x1 $y0] [region_of $x0 $y1] [region_of $x1 $y1]]]
        if {[llength $corners] != 1 || [lindex $corners 0] eq "none"} {
            lappend stray [format "%s at %.1f %.1f" $island [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
        } else {
            dict lappend region_islands [lindex $corners 0] $island
        }
    }
    set empty [lmap {name box} $region_boxes {expr {[dict exists $region_islands $name] ? [continue] : $name}}]
    set counts [join [lmap {name box} $region_boxes {format "%s %d" $name \
        [expr {[dict exists $region_islands $name] ? [llength [dict get $region_islands $name]] : 0}]}] ", "]
    verdict places [expr {[llength $stray] == 0 && [llength $empty] == 0}] \
        [format "%d islands: %s%s%s" [dict size $island_boxes] $counts \
            [expr {[llength $stray] ? ", off every band, slot and the channel: [join [lrange $stray 0 4] {; }]" : ""}] \
            [expr {[llength $empty] ? ", none in [join $empty {, }]" : ""}]]

    lappend lines "" "Largest distance from a logic cell to the nearest island by region, straight and along the axes as an ECO wire runs:"
    foreach name [concat [lmap {name box} $region_boxes {set name}] none] {
        if {![dict exists $region_cells $name]} {
            continue
        }
        lappend lines [format "  %-16s %6d cells %8.1f um straight %8.1f um along the axes" $name \
            [dict get $region_cells $name] [expr {[dict get $region_reach $name] / $dbu}] [expr {[dict get $region_wire $name] / $dbu}]]
    }
    lappend lines [format "info      wire      along the axes, the largest distance is %.1f um" [expr {$worst_wire / $dbu}]]
}

# ------------------------------------------------------------------------------
# Clock taps
# ------------------------------------------------------------------------------

# Leaf nets of each ungated tree, from its mux down through tree buffers,
# that drive register clock pins and fewer loads than the fanout limit, so a
# spare flop can join one at about its registers' insertion delay
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]
                && ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

set trees {}
foreach {tree mux} $spares(clock_muxes) {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        verdict taps 0 "no clock mux $mux"
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set taps {}
    foreach net [tree_nets [$output getNet]] {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $change(max_fanout)} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*gcp* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            continue
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        lassign [[$driver getInst] getLocation] x y
        lappend taps [list [$net getName] $x $y $loads]
    }
    lappend trees $tree $taps
}

# Cells and tie loads of each island as they stand
set island_cells [dict create]
set island_ties [dict create]
dict for {island names} $islands {
    set count 0
    set loads {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        incr count
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend loads [expr {[$iterm getNet] eq "NULL" ? 0 : [llength [[$iterm getNet] getITerms]] - 1}]
                }
            }
        }
    }
    dict set island_cells $island $count
    dict set island_ties $island [join [lsort -integer -decreasing $loads] /]
}

# Distances are taken along the axes, as the wire runs. In func mode every
# group carries core_clk, so a spare flop may join the nearest group's leaf.
set name_width [expr {$columns ? 20 : 14}]
set header [format "%-*s %10s %10s %5s %-9s" $name_width island x y cells "tie loads"]
foreach {tree taps} $trees {
    append header [format "  %-40s" "$tree leaf (loads, um)"]
}
lappend lines "" "Islands, the origin of the first cell, cells, tie loads, and the nearest leaf net of each clock tree with room for a load:" $header
set far_islands {}
set worst_core 0.0
set island_leaf [dict create]
foreach island [lsort [dict keys $island_boxes]] {
    lassign [dict get $island_boxes $island] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set line [format "%-*s %10.3f %10.3f %5d %-9s" $name_width $island [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
        [dict get $island_cells $island] [dict get $island_ties $island]]
    set core_best {}
    foreach {tree taps} $trees {
        set best {}
        foreach tap $taps {
            lassign $tap net tap_x tap_y loads
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $net $distance $loads]
            }
        }
        if {$best eq {}} {
            append line [format "  %-40s" "none"]
        } else {
            append line [format "  %-40s" [format "%s (%d, %.0f)" [lindex $best 0] [lindex $best 2] [lindex $best 1]]]
            if {[string match group_* $tree] && ($core_best eq {} || [lindex $best 1] < $core_best)} {
                set core_best [lindex $best 1]
            }
        }
    }
    if {$core_best eq {}} {
        lappend far_islands $island
    }
    if {$core_best ne {}} {
        set worst_core [expr {max($worst_core, $core_best)}]
        dict set island_leaf $island $core_best
    }
    lappend lines $line
}
if {$columns && [dict size $island_leaf] > 0} {
    set leaf_lines {}
    foreach {name box} $region_boxes {
        if {![dict exists $region_islands $name]} {
            continue
        }
        set distances [lmap island [dict get $region_islands $name] {
            expr {[dict exists $island_leaf $island] ? [dict get $island_leaf $island] : [continue]}}]
        if {[llength $distances] > 0} {
            lappend leaf_lines [format "  %-16s %3d islands %8.1f um nearest %8.1f um farthest" $name [llength $distances] \
                [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
        }
    }
    lappend lines "" "Distance along the axes from each island to its nearest core_clk leaf with room for a load, by region:" {*}$leaf_lines
}
if {$stage in {final 8_eco 7_route 6_clock_tree}} {
    verdict taps [expr {[llength $far_islands] == 0 && [llength $trees] == [llength $spares(clock_muxes)]}] \
        [format "%d trees, a core_clk leaf with room for every island, the farthest %.1f um away%s" [expr {[llength $trees] / 2}] \
            $worst_core [expr {[llength $far_islands] ? ", none for [lrange $far_islands 0 4]" : ""}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lappend lines "" "check: [expr {$failed ? "FAIL" : "PASS"}]"
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
    if {[regexp {^(PASS|FAIL|check:|fault)} $line]} {
        puts $line
    }
}
puts "spares: report in $report"
exit $failed
