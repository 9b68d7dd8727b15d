# ==============================================================================
# outline_table.tcl : outline, macro and pin table from a DEF
# ==============================================================================

# tclsh flow/outline_table.tcl FINAL.def TABLE.tsv

package require sha256

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/outline_table.tcl FINAL.def TABLE.tsv"
    exit 2
}
lassign $argv def_file table_file

proc fail {message} {
    puts stderr "outline-table: $message"
    exit 1
}

if {![file exists $def_file]} {
    fail "no DEF at $def_file"
}
set stream [open $def_file r]
set text [read $stream]
close $stream

# ------------------------------------------------------------------------------
# Units, die and rows
# ------------------------------------------------------------------------------

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    fail "no UNITS line in $def_file"
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1]} {
    fail "no DIEAREA line in $def_file"
}

# The rows cover the core before the macros cut them, so their extent is the core
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
set rows 0
foreach {line x y count step} [regexp -all -inline {ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    incr rows
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $x + $count * $step)}]
    set core_y1 [expr {max($core_y1, $y)}]
    lappend row_heights $y
}
if {$rows == 0} {
    fail "no rows in $def_file"
}

# Row height from the pitch of the row origins
set origins [lsort -integer -unique $row_heights]
set row_height [expr {[lindex $origins 1] - [lindex $origins 0]}]
set core_y1 [expr {$core_y1 + $row_height}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros [regexp -all -inline {\n\s+- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} $text]
if {[llength $macros] == 0} {
    fail "no placed macros in $def_file"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
    fail "no PINS section in $def_file"
}
set pins {}
set supplies 0
foreach block [regexp -all -inline {\n    - [^\n]*(?:\n      [^\n]*)*} $pin_text] {
    if {![regexp {^\s*- (\S+) \+ NET} $block -> name]} {
        fail "unparsed pin entry: [string range $block 0 80]"
    }
    if {[string match "*+ SPECIAL*" $block]} {
        incr supplies
        continue
    }
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $block]
    if {[llength $layers] != 6 || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $block -> x y]} {
        fail "pin $name is not one placed shape facing north"
    }
    lassign $layers -> layer x0 y0 x1 y1
    lappend pins [list $name $layer [um [expr {$x + ($x0 + $x1) / 2.0}]] [um [expr {$y + ($y0 + $y1) / 2.0}]] \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}
if {[llength $pins] + $supplies != $pin_count} {
    fail "[expr {[llength $pins] + $supplies}] pins read of $pin_count"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set stream [open $table_file w]
puts $stream "# Outline, macro places and pin places of [file tail $def_file] (sha256 [sha2::sha256 -hex -filename $def_file])"
puts $stream "# Written by flow/outline_table.tcl: do not edit, write it again from the layout"
puts $stream "# Die and core give their corners, a macro its origin and orientation, a pin its centre and size, in um"
puts $stream [format "%-8s %-44s %-10s %10s %10s %10s %10s" kind name layer x y x_or_width y_or_height]
puts $stream [format "%-8s %-44s %-10s %10s %10s %10s %10s" die - - [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]]
puts $stream [format "%-8s %-44s %-10s %10s %10s %10s %10s" core - - [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
foreach {line name master x y orientation} $macros {
    puts $stream [format "%-8s %-44s %-10s %10s %10s %10s %10s" macro $name $orientation [um $x] [um $y] - -]
}
foreach pin [lsort -index 0 $pins] {
    lassign $pin name layer x y width height
    puts $stream [format "%-8s %-44s %-10s %10s %10s %10s %10s" pin $name $layer $x $y $width $height]
}
close $stream
puts "outline-table: die, core, [expr {[llength $macros] / 6}] macros and [llength $pins] pins of $def_file in $table_file"
