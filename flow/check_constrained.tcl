# ==============================================================================
# check_constrained.tcl : every mode's timing checks on a stage database
# ==============================================================================

# The stages' own check, run again on a database as it stands. The stage is
# CHECK_STAGE, final unless given, and a bad case CHECK_CASE spoils it first.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set stage final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {![file exists [file join $flow(results) $stage.odb]]} {
    flow_fail "no database $stage.odb in $flow(results)"
}
load_scenes $stage
if {[info exists ::env(CHECK_CASE)]} {
    puts "check-constrained: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
check_modes
puts "check-constrained: PASS $stage, [dict size $::checks_spares] listed spare cells"
