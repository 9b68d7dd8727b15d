# ==============================================================================
# views.tcl : netlists, abstract, parasitics and constraints for hand-off
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set ::clock_tree_built 1
load_scenes final

set handoff [file join $flow(root) build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff [file normalize $::env(HANDOFF_DIR)]
}
set work [file join $handoff work]
file mkdir $work

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_verilog -remove_cells $finish(fill_cells) [file join $handoff $flow(design).v]
write_verilog -include_pwr_gnd -remove_cells $finish(fill_cells) [file join $handoff ${flow(design)}_power.v]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set raw_lef [file join $work ${flow(design)}_raw.lef]
write_abstract_lef $raw_lef

# The abstract writer closes TopMetal1 over the whole grid, on top of the
# straps that it also lists as VDD and VSS pins. That obstruction is dropped,
# so the chip lands its TopMetal2 vias on the pins and routes in the gaps.
set stream [open $raw_lef]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skipping [expr {$layer eq $flow(top_supply_layer)}]
        incr dropped $skipping
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set stream [open [file join $handoff $flow(design).lef] w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "views: abstract without $dropped $flow(top_supply_layer) obstruction"

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

foreach mode [mode_names] {
    write_sdc -mode $mode [file join $handoff ${flow(design)}_$mode.sdc]
}

# ------------------------------------------------------------------------------
# Parasitics at the RC corners
# ------------------------------------------------------------------------------

# The kit ships one nominal model, and this extractor cannot scale its
# result, so each corner gets a copy of the rules with every capacitance and
# resistance scaled. Rows are spacing, coupling, fringe and resistance, while
# the resistance tables give two spacings ahead of it.
proc write_scaled_rules {source target factor} {
    set input [open $source]
    set output [open $target w]
    set resistance_only 0
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> table]} {
            set resistance_only [expr {$table eq "RESOVER"}]
        }
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s*$} $line -> spacing coupling fringe resistance]} {
            if {$resistance_only} {
                set line "$spacing $coupling $fringe [expr {$resistance * $factor}]"
            } else {
                set line "$spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] [expr {$resistance * $factor}]"
            }
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled == 0} {
        flow_fail "no table rows found in $source"
    }
    puts "views: [file tail $target] has $scaled rows scaled by $factor"
}

#                               corner    factor
set views(rc_corners) {
                                min       0.89
                                max       1.11
}

foreach {corner factor} $views(rc_corners) {
    set rules [file join $work rcx_$corner.rules]
    write_scaled_rules [file join $flow(platform) $route(extraction_rules)] $rules $factor
    extract_parasitics -ext_model_file $rules
    write_spef [file join $handoff ${flow(design)}_$corner.spef]
}
