# ==============================================================================
# timing_model.tcl : Liberty model of the block in one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output delays. One mode a session too, since the
# modes share ports and clock pins.
if {![info exists ::env(VIEWS_CORNER)] || $::env(VIEWS_CORNER) ni [corner_names]} {
    flow_fail "VIEWS_CORNER must be one of [corner_names]"
}
set corner $::env(VIEWS_CORNER)
set rc_corner [dict get {slow max fast min} $corner]
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
}
if {$mode ni [mode_names]} {
    flow_fail "VIEWS_MODE must be one of [mode_names]"
}
set model [model_name $mode $corner]

set handoff [file join $flow(root) build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff [file normalize $::env(HANDOFF_DIR)]
}
set work [file join $handoff work]
file mkdir $work

# ------------------------------------------------------------------------------
# Design and wires
# ------------------------------------------------------------------------------

foreach lef $flow(lefs) {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
set_thread_count $flow(threads)
read_db [file join $flow(results) final.odb]
flow_hook timing_model

set spef [file join $handoff $flow(design)_$rc_corner.spef]
if {![file exists $spef]} {
    flow_fail "no parasitics at $spef"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------

# The driving cells name the slow library and would be counted into every
# arc of the model, so the mode's constraints are read from copies without
# them.
set port_copy [file join $work ports_${mode}_$corner.sdc]
set mode_copy [file join $work ${mode}_$corner.sdc]

set stream [open [file join $flow(root) constraints ports.sdc]]
set port_lines [split [read $stream] "\n"]
close $stream
set stream [open $port_copy w]
set dropped 0
foreach line $port_lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $stream $line
}
close $stream

set stream [open [file join $flow(root) [dict get $timing(modes) $mode]]]
set mode_text [read $stream]
close $stream
if {[regsub -all -line {^source\s+constraints/ports\.sdc\s*$} $mode_text "source $port_copy" mode_text] != 1} {
    flow_fail "the $mode constraints do not source constraints/ports.sdc once"
}
if {[regexp -line {^\s*set_driving_cell\s} $mode_text]} {
    flow_fail "the $mode constraints set driving cells of their own"
}
set stream [open $mode_copy w]
puts -nonewline $stream $mode_text
close $stream
puts "views: [file tail $mode_copy] without $dropped driving cells"

set ::clock_tree_built 1
if {[catch {read_checked_constraints $mode_copy} message]} {
    flow_fail $message
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

report_checks -path_delay min_max -format end > [file join $work timing_model_${mode}_$corner.rpt]
write_timing_model -library_name $model -cell_name $flow(design) [file join $handoff $model.lib]
