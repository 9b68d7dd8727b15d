# ==============================================================================
# eco.tcl : late repairs on the routed design
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set ::clock_tree_built 1
load_scenes 7_route

set block [ord::get_db_block]
set rules [file join $flow(platform) $route(extraction_rules)]

proc limit_faults {} {
    return [list \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

# Signal nets with the size and length of their wires, which tell a rerouted net
proc net_wiring {} {
    set wiring [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wiring [$net getName] none
        } else {
            dict set wiring [$net getName] [list [$wire length] [$wire getLength]]
        }
    }
    return $wiring
}

# Signal nets with their pins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Faults on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
print_slacks "before the ECO"

set slacks_before   [scene_slacks]
set limits_before   [limit_faults]
set antennas_before [check_antennas -report_file [file join $flow(reports) 8_eco_antennas_before.rpt]]

set faults {}
set missed [missed_scenes $eco(setup_limit) $eco(hold_limit)]
if {[llength $missed] > 0} {
    lappend faults "timing in [join $missed {, }]"
}
dict for {kind count} $limits_before {
    if {$count > 0} {
        lappend faults "$count $kind"
    }
}
if {$antennas_before > 0} {
    lappend faults "$antennas_before antenna nets"
}

set action        unchanged
set hold_cells    {}
set cells_added   {}
set cells_removed 0
set cells_resized 0
set rerouted      0
set violations    "not rerun, database unchanged"
set antennas      $antennas_before

# ------------------------------------------------------------------------------
# Clean design
# ------------------------------------------------------------------------------

# The routed files are copied as they stand: a database written after
# extraction has lost the router's patches. A copy keeps the source's date,
# which make would take for a stale stage, so it is dated now.
if {[llength $faults] == 0} {
    puts "flow: no faults on the extracted wires, so the routed design passes unchanged"
    foreach suffix {odb def v} {
        set copy [file join $flow(results) 8_eco.$suffix]
        file copy -force [file join $flow(results) 7_route.$suffix] $copy
        file mtime $copy [clock seconds]
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {[llength $faults] > 0} {
    puts "flow: repair for [join $faults {; }]"
    set action repaired

    # Cells and wires as routed
    set routed [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    set pins_before   [net_pins]
    set wiring_before [net_wiring]

    # Decap cells and fill are spacers too, and go here to make room
    remove_fillers
    global_route -start_incremental

    repair_design
    repair_timing -setup -setup_margin $eco(setup_margin)

    set cells_before_hold [instance_names]
    repair_timing -hold -hold_margin $eco(hold_margin)
    set hold_cells [new_instances $cells_before_hold]

    # Only new, resized and moved cells are legalized
    set locked  {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst $changed {
        set name [$inst getName]
        if {![dict exists $routed $name]} {
            lappend cells_added $name
        } elseif {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
            incr cells_resized
        }
    }
    dict for {name values} $routed {
        if {[$block findInst $name] eq "NULL"} {
            incr cells_removed
        }
    }

    # Nets whose pins changed or moved lose their wires, so that no stub
    # stays on an old pin position.
    set cleared {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend cleared [$block findNet $name]
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend cleared [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $cleared] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Routing
    place_decaps
    set drc_report [file join $flow(reports) 8_eco_drc.rpt]
    detailed_route \
        -output_drc        $drc_report \
        -top_routing_layer $flow(top_signal_layer) \
        -verbose           1

    # Rerouted long nets can break the antenna rules again. Diodes need free
    # sites, so the decap cells stand aside during each repair.
    set antenna_report [file join $flow(reports) 8_eco_antennas.rpt]
    set antennas [check_antennas -report_file $antenna_report]
    for {set round 1} {$antennas > 0 && $round <= $eco(antenna_rounds)} {incr round} {
        puts "flow: antenna round $round for $antennas nets"
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        place_decaps
        detailed_route \
            -output_drc        $drc_report \
            -top_routing_layer $flow(top_signal_layer) \
            -verbose           1
        set antennas [check_antennas -report_file $antenna_report]
    }

    filler_placement $finish(fill_cells)
    global_connect
    set violations [router_violations $drc_report]

    dict for {name signature} [net_wiring] {
        if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $signature} {
            incr rerouted
        }
    }

    save_stage 8_eco

    extract_parasitics -for_timing -ext_model_file $rules
    print_slacks "after the ECO"
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_modes
report_stage 8_eco
append_scene_timing 8_eco

set slacks_after [scene_slacks]
set limits_after [limit_faults]
set missed_after [missed_scenes $eco(setup_limit) $eco(hold_limit)]

set hold_list [open [file join $flow(reports) 8_eco_hold_cells.txt] w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list

set stream [open [file join $flow(reports) 8_eco.rpt] a]
puts $stream [format "%-22s %s" eco_action $action]
puts $stream [format "%-22s %s" eco_faults [expr {[llength $faults] ? [join $faults {; }] : "none"}]]
puts $stream [format "%-22s %9s %9s %10s %10s %9s %9s" scene setup_before setup_after \
    tns_before tns_after hold_before hold_after]
dict for {scene after} $slacks_after {
    lassign [dict get $slacks_before $scene] setup_wns setup_tns hold_wns
    lassign $after setup_wns_after setup_tns_after hold_wns_after
    puts $stream [format "%-22s %9.3f %9.3f %10.3f %10.3f %9.3f %9.3f" $scene \
        $setup_wns $setup_wns_after $setup_tns $setup_tns_after $hold_wns $hold_wns_after]
}
foreach kind {slew capacitance fanout} {
    puts $stream [format "%-22s %d -> %d" ${kind}_faults [dict get $limits_before $kind] [dict get $limits_after $kind]]
}
puts $stream [format "%-22s %d -> %d" antennas $antennas_before $antennas]
puts $stream [format "%-22s %d" cells_added [llength $cells_added]]
puts $stream [format "%-22s %d" hold_cells_added [llength $hold_cells]]
puts $stream [format "%-22s %d" cells_resized $cells_resized]
puts $stream [format "%-22s %d" cells_removed $cells_removed]
puts $stream [format "%-22s %d" nets_rerouted $rerouted]
puts $stream [format "%-22s %s" router_violations $violations]
puts $stream [format "%-22s %d" decap_cells [llength [decap_instances]]]
puts $stream [format "%-22s %s" missed_after [expr {[llength $missed_after] ? [join $missed_after {, }] : "none"}]]
close $stream

if {$action eq "repaired" && $violations > 0} {
    set_aside 8_eco "the ECO left $violations router violations, listed in $drc_report"
}
if {$action eq "repaired" && $antennas > 0} {
    set_aside 8_eco "$antennas nets break the antenna rules after the ECO, listed in $antenna_report"
}
