# ==============================================================================
# model_bad.tcl : block model with shifted arcs and a lost arc
# ==============================================================================

# Written as a spoiled copy of a good model: tclsh model_bad.tcl IN OUT
lassign $argv source target
set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream

# Number lists of a piece of the model, each value moved by a delta
proc shifted {text delta} {
    set spans {}
    foreach piece [regexp -all -inline -indices {"[-0-9.,]+"} $text] {
        lassign $piece first last
        lappend spans $first $last
    }
    foreach {last first} [lreverse $spans] {
        set values [split [string range $text [expr {$first + 1}] [expr {$last - 1}]] ,]
        set values [lmap value $values {format %.5f [expr {$value + $delta}]}]
        set text [string replace $text $first $last "\"[join $values ,]\""]
    }
    return $text
}

# Setup of hwdata[5] 100 ps later, late clock-to-output delays of hrdata[3]
# 15 ps earlier, hold of cur_tvalid dropped. Each timing group is held back
# until its type is known.
set kept {}
set pin ""
set group {}
set shifted 0
set lowered 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {[llength $group] == 0} {
        lappend kept $line
        continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    lappend group $line
    if {$depth > 0} {
        continue
    }

    set text [join $group "\n"]
    set group {}
    if {$pin eq "cur_tvalid" && [string match "*timing_type : hold_rising;*" $text]} {
        incr dropped
        continue
    }
    if {$pin eq "hwdata\[5\]" && [string match "*timing_type : setup_rising;*" $text]} {
        set text [shifted $text 0.1]
        incr shifted
    }
    if {$pin eq "hrdata\[3\]" && [string match "*timing_type : rising_edge;*" $text]
        && ![string match "*sdf_cond*" $text]} {
        foreach span [lreverse [regexp -all -inline -indices {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*\}} $text]] {
            lassign $span first last
            set text [string replace $text $first $last [shifted [string range $text $first $last] -0.015]]
        }
        incr lowered
    }
    lappend kept {*}[split $text "\n"]
}
if {$shifted != 1 || $lowered != 1 || $dropped != 1} {
    puts stderr "model_bad.tcl: shifted $shifted, lowered $lowered and dropped $dropped timing groups, not one each"
    exit 1
}

set stream [open $target w]
puts -nonewline $stream [join $kept "\n"]
close $stream
