# ==============================================================================
# measure_stagger.tcl : shift edges of the scan groups kept apart
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

set target(separation) 2.0

measure_load {func shift} {slow typical fast}
set parasitics [measure_parasitics]
set pins       [measure_register_pins]
set tree       [measure_tree_share $pins]
set classes    [measure_classes $pins]

set header [list \
    "stagger     shift mode, rising edges at the registers, early and late arrivals with the derates" \
    "database    [measure_source]" \
    "parasitics  $parasitics" \
    [format "tree        %.1f %% of %d register clock pins hang on a tree buffer" [expr {100 * $tree}] [llength $pins]] \
    {*}[measure_spare_lines]]

if {$tree < 0.5} {
    measure_write stagger.rpt [concat $header [list "FAIL stagger: the database has no clock tree"]]
    exit 1
}

# ------------------------------------------------------------------------------
# Arrivals by group
# ------------------------------------------------------------------------------

set_mode shift
set arrivals [measure_arrivals shift $pins]
set period   [get_property [get_clocks scan_clk_0] period]

set lines $header
lappend lines "" [format "%-8s %-8s %-6s %-10s %-8s %-9s %-9s %-9s" corner rc group registers edge_ns min_ns mean_ns max_ns]
foreach corner {slow typical fast} {
    for {set group 0} {$group < $measure(groups)} {incr group} {
        set early  {}
        set middle {}
        set late   {}
        dict for {pin class} $classes {
            if {[dict get $class group] != $group || ![dict exists $arrivals $pin $corner]} {
                continue
            }
            lassign [dict get $arrivals $pin $corner] source_clock edge early_time late_time
            lappend early  $early_time
            lappend late   $late_time
            lappend middle [expr {($early_time + $late_time) / 2}]
        }
        if {[llength $early] == 0} {
            measure_write stagger.rpt [concat $lines [list "FAIL stagger: group $group has no register at the $corner corner"]]
            exit 1
        }
        set window($corner,$group) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        lappend lines [format "%-8s %-8s %-6d %-10d %-8.2f %-9.3f %-9.3f %-9.3f" $corner $measure(rc,$corner) $group [llength $early] \
            [measure_edge scan_clk_$group ^] [lindex $window($corner,$group) 0] [measure_mean $middle] \
            [lindex $window($corner,$group) 1]]
    }
}

# ------------------------------------------------------------------------------
# Separation
# ------------------------------------------------------------------------------

# Next group's earliest edge less this group's latest, and group 3 against
# group 0 one period on. Any overtaking shows as a negative gap.
set worst ""
lappend lines "" [format "%-8s %-8s %-6s %-6s %-14s" corner rc from to separation_ns]
foreach corner {slow typical fast} {
    for {set group 0} {$group < $measure(groups)} {incr group} {
        set next [expr {($group + 1) % $measure(groups)}]
        set start [lindex $window($corner,$next) 0]
        if {$next == 0} {
            set start [expr {$start + $period}]
        }
        set gap [expr {$start - [lindex $window($corner,$group) 1]}]
        lappend lines [format "%-8s %-8s %-6d %-6s %-14.3f" $corner $measure(rc,$corner) $group \
            [expr {$next == 0 ? "0+" : $next}] $gap]
        if {![info exists narrowest($group)] || $gap < [lindex $narrowest($group) 0]} {
            set narrowest($group) [list $gap $corner]
        }
        if {$worst eq "" || $gap < [lindex $worst 0]} {
            set worst [list $gap $corner $group $next]
        }
    }
}

# Worst over the corners
lappend lines "" [format "%-6s %-6s %-20s %-8s %-8s" from to worst_separation_ns corner rc]
for {set group 0} {$group < $measure(groups)} {incr group} {
    set next [expr {($group + 1) % $measure(groups)}]
    lassign $narrowest($group) gap corner
    lappend lines [format "%-6d %-6s %-20.3f %-8s %-8s" $group [expr {$next == 0 ? "0+" : $next}] $gap $corner \
        $measure(rc,$corner)]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign $worst gap corner from to
lappend lines "" [format "minimum     %.3f ns, %s corner with %s RC, group %d to group %d, limit %.2f ns" $gap $corner \
    $measure(rc,$corner) $from $to $target(separation)]
set failed 0
if {[llength $measure(ungrouped)] > 0} {
    lappend lines "ungrouped   [llength $measure(ungrouped)] registers shift on no single scan clock, first: [lindex $measure(ungrouped) 0]"
    set failed 1
}
if {[llength $measure(unparsed)] > 0} {
    lappend lines "unparsed    [llength $measure(unparsed)] pins, first: [lindex $measure(unparsed) 0]"
    set failed 1
}
if {[llength $measure(spare_faults)] > 0} {
    lappend lines "spares      [llength $measure(spare_faults)] cells differ from the list"
    set failed 1
}
if {$gap < $target(separation)} {
    set failed 1
}
lappend lines [expr {$failed ? "FAIL stagger" : "PASS stagger"}]
measure_write stagger.rpt $lines
exit $failed
