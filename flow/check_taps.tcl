# ==============================================================================
# check_taps.tcl : sign-off supply taps against the layout's straps
# ==============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/check_taps.tcl CONFIGURATION_TOML LAYOUT_DEF"
    exit 2
}
lassign $argv toml_path def_path

source [file join [file dirname [info script]] settings.tcl]

# Coordinates agree to within half the manufacturing grid
set tolerance 0.0025
set failures  0

proc result {passed item detail} {
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc fatal {message} {
    puts "FAIL read         $message"
    puts "check-taps: FAIL"
    exit 1
}

foreach path [list $toml_path $def_path] {
    if {![file readable $path]} {
        fatal "$path is missing"
    }
}

# ------------------------------------------------------------------------------
# Sources in the sign-off configuration
# ------------------------------------------------------------------------------

# Only the [power] table is read. Any line in it that is not a plain key and
# value, or a source that is not a triple of layer, x and y, stops the check.
set stream [open $toml_path]
set lines [split [read $stream] "\n"]
close $stream

set section ""
set text ""
foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?$} $line -> name]} {
        set section [string trim $name]
        continue
    }
    if {$section eq "power"} {
        append text $line "\n"
    }
}
if {$text eq ""} {
    fatal "$toml_path has no \[power\] table"
}

# Values of the table, with arrays that run over several lines
set entries [dict create]
set rest $text
while {[regexp {^\s*([A-Za-z0-9_.]+)\s*=\s*(.*)$} $rest -> key rest]} {
    if {[string index $rest 0] eq "\["} {
        set depth 0
        for {set i 0} {$i < [string length $rest]} {incr i} {
            set char [string index $rest $i]
            if {$char eq "\["} {
                incr depth
            } elseif {$char eq "\]"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        if {$depth != 0} {
            fatal "the value of $key in \[power\] has no closing bracket"
        }
        dict set entries $key [string range $rest 0 $i]
        set rest [string range $rest [expr {$i + 1}] end]
    } else {
        regexp {^([^\n]*)\n?(.*)$} $rest -> value rest
        dict set entries $key [string trim $value]
    }
}
if {[string trim $rest] ne ""} {
    fatal "unread text in \[power\]: [lindex [split [string trim $rest] "\n"] 0]"
}

set triple {\[\s*"([^"]+)"\s*,\s*(-?[0-9]+(?:\.[0-9]+)?)\s*,\s*(-?[0-9]+(?:\.[0-9]+)?)\s*\]}
set sources [dict create]
dict for {key value} $entries {
    if {![regexp {^sources\.(.+)$} $key -> net]} {
        continue
    }
    set inner [string range $value 1 end-1]
    set leftover [regsub -all $triple $inner ""]
    if {[string index $value 0] ne "\[" || [string trim [string map {, ""} $leftover]] ne ""} {
        fatal "sources.$net is not a list of \[layer, x, y\] triples"
    }
    set taps {}
    foreach {all layer x y} [regexp -all -inline $triple $inner] {
        lappend taps [list $layer $x $y]
    }
    dict set sources $net $taps
}
if {[dict size $sources] == 0} {
    fatal "$toml_path gives no sources in \[power\]"
}

# ------------------------------------------------------------------------------
# Straps in the layout
# ------------------------------------------------------------------------------

# Supply nets and their straps on the top supply layer, from SPECIALNETS.
# Points may repeat a coordinate with '*'.
set stream [open $def_path]
set dbu ""
set die ""
set supplies {}
set straps [dict create]
set in_special 0
set net ""
while {[gets $stream line] >= 0} {
    if {!$in_special} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[regexp {^\s*SPECIALNETS\s} $line]} {
            set in_special 1
        }
        continue
    }
    if {[regexp {^\s*END\s+SPECIALNETS} $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
        dict set straps $net {}
    }
    if {[regexp {\+\s*USE\s+(POWER|GROUND)} $line]} {
        lappend supplies $net
    }
    if {![regexp "(?:ROUTED|FIXED|COVER|NEW)\\s+$flow(top_supply_layer)\\s+(\\d+)\\s+(.*)$" $line -> width path]} {
        continue
    }
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $path]
    if {[llength $points] != 6 || [regexp {\)\s*[A-Za-z]} $path]} {
        continue
    }
    lassign $points -> xa ya -> xb yb
    if {$xb eq "*"} {
        set xb $xa
    }
    if {$yb eq "*"} {
        set yb $ya
    }
    if {$xa == $xb} {
        dict lappend straps $net [list [expr {$xa - $width / 2.0}] [expr {min($ya, $yb)}] \
                                       [expr {$xa + $width / 2.0}] [expr {max($ya, $yb)}]]
    }
}
close $stream

if {$dbu eq "" || $die eq ""} {
    fatal "$def_path has no units or die area"
}
if {[llength $supplies] == 0} {
    fatal "$def_path has no supply nets"
}

# ------------------------------------------------------------------------------
# Taps of the layout
# ------------------------------------------------------------------------------

# A tap lies on the upright strap nearest each line of the tap fractions,
# which must run from edge to edge, at the inset from the south and north
# edges.
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set south_y   [expr {double($die_y0) / $dbu + $grid(tap_inset)}]
set north_y   [expr {double($die_y1) / $dbu - $grid(tap_inset)}]

set layout_taps [dict create]
foreach net $supplies {
    set taps {}
    foreach fraction $grid(tap_fractions) {
        set line_x [expr {double($die_x0) / $dbu + $die_width * $fraction}]
        set best {}
        set best_distance 1e9
        foreach strap [dict get $straps $net] {
            lassign $strap x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1) / 2.0 / $dbu - $line_x)}]
            if {$distance < $best_distance} {
                set best $strap
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            result 0 $net "no strap on $flow(top_supply_layer) near x = [format %.3f $line_x]"
            continue
        }
        lassign $best x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {$y0 > $die_y0 || $y1 < $die_y1} {
            result 0 $net "strap at x = [format %.3f $x] does not reach both die edges"
            continue
        }
        lappend taps [list south $x $south_y] [list north $x $north_y]
    }
    dict set layout_taps $net $taps
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

dict for {net taps} $sources {
    if {$net ni $supplies} {
        result 0 $net "the configuration feeds $net, which is no supply net of the layout"
    }
}

foreach net $supplies {
    if {![dict exists $sources $net]} {
        result 0 $net "the configuration gives no sources for the supply net $net"
        continue
    }
    set unmatched [dict get $sources $net]
    foreach tap [dict get $layout_taps $net] {
        lassign $tap edge x y
        set found -1
        for {set i 0} {$i < [llength $unmatched]} {incr i} {
            lassign [lindex $unmatched $i] layer source_x source_y
            if {$layer eq $flow(top_supply_layer)
                && abs($source_x - $x) <= $tolerance && abs($source_y - $y) <= $tolerance} {
                set found $i
                break
            }
        }
        set position [format "x %9.3f  y %9.3f" $x $y]
        if {$found < 0} {
            result 0 "$net $edge" "$position  layout tap with no source in the configuration"
        } else {
            result 1 "$net $edge" $position
            set unmatched [lreplace $unmatched $found $found]
        }
    }
    foreach source $unmatched {
        lassign $source layer source_x source_y
        result 0 "$net source" [format "%s x %9.3f  y %9.3f  no tap of the layout there" $layer $source_x $source_y]
    }
}

puts "check-taps: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($toml_path against $def_path)"
exit [expr {$failures == 0 ? 0 : 1}]
