# ==============================================================================
# measure_clocks.tcl : utilization, skew and insertion delay by mode
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

measure_load $measure(modes) {slow typical fast}
set parasitics [measure_parasitics]
set pins       [measure_register_pins]
set tree       [measure_tree_share $pins]
set classes    [measure_classes $pins]
set figures    [core_utilization]
set faults     {}
if {[llength $measure(ungrouped)] > 0} {
    lappend faults "[llength $measure(ungrouped)] registers shift on no single scan clock, first: [lindex $measure(ungrouped) 0]"
}
if {[llength $measure(spare_faults)] > 0} {
    lappend faults "[llength $measure(spare_faults)] spare cells differ from the list"
}

set lines [list \
    "clocks      insertion delay from each clock's source edge to the registers (macros left out), with the derates" \
    "path skew   largest setup skew between registers that share a path, uncertainty and CRPR included" \
    "database    [measure_source]" \
    "parasitics  $parasitics" \
    [format "tree        %.1f %% of %d register clock pins hang on a tree buffer" [expr {100 * $tree}] [llength $pins]] \
    {*}[measure_spare_lines] \
    "" \
    [format "%-24s %.1f %%" utilization [expr {100 * [dict get $figures utilization]}]] \
    [format "%-24s %d" standard_cells [dict get $figures cells]] \
    [format "%-24s %.0f" cell_area_um2 [dict get $figures cell_area]] \
    [format "%-24s %.0f" macro_area_um2 [dict get $figures macro_area]] \
    [format "%-24s %.0f" core_area_um2 [dict get $figures core_area]]]

# ------------------------------------------------------------------------------
# Skew by clock
# ------------------------------------------------------------------------------

# report_clock_skew gives the largest skew between registers that share a
# path, per clock and scene, with the setup uncertainty and CRPR in it.
proc path_skews {scene} {
    with_output_to_variable text {report_clock_skew -setup -scenes $scene -digits 3}
    set skews [dict create]
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {$clock ne "" && [regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
            dict set skews $clock $skew
            set clock ""
        }
    }
    return $skews
}

# ------------------------------------------------------------------------------
# Insertion delay by clock and by group
# ------------------------------------------------------------------------------

proc spread_row {label values} {
    set early  [lmap value $values {lindex $value 0}]
    set late   [lmap value $values {lindex $value 1}]
    set middle [lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2}}]
    set low    [tcl::mathfunc::min {*}$early]
    set high   [tcl::mathfunc::max {*}$late]
    return [format "%-34s %-10d %-8.3f %-8.3f %-8.3f %-10.3f" $label [llength $values] $low \
        [measure_mean $middle] $high [expr {$high - $low}]]
}

foreach mode $measure(modes) {
    set_mode $mode
    set arrivals [measure_arrivals $mode $pins]
    if {[llength $measure(unparsed)] > 0} {
        lappend faults "$mode: [llength $measure(unparsed)] pins without one rising arrival, first: [lindex $measure(unparsed) 0]"
    }
    lappend lines "" "mode $mode" \
        [format "%-34s %-10s %-8s %-8s %-8s %-10s %s" "corner, clock or group" registers min_ns mean_ns max_ns spread_ns path_skew_ns]
    foreach corner {slow typical fast} {
        set skews [path_skews ${mode}_$corner]
        set by_clock [dict create]
        set by_group [dict create]
        dict for {pin class} $classes {
            if {![dict exists $arrivals $pin $corner]} {
                continue
            }
            lassign [dict get $arrivals $pin $corner] source_clock edge early late
            set start [measure_edge $source_clock $edge]
            set value [list [expr {$early - $start}] [expr {$late - $start}]]
            dict lappend by_clock $source_clock $value
            dict lappend by_group "group [dict get $class group]" $value
            if {[dict get $class fabric]} {
                dict lappend by_group "fabric registers" $value
            }
        }
        foreach clock_name [lsort [lmap item [all_clocks] {get_name $item}]] {
            if {![dict exists $by_clock $clock_name]} {
                lappend faults "$mode $corner: $clock_name reaches no register"
                continue
            }
            if {![dict exists $skews $clock_name]} {
                lappend faults "$mode $corner: no path skew for $clock_name"
                set skew "-"
            } else {
                set skew [format %.3f [dict get $skews $clock_name]]
            }
            lappend lines "[spread_row "$corner $clock_name" [dict get $by_clock $clock_name]] $skew"
        }
        foreach group [list {*}[lmap group {0 1 2 3} {format "group %d" $group}] "fabric registers"] {
            if {![dict exists $by_group $group]} {
                lappend faults "$mode $corner: $group has no register"
                continue
            }
            lappend lines [spread_row "$corner $group" [dict get $by_group $group]]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lappend lines ""
foreach fault $faults {
    lappend lines "fault       $fault"
}
set failed [expr {[llength $faults] > 0}]
lappend lines [expr {$failed ? "FAIL clocks: figures missing" : "PASS clocks: every figure produced"}]
measure_write clocks.rpt $lines
exit $failed
