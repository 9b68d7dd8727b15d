# ==============================================================================
# common.tcl : paths, libraries and shared procedures of the layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set flow(root) [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow(root) flow settings.tcl]

# Kit locations
foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        puts "FLOW ERROR: $variable is not set"
        exit 1
    }
}

# Results and overrides
set flow(results)  [file join $flow(root) build $flow(design)]
if {[info exists ::env(FLOW_RESULTS)]} {
    set flow(results) [file normalize $::env(FLOW_RESULTS)]
}
set flow(reports)  [file join $flow(results) reports]
file mkdir $flow(reports)

set flow(netlist)  [file join $flow(results) 1_synth.v]
if {[info exists ::env(FLOW_NETLIST)]} {
    set flow(netlist) [file normalize $::env(FLOW_NETLIST)]
}
set flow(sdc_file) [file join $flow(root) $flow(sdc)]
if {[info exists ::env(FLOW_SDC)]} {
    set flow(sdc_file) [file normalize $::env(FLOW_SDC)]
}
if {[info exists ::env(NUM_THREADS)]} {
    set flow(threads) $::env(NUM_THREADS)
}

# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

set flow(platform) [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set flow(sram)     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

set flow(lefs) [list \
    $flow(platform)/lef/sg13g2_tech.lef \
    $flow(platform)/lef/sg13g2_stdcell.lef \
    $flow(sram)/lef/$floorplan(macro_master).lef]

set flow(libs) [list \
    $flow(platform)/lib/sg13g2_stdcell_$flow(corner).lib \
    $flow(sram)/lib/$floorplan(macro_master)_$flow(corner).lib]

set flow(rc_script) $flow(platform)/setRC.tcl

source [file join $flow(root) flow checks.tcl]
source [file join $flow(root) flow spare_list.tcl]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# Tool-only commands live in tools/hooks; a missing hook is a plain skip.
proc flow_hook {name} {
    set path [file join $::flow(root) tools hooks $name.tcl]
    if {![file exists $path]} {
        puts "flow: no hook $name"
        return
    }
    puts "flow: hook $name"
    uplevel #0 [list source $path]
}

proc flow_source {name} {
    set path [file join $::flow(root) flow $name]
    if {![file exists $path]} {
        flow_fail "flow/$name is missing"
    }
    puts "flow: sourcing flow/$name"
    uplevel #0 [list source $path]
}

proc load_libraries {} {
    foreach lef $::flow(lefs) {
        read_lef $lef
    }
    foreach lib $::flow(libs) {
        read_liberty $lib
    }
    set_thread_count $::flow(threads)
}

proc read_constraints {} {
    if {[catch {read_checked_constraints $::flow(sdc_file)} message]} {
        flow_fail $message
    }

    # Derates and wire values
    set_timing_derate -early $::flow(derate_early)
    set_timing_derate -late $::flow(derate_late)
    source $::flow(rc_script)
    flow_hook constraints
}

proc set_layers {} {
    set_routing_layers -signal $::flow(signal_layers) -clock $::flow(signal_layers)
}

proc load_stage {stage} {
    load_libraries
    read_db [file join $::flow(results) $stage.odb]
    read_constraints
    set_layers
}

# From detailed placement on, every stage keeps the spares as listed
proc check_spare_stage {} {
    if {$::spares(enabled) && [catch {check_spares [file join $::flow(results) spares.tsv]} message]} {
        flow_fail $message
    }
}

proc save_stage {stage} {
    if {$stage ni {2_floorplan 3_power_grid 4_global_place}} {
        check_spare_stage
    }
    write_db [file join $::flow(results) $stage.odb]
    write_def [file join $::flow(results) $stage.def]
    write_verilog [file join $::flow(results) $stage.v]
}

proc check_constraints {} {
    if {[catch {check_constrained [file join $::flow(reports) check_setup.rpt] 1} message]} {
        flow_fail $message
    }
}

# The grid's wires are traced with the cells' own pins once these stand legally
# in the rows, and alone before that.
proc check_supplies {{cells_legal 1}} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating > 0} {
        flow_fail "$floating supply pins are on no net"
    }

    # Grid connectivity
    foreach net {VDD VSS} {
        set error_file [file join $::flow(reports) grid_$net.rpt]
        if {$cells_legal} {
            set status [catch {check_power_grid -net $net -error_file $error_file} message]
        } else {
            set status [catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]
        }
        if {$status} {
            flow_fail "supply $net is not connected: $message"
        }
    }
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::floorplan(macro_master)} {
            lappend macros $inst
        }
    }
    return $macros
}

# Each macro plays the cascade stage that its name gives, and the plan has a
# place for every one of them.
proc planned_macros {} {
    set found [dict create]
    foreach inst [macro_instances] {
        set name [$inst getName]
        if {![regexp $::floorplan(macro_pattern) $name -> cascade stage]} {
            flow_fail "macro $name matches no cascade stage"
        }
        if {[dict exists $found "$cascade $stage"]} {
            flow_fail "macros [[dict get $found "$cascade $stage"] getName] and $name are both $cascade stage $stage"
        }
        dict set found "$cascade $stage" $inst
    }
    foreach {row cascade stage column orientation} $::floorplan(macro_plan) {
        if {![dict exists $found "$cascade $stage"]} {
            flow_fail "no macro for $cascade stage $stage"
        }
    }
    if {[dict size $found] != [llength $::floorplan(macro_plan)] / 5} {
        flow_fail "found [dict size $found] macros, the plan has [expr {[llength $::floorplan(macro_plan)] / 5}]"
    }
    return $found
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
            flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[lindex $corners 0] < [$core xMin] || [lindex $corners 1] < [$core yMin]
            || [lindex $corners 2] > [$core xMax] || [lindex $corners 3] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        foreach value $corners {
            if {$grid > 0 && $value % $grid != 0} {
                flow_fail "macro $name is off the manufacturing grid"
            }
        }
        foreach {other other_corners} $boxes {
            if {[lindex $corners 0] < [lindex $other_corners 2] && [lindex $other_corners 0] < [lindex $corners 2]
                && [lindex $corners 1] < [lindex $other_corners 3] && [lindex $other_corners 1] < [lindex $corners 3]} {
                flow_fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
}

# Rules file of an RC model: the nominal file itself, else a copy in the
# folder with the coupling and fringe capacitance of every capacitance table
# scaled. The resistance tables (RESOVER) are copied unchanged.
proc rc_model_rules {model folder} {
    set rules [file join $::flow(platform) $::route(extraction_rules)]
    set factor [dict get $::route(rc_models) $model]
    if {$factor == 1.0} {
        return $rules
    }
    set scaled [file join $folder rcx_$model.rules]
    set input  [open $rules]
    set output [open $scaled w]
    set resistance_table 0
    set rows 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> table]} {
            set resistance_table [expr {$table eq "RESOVER"}]
        }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance_table && [llength $fields] == 4
            && [llength [lsearch -all -not -regexp $fields {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]] == 0} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
            incr rows
        }
        puts $output $line
    }
    close $input
    close $output
    if {$rows == 0} {
        flow_fail "no capacitance rows in $rules"
    }
    return $scaled
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set square [expr {double($dbu) * $dbu}]
    return [list \
        utilization [expr {($cell_area + $macro_area) / $core_area}] \
        cell_area   [expr {$cell_area / $square}] \
        macro_area  [expr {$macro_area / $square}] \
        core_area   [expr {$core_area / $square}] \
        cells       $cells]
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set figures [core_utilization]
    set path [file join $::flow(reports) $stage.rpt]
    set stream [open $path w]
    puts $stream [format "%-22s %s" stage $stage]
    puts $stream [format "%-22s %s" corner $::flow(corner)]
    puts $stream [format "%-22s %.2f x %.2f" die_um [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $stream [format "%-22s %.2f x %.2f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $stream [format "%-22s %d" instances [llength [$block getInsts]]]
    puts $stream [format "%-22s %d" standard_cells [dict get $figures cells]]
    puts $stream [format "%-22s %.0f" cell_area_um2 [dict get $figures cell_area]]
    puts $stream [format "%-22s %.0f" macro_area_um2 [dict get $figures macro_area]]
    puts $stream [format "%-22s %.1f" utilization_pct [expr {100.0 * [dict get $figures utilization]}]]
    close $stream
    puts "flow: report $path"
    return $path
}

proc append_timing {stage} {
    set path [file join $::flow(reports) $stage.rpt]
    set stream [open $path a]
    puts $stream [format "%-22s %.3f" worst_setup_slack_ns [sta::worst_slack -max]]
    puts $stream [format "%-22s %.3f" total_negative_ns [sta::total_negative_slack -max]]
    close $stream
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        > [file join $::flow(reports) ${stage}_setup.rpt]
}
