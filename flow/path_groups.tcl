# ==============================================================================
# path_groups.tcl : per-endpoint slack table under the flow's margins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

foreach variable {GROUP_DATABASE GROUP_OUT} {
    if {![info exists ::env($variable)]} {
        flow_fail "$variable is not set"
    }
}
set database [file normalize $::env(GROUP_DATABASE)]
set out      [file normalize $::env(GROUP_OUT)]
if {![file exists $database]} {
    flow_fail "no database $database"
}
file mkdir $out

set rtl [file join $flow(root) rtl]
if {[info exists ::env(GROUP_RTL)]} {
    set rtl [file normalize $::env(GROUP_RTL)]
}

# ------------------------------------------------------------------------------
# Timing as the ECO stage reads it
# ------------------------------------------------------------------------------

# Every mode and corner of the settings, the constraints hook with its margins
# and the routed wires extracted with the nominal rules. load_scenes keeps an
# absolute path as it is, so the database is read where it stands.
set ::clock_tree_built 1
load_scenes [file rootname $database]
extract_parasitics -for_timing -ext_model_file [file join $flow(platform) $route(extraction_rules)]
print_slacks "path groups"
check_modes

set mode func
set setup_scene ${mode}_slow
set hold_scene  ${mode}_fast
foreach scene [list $setup_scene $hold_scene] {
    if {$scene ni [scene_names]} {
        flow_fail "no scene $scene among [scene_names]"
    }
}
set_mode $mode
write_sdc -no_timestamp -digits 6 [file join $out $mode.sdc]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set table [open [file join $out path_table.tsv] w]

proc emit {args} {
    puts $::table [join $args "\t"]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc emit_paths {source scene side ends} {
    foreach end $ends {
        emit path $source $scene $side [$end check_role] [format %.6f [get_property $end slack]] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]
    }
}

emit database $database
dict for {scene values} [scene_slacks] {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    emit scene $scene [format %.6f $setup_wns] [format %.6f $hold_wns]
}

# Cells and ports
set macros [get_cells -filter "ref_name == $floorplan(macro_master)" *]
set gates  [get_cells -filter "is_clock_gate == 1" *]
foreach cell $macros {
    emit macro [get_full_name $cell]
}
foreach cell $gates {
    emit clock_gate [get_full_name $cell]
}
set registers {}
foreach cell [all_registers -cells] {
    if {$cell ni $macros && $cell ni $gates} {
        lappend registers $cell
        emit register [get_full_name $cell]
    }
}
foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction]
}

# Worst path of every endpoint
set count 10000000
emit_paths worst $setup_scene max \
    [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count $count -endpoint_path_count 1]
emit_paths worst $hold_scene min \
    [find_timing_paths -path_delay min -scenes $hold_scene -group_path_count $count -endpoint_path_count 1]

# The stall registers are those that the sources load from output_held. Their
# paths are listed apart, because at an enable another path is often worse
# and would hide them.
set names {}
foreach path [glob -nocomplain -directory $rtl *.sv] {
    set stream [open $path]
    foreach {line name} [regexp -all -line -inline {^\s*(\w+)\s*<=\s*output_held\s*;} [read $stream]] {
        lappend names $name
    }
    close $stream
}
set stall {}
foreach cell $registers {
    set base [lindex [split [lindex [split [get_full_name $cell] {$}] 0] .] end]
    if {$base in $names} {
        lappend stall $cell
    }
}
if {[llength $stall] == 0} {
    flow_fail "no register of $rtl is loaded from output_held"
}
puts "path-groups: [llength $stall] stall registers"
emit_paths stall $setup_scene max \
    [find_timing_paths -from $stall -path_delay max -scenes $setup_scene -group_path_count $count -endpoint_path_count 1]
emit_paths stall $hold_scene min \
    [find_timing_paths -from $stall -path_delay min -scenes $hold_scene -group_path_count $count -endpoint_path_count 1]

emit end
close $table
puts "path-groups: table [file join $out path_table.tsv]"
