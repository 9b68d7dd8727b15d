# ==============================================================================
# check_macro_leads.tcl : macro clock lead of a built clock tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set ::clock_tree_built 1
load_scenes 6_clock_tree [lindex [mode_names] 0]
estimate_parasitics -placement

# The bad case lowers the ceiling under the leads of the layout
set ceiling $cts(macro_lead_ceiling)
if {[info exists ::env(MACRO_LEAD_CEILING)]} {
    set ceiling $::env(MACRO_LEAD_CEILING)
    puts "flow: ceiling $ceiling ns from MACRO_LEAD_CEILING"
}

check_macro_leads $cts(macro_lead_least) $ceiling
puts [format "flow: func mode macro read hold %.3f ns, macro input hold %.3f ns" [macro_read_hold] [macro_input_hold]]
puts "flow: macro leads within $cts(macro_lead_least) ns at slow and $ceiling ns at fast"
