# ==============================================================================
# spare_list_bad.tcl : spare list with one flop dropped and one invented
# ==============================================================================

# The first listed spare flop leaves the list, and a flop that the layout
# does not have joins it. A list that holds no flop, as in a layout without
# spares, only gains the invented one.
proc spoil_spare_list {source target} {
    set lines {}
    if {[file exists $source]} {
        set stream [open $source]
        set lines [split [string trimright [read $stream] "\n"] "\n"]
        close $stream
    }
    set dropped ""
    set kept {}
    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        if {$dropped eq "" && [lindex $fields 0] eq "cell" && [lsearch -glob $fields CLK=*] >= 0} {
            set dropped [lindex $fields 2]
            continue
        }
        lappend kept $line
    }
    lappend kept [format "%-8s %-12s %-32s %-18s %-10s %-10s %-7s %s" cell case spare_case_missing_dfrbpq_0 \
        sg13g2_dfrbpq_1 0.000 0.000 R0 "CLK=spare_case_low D=spare_case_low Q=- RESET_B=spare_case_high"]
    file mkdir [file dirname $target]
    set stream [open $target w]
    puts $stream [join $kept "\n"]
    close $stream
    return $dropped
}

if {[info exists measure(spares)]} {
    set spoiled [file join $measure(work) spares_bad.tsv]
    set dropped [spoil_spare_list $measure(spares) $spoiled]
    set measure(spares) $spoiled
} else {
    lassign $argv source spoiled
    set dropped [spoil_spare_list $source $spoiled]
}
puts "spares_bad: $spoiled lists spare_case_missing_dfrbpq_0 and leaves out '$dropped'"
