# ==============================================================================
# measure_capture.tcl : capture edges of all groups aligned
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

set target(offset) 0.3

measure_load {func shift capture} {slow typical fast}
set parasitics [measure_parasitics]
set pins       [measure_register_pins]
set tree       [measure_tree_share $pins]
set classes    [measure_classes $pins]

set header [list \
    "capture     capture mode, mean of early and late arrival at each register, with the derates" \
    "database    [measure_source]" \
    "parasitics  $parasitics" \
    [format "tree        %.1f %% of %d register clock pins hang on a tree buffer" [expr {100 * $tree}] [llength $pins]] \
    {*}[measure_spare_lines]]

if {$tree < 0.5} {
    measure_write capture.rpt [concat $header [list "FAIL capture: the database has no clock tree"]]
    exit 1
}

# ------------------------------------------------------------------------------
# Arrivals by population
# ------------------------------------------------------------------------------

# The fabric and port registers belong to group 0 and are also held to the
# limit on their own.
set populations {0 1 2 3 fabric port}

proc member {class population} {
    if {$population eq "fabric" || $population eq "port"} {
        return [dict get $class $population]
    }
    return [expr {[dict get $class group] == $population}]
}

set_mode capture
set arrivals [measure_arrivals capture $pins]

set lines $header
lappend lines "" [format "%-8s %-8s %-10s %-10s %-9s %-9s %-9s %-10s" corner rc population registers min_ns mean_ns max_ns offset_ns]
set worst ""
set failed 0
foreach corner {slow typical fast} {
    set all {}
    dict for {pin class} $classes {
        if {[dict exists $arrivals $pin $corner]} {
            lassign [dict get $arrivals $pin $corner] source_clock edge early late
            lappend all [expr {($early + $late) / 2}]
        }
    }
    if {[llength $all] == 0} {
        measure_write capture.rpt [concat $lines [list "FAIL capture: no register arrival at the $corner corner"]]
        exit 1
    }
    set overall [measure_mean $all]

    foreach population $populations {
        set middle {}
        dict for {pin class} $classes {
            if {[member $class $population] && [dict exists $arrivals $pin $corner]} {
                lassign [dict get $arrivals $pin $corner] source_clock edge early late
                lappend middle [expr {($early + $late) / 2}]
            }
        }
        if {[llength $middle] == 0} {
            lappend lines [format "%-8s %-8s %-10s %-10d no registers" $corner $measure(rc,$corner) $population 0]
            set failed 1
            continue
        }
        set offset [expr {[measure_mean $middle] - $overall}]
        lappend lines [format "%-8s %-8s %-10s %-10d %-9.3f %-9.3f %-9.3f %+-10.3f" $corner $measure(rc,$corner) $population \
            [llength $middle] [tcl::mathfunc::min {*}$middle] [measure_mean $middle] [tcl::mathfunc::max {*}$middle] $offset]
        if {![info exists farthest($population)] || abs($offset) > abs([lindex $farthest($population) 0])} {
            set farthest($population) [list $offset $corner]
        }
        if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
            set worst [list $offset $corner $population]
        }
    }
    lappend lines [format "%-8s %-8s %-10s %-10d %-9.3f %-9.3f %-9.3f" $corner $measure(rc,$corner) all [llength $all] \
        [tcl::mathfunc::min {*}$all] $overall [tcl::mathfunc::max {*}$all]]
}

# Worst over the corners
lappend lines "" [format "%-10s %-16s %-8s %-8s" population worst_offset_ns corner rc]
foreach population $populations {
    if {[info exists farthest($population)]} {
        lassign $farthest($population) offset corner
        lappend lines [format "%-10s %+-16.3f %-8s %-8s" $population $offset $corner $measure(rc,$corner)]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign $worst offset corner population
lappend lines "" [format "worst       %+.3f ns from the overall mean, %s corner with %s RC, %s, limit %.3f ns" $offset \
    $corner $measure(rc,$corner) [expr {[string is integer $population] ? "group $population" : "$population registers"}] \
    $target(offset)]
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
if {abs($offset) > $target(offset)} {
    set failed 1
}
lappend lines [expr {$failed ? "FAIL capture" : "PASS capture"}]
measure_write capture.rpt $lines
exit $failed
