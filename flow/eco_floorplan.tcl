# ==============================================================================
# eco_floorplan.tcl : floorplan items of an ECO layout
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/eco_floorplan.tcl RELEASE_PLACED_RPT RELEASE_FINAL_RPT ECO_FINAL_RPT"
    exit 2
}
lassign $argv placed_path final_path eco_path

source [file join [file dirname [info script]] settings.tcl]

proc fatal {message} {
    puts "FAIL read              $message"
    puts "check: FAIL read"
    exit 1
}

# Cell, macro and core areas from the utilization line of a floorplan check,
# and every other item with its verdict
proc read_check {path} {
    if {![file readable $path]} {
        fatal "no floorplan check report at $path"
    }
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set figures {}
    set items   {}
    foreach line $lines {
        if {![regexp {^(PASS|FAIL) +(\S+) +(.*)$} $line -> verdict item text]} {
            continue
        }
        if {$item eq "utilization"} {
            if {![regexp {(\d+) cells \(\d+ scan flops, \d+ taps\) of (\d+) um2 and (\d+) macros of (\d+) um2 over (\d+) um2} \
                    $text -> cells cell_area macros macro_area core_area]} {
                fatal "unparsed utilization line in $path"
            }
            set figures [list $cells $cell_area $macros $macro_area $core_area]
        } else {
            lappend items $item $verdict $text
        }
    }
    if {[llength $figures] == 0} {
        fatal "$path has no utilization line"
    }
    return [list $figures $items]
}

lassign [read_check $placed_path] placed_figures
lassign [read_check $final_path]  final_figures
lassign [read_check $eco_path]    eco_figures eco_items

# ------------------------------------------------------------------------------
# Placed figure with the ECO
# ------------------------------------------------------------------------------

# The ECO keeps release 1.0's placement and adds its cells after routing, so
# its change of cell area since release 1.0's final layout is added to the
# placed area that the band holds.
lassign $placed_figures placed_cells placed_area macros macro_area core_area
lassign $final_figures  final_cells final_area
lassign $eco_figures    eco_cells eco_area eco_macros eco_macro_area eco_core_area

set added_cells [expr {$eco_cells - $final_cells}]
set added_area  [expr {$eco_area - $final_area}]
set utilization [expr {double($placed_area + $added_area + $eco_macro_area) / $eco_core_area}]
set low         [expr {$floorplan(utilization) - $check(utilization_band)}]
set high        [expr {$floorplan(utilization) + $check(utilization_band)}]

proc row {label cells cell_area macro_area core_area} {
    return [format "%-34s %-8d %-10d %-10d %-10d %.2f" $label $cells $cell_area $macro_area $core_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

set lines [list \
    "utilization standard cells and macros over the core, fill and decap cells not counted" \
    "reports     $placed_path, $final_path and $eco_path" \
    "" \
    [format "%-34s %-8s %-10s %-10s %-10s %s" layout cells cell_um2 macro_um2 core_um2 percent] \
    [row "release 1.0 placed" $placed_cells $placed_area $macro_area $core_area] \
    [row "release 1.0 final" $final_cells $final_area $macro_area $core_area] \
    [row "ECO final" $eco_cells $eco_area $eco_macro_area $eco_core_area] \
    "" \
    [format "ECO change  %+d cells, %+d um2 of cell area since release 1.0's final layout" $added_cells $added_area] \
    ""]

set failures {}
proc verdict {item passed text} {
    lappend ::lines [format "%-4s %-17s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        lappend ::failures $item
    }
}

verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f %% placed with the ECO's change (%.0f %% within %.0f points)" [expr {100 * $utilization}] \
        [expr {100 * $floorplan(utilization)}] [expr {100 * $check(utilization_band)}]]
verdict core [expr {$eco_core_area == $core_area && $eco_macros == $macros && $eco_macro_area == $macro_area}] \
    "core of $eco_core_area um2 and $eco_macros macros of $eco_macro_area um2 against release 1.0's $core_area and $macros of $macro_area"

# ------------------------------------------------------------------------------
# Other floorplan items of the ECO layout
# ------------------------------------------------------------------------------

foreach {item result text} $eco_items {
    verdict $item [expr {$result eq "PASS"}] $text
}

lappend lines [expr {[llength $failures] ? "check: FAIL [join $failures { }]" : "check: PASS"}]
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
