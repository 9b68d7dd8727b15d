# ==============================================================================
# measure_hold_share.tcl : cell area added by hold repair
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

set target(share) 0.08

# Hold repair runs after placement, so the placed design is the reference.
set reference(stage) 5_detail_place
if {[info exists ::env(MEASURE_BEFORE)]} {
    set reference(stage) $::env(MEASURE_BEFORE)
}
set reference(def) [file join $flow(results) $reference(stage).def]

# The repair names each buffer it inserts hold<number>, and only hold repair
# uses the kit's delay cells.
set hold_name  {^hold[0-9]+$}
set delay_cell {^sg13g2_dlygate}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Reference instances
# ------------------------------------------------------------------------------

if {![file exists $reference(def)]} {
    measure_fail "no reference [measure_path $reference(def)]"
}
set before [dict create]
set stream [open $reference(def)]
set inside 0
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set before [plain $name] $master
    }
}
close $stream
if {[dict size $before] == 0} {
    measure_fail "[measure_path $reference(def)] lists no components"
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

measure_load {} {typical}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
measure_spares

# Delay cells that the tree or the test clock alignment put on a clock path
# are no hold cells.
set clock_pins [lmap pin [all_registers -clock_pins] {$block findITerm [get_full_name $pin]}]
set on_clock [dict create]
foreach name [lindex [measure_clock_network $clock_pins] 0] {
    dict set on_clock [plain $name] 1
}

# The stages also list the cells that each hold repair added, by comparing
# the instances before and after it.
set listed [dict create]
set list_files {}
foreach stage_list {6_clock_tree_hold_cells.txt 7_route_hold_cells.txt} {
    set path [file join $flow(reports) $stage_list]
    if {![file exists $path]} {
        continue
    }
    lappend list_files [measure_path $path]
    set stream [open $path]
    foreach name [split [read $stream] "\n"] {
        if {$name ne ""} {
            dict set listed [plain $name] 1
        }
    }
    close $stream
}

proc tally {rule area} {
    dict incr ::counts $rule
    dict set ::totals $rule [expr {[dict exists $::totals $rule] ? [dict get $::totals $rule] + $area : $area}]
}

set cell_area 0.0
set counts    [dict create]
set totals    [dict create]
set families  [dict create]
set areas     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [plain [$inst getName]]

    # Spare cells count in the cell area and in no hold rule
    if {[dict exists $measure(spare_cells) $name]} {
        tally spare $area
        continue
    }

    set is_named  [regexp $hold_name $name]
    set is_delay  [expr {[regexp $delay_cell [$master getName]] && ![dict exists $on_clock $name]
                         && (![dict exists $before $name] || ![regexp $delay_cell [dict get $before $name]])}]
    set is_listed [dict exists $listed $name]
    if {$is_named} {
        tally named $area
    }
    if {$is_delay} {
        tally delay $area
    }
    if {$is_listed} {
        tally listed $area
    }
    if {$is_named || $is_delay || $is_listed} {
        tally hold $area
    }

    if {![dict exists $before $name]} {
        if {![regexp {^[A-Za-z]+} $name family]} {
            set family other
        }
        dict incr families $family
        dict set areas $family [expr {[dict exists $areas $family] ? [dict get $areas $family] + $area : $area}]
    }
}
if {$cell_area <= 0} {
    measure_fail "the database has no standard cells"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc rule_row {label rule} {
    set count [expr {[dict exists $::counts $rule] ? [dict get $::counts $rule] : 0}]
    set area  [expr {[dict exists $::totals $rule] ? [dict get $::totals $rule] : 0.0}]
    return [format "%-34s %-8d %-12.1f %.2f" $label $count $area [expr {100 * $area / $::cell_area}]]
}

set hold_area [expr {[dict exists $totals hold] ? [dict get $totals hold] : 0.0}]
set share     [expr {$hold_area / $cell_area}]
set lines [list \
    "hold share  area of the cells that hold repair added, over the standard cell area (no fill, decap or macros)" \
    "database    [measure_source]" \
    "reference   [measure_path $reference(def)], before any hold repair" \
    "rules       named hold<number> by the repair, a delay cell off the clock network that is new or was" \
    "            another cell in the reference, or listed by a stage as added by its hold repair" \
    "lists       [expr {[llength $list_files] ? [join $list_files {, }] : {none found}}]" \
    {*}[measure_spare_lines] \
    "" \
    [format "%-34s %-8s %-12s %s" cells count area_um2 share_pct] \
    [rule_row "named by hold repair" named] \
    [rule_row "delay cells since the reference" delay] \
    [rule_row "listed by the stages" listed] \
    [rule_row "hold cells, any rule" hold] \
    [rule_row "listed spare cells, in no rule" spare] \
    [format "%-34s %-8s %-12.1f %.2f" "standard cells" "" $cell_area 100.0] \
    "" \
    "new since the reference, by leading word of the name (all repairs and the tree)" \
    [format "%-34s %-8s %s" name count area_um2]]
foreach family [lsort [dict keys $families]] {
    lappend lines [format "%-34s %-8d %.1f" $family [dict get $families $family] [dict get $areas $family]]
}
lappend lines "" [format "share       %.2f %% of cell area, limit %.1f %%" [expr {100 * $share}] [expr {100 * $target(share)}]]
set failed [expr {$share >= $target(share)}]
if {[llength $measure(spare_faults)] > 0} {
    lappend lines "spares      [llength $measure(spare_faults)] cells differ from the list"
    set failed 1
}
lappend lines [expr {$failed ? "FAIL hold_share" : "PASS hold_share"}]
measure_write hold_share.rpt $lines
exit $failed
