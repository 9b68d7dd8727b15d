# ==============================================================================
# ir_bad.tcl : every tap crowded onto the west strap pair
# ==============================================================================

# Six taps a rail still, three at each edge, but all on the strap at W/6
foreach net {VDD VSS} {
    set west  [lindex [dict get $taps $net] 0 0]
    set moved {}
    set south 0
    set north 0
    foreach tap [dict get $taps $net] {
        lassign $tap x y
        if {$y < 100.0} {
            lappend moved [list $west [expr {$y + 10.0 * $south}]]
            incr south
        } else {
            lappend moved [list $west [expr {$y - 10.0 * $north}]]
            incr north
        }
    }
    dict set taps $net $moved
}
