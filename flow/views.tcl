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

foreach corner {min max} {
    extract_parasitics -ext_model_file [rc_model_rules $corner $work]
    write_spef [file join $handoff ${flow(design)}_$corner.spef]
}
