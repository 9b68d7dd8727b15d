# ==============================================================================
# after_place.tcl : scenes, clock groups and checks after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------------------

proc corner_libraries {corner} {
    foreach {name cells macros} $::timing(corners) {
        if {$name eq $corner} {
            return [list \
                $::flow(platform)/lib/sg13g2_stdcell_$cells.lib \
                $::flow(sram)/lib/$::floorplan(macro_master)_$macros.lib]
        }
    }
    flow_fail "no corner $corner in the settings"
}

proc mode_names {} {
    return [dict keys $::timing(modes)]
}

proc corner_names {} {
    return [lmap {name cells macros} $::timing(corners) {set name}]
}

# Liberty model of the hand-off. The func models keep the names of the
# releases that had no other.
proc model_name {mode corner} {
    if {$mode eq "func"} {
        return $::flow(design)_$corner
    }
    return $::flow(design)_${mode}_$corner
}

# A mode's scenes stand before its constraints are read, because port
# budgets take the registers' mean arrival in those scenes. A query that
# matches nothing in any mode stops the flow.
proc read_mode {mode} {
    set_mode $mode
    set defined [scene_names]
    foreach corner [corner_names] {
        if {"${mode}_$corner" ni $defined} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set sdc_file [file join $::flow(root) [dict get $::timing(modes) $mode]]
    if {[catch {read_checked_constraints $sdc_file} message]} {
        flow_fail $message
    }
}

proc load_scenes {stage {modes {}}} {
    if {[llength $modes] == 0} {
        set modes [mode_names]
    }
    foreach lef $::flow(lefs) {
        read_lef $lef
    }
    foreach corner [corner_names] {
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
    }
    set_thread_count $::flow(threads)
    read_db [file join $::flow(results) $stage.odb]

    foreach mode $modes {
        read_mode $mode
    }
    source $::flow(rc_script)
    set_layers
    flow_hook constraints
}

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

# Once a port budget has a reference pin, the router's timer counts an input
# that loads nothing as an unconstrained endpoint. Such inputs are left out
# of the count; every other gap in any mode stops the flow.
proc check_modes {} {
    foreach mode [mode_names] {
        set_mode $mode
        set report [file join $::flow(reports) check_setup_$mode.rpt]
        if {![catch {check_constrained $report} message options]} {
            continue
        }
        if {[dict get $options -errorcode] eq {CONSTRAINTS SPARES}} {
            flow_fail $message
        }
        set stream [open $report]
        set lines [split [read $stream] "\n"]
        close $stream
        set faults {}
        set section ""
        set listed 0
        set seen 0
        foreach line $lines {
            if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count section]} {
                incr listed $count
                continue
            }
            if {$section eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
                continue
            }
            incr seen
            if {[dict exists $::checks_spares [gap_instance $name]]} {
                continue
            }
            if {$section eq "unconstrained endpoints"} {
                set port [get_ports -quiet $name]
                if {$port ne "" && [get_property $port direction] eq "input"
                    && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
                    continue
                }
            }
            lappend faults "$section: $name"
        }
        if {$seen < $listed} {
            flow_fail "constraints: $report lists $seen of its $listed gaps in mode $mode"
        }
        if {[llength $faults] > 0} {
            foreach fault [lrange $faults 0 19] {
                puts "constraints: $mode: $fault"
            }
            flow_fail "constraints: [llength $faults] gaps in the timing checks of mode $mode, listed in $report"
        }
        puts "flow: mode $mode constrained, inputs that load nothing aside"
    }
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

proc scene_slacks {} {
    set slacks {}
    foreach scene [scene_names] {
        dict set slacks $scene [list \
            [sta::worst_slack -max -scene $scene] \
            [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] \
            [sta::total_negative_slack -min -scene $scene]]
    }
    return $slacks
}

# Scenes whose worst setup or hold slack lies under the limits
proc missed_scenes {setup_limit hold_limit} {
    set missed {}
    dict for {scene values} [scene_slacks] {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        if {$setup_wns < $setup_limit || $hold_wns < $hold_limit} {
            lappend missed $scene
        }
    }
    return $missed
}

proc print_slacks {title} {
    puts "flow: $title"
    puts [format "  %-14s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    dict for {scene values} [scene_slacks] {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts [format "  %-14s %9.3f %10.3f %9.3f %10.3f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Slack of every scene goes into the stage report, and the worst paths of each
# into a report of their own.
proc append_scene_timing {stage} {
    set path [file join $::flow(reports) $stage.rpt]
    set stream [open $path a]
    puts $stream [format "%-22s %9s %10s %9s %10s" scene setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns]
    dict for {scene values} [scene_slacks] {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts $stream [format "%-22s %9.3f %10.3f %9.3f %10.3f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    close $stream

    set paths [file join $::flow(reports) ${stage}_paths.rpt]
    file delete $paths
    foreach scene [scene_names] {
        foreach side {max min} {
            report_checks -scenes $scene -path_delay $side -group_path_count 3 -sort_by_slack \
                -format full_clock_expanded -fields {fanout capacitance slew} >> $paths
        }
    }
}

# Worst hold slack at the macros' inputs over every scene
proc macro_input_hold {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::floorplan(macro_master)" *] \
        -filter "direction == input"]
    set worst ""
    foreach scene [scene_names] {
        with_output_to_variable text {
            report_checks -path_delay min -to $pins -scenes $scene -format end -group_path_count 1
        }
        if {[regexp {([-0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

# Worst hold slack of the macros' read data over every scene. A larger macro
# lead takes from it.
proc macro_read_hold {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::floorplan(macro_master)" *] \
        -filter "direction == output"]
    set worst ""
    foreach scene [scene_names] {
        with_output_to_variable text {
            report_checks -path_delay min -from $pins -scenes $scene -format end -group_path_count 1
        }
        if {[regexp {([-0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

# Cells added by a step are told by the instances it found
proc instance_names {} {
    return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

proc new_instances {before} {
    foreach name $before {
        set known($name) 1
    }
    set added {}
    foreach name [instance_names] {
        if {![info exists known($name)]} {
            lappend added $name
        }
    }
    return $added
}

proc cell_area {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# ------------------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------------------

proc is_clock_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::cts(repeaters) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# The first cell up a net that is no buffer or inverter, and the port if the
# net comes from one
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        if {![is_clock_repeater [$driver getInst]]} {
            return [list cell [$driver getInst]]
        }
        set net [pin_net [$driver getInst] A]
    }
    return {none {}}
}

proc source_port {net} {
    lassign [net_source $net] kind source
    return [expr {$kind eq "port" ? $source : ""}]
}

# Each scan group's clock leaves a mode mux, whose select is scan_mode and
# whose A0 is core_clk. Groups 1 to 3 take scan_clk[0] or their own scan clock
# through a shift mux on A1. The fabric mux passes fabric_clk or scan_clk[0].
proc clock_muxes {} {
    set muxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm S] eq "NULL" || [$inst findITerm A1] eq "NULL"} {
            continue
        }
        if {[source_port [pin_net $inst S]] ne "scan_mode"} {
            continue
        }
        set functional [source_port [pin_net $inst A0]]
        lassign [net_source [pin_net $inst A1]] kind test
        if {$functional eq "fabric_clk" && $test eq "scan_clk\[0\]"} {
            set name fabric
        } elseif {$functional eq "core_clk" && $test eq "scan_clk\[0\]"} {
            set name group_0
        } elseif {$functional eq "core_clk" && $kind eq "cell"} {
            set shift_clock [source_port [pin_net $test A1]]
            if {![regexp {^scan_clk\[([1-9])\]$} $shift_clock -> group]} {
                flow_fail "clock mux [$inst getName] takes '$shift_clock' in shift mode"
            }
            set name group_$group
        } else {
            continue
        }
        if {[dict exists $muxes $name]} {
            flow_fail "clock muxes [[dict get $muxes $name] getName] and [$inst getName] both drive $name"
        }
        dict set muxes $name $inst
    }

    set groups [llength [lsearch -all [dict keys $muxes] group_*]]
    if {$groups == 0 || ![dict exists $muxes fabric]} {
        flow_fail "the clock muxes of the scan groups or of the fabric registers are missing"
    }
    set ordered {}
    for {set group 0} {$group < $groups} {incr group} {
        if {![dict exists $muxes group_$group]} {
            flow_fail "no clock mux drives scan group $group"
        }
        dict set ordered group_$group [dict get $muxes group_$group]
    }
    dict set ordered fabric [dict get $muxes fabric]
    return $ordered
}

# Register and macro clock pins behind a net, through the tree and the clock
# gates; the gates' own pins are no sinks.
proc clock_sinks {net} {
    set registers {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[is_clock_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
            lassign [clock_sinks [output_net $inst]] more_registers more_macros
            lappend registers {*}$more_registers
            lappend macros {*}$more_macros
        } else {
            lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $registers $macros]
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc arrival_figures {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Insertion delay and spread of every group in every scene. Macros are listed
# apart, because they are clocked early on purpose.
proc report_clock_groups {stage} {
    set muxes [clock_muxes]
    set path [file join $::flow(reports) ${stage}_clocks.rpt]
    set stream [open $path w]
    puts $stream [format "%-14s %-9s %7s %8s %8s %8s %8s" scene group sinks min_ns mean_ns max_ns spread_ns]
    foreach scene [scene_names] {
        foreach {name mux} $muxes {
            lassign [clock_sinks [output_net $mux]] registers macros
            foreach {label pins} [list $name $registers ${name}_macros $macros] {
                set figures [arrival_figures $pins $scene]
                if {[llength $figures] == 0} {
                    continue
                }
                lassign $figures count low mean high
                puts $stream [format "%-14s %-9s %7d %8.3f %8.3f %8.3f %8.3f" \
                    $scene $label $count $low $mean $high [expr {$high - $low}]]
            }
        }
    }
    close $stream
    puts "flow: report $path"
}

# Each macro behind a mode mux with its lead on the mean arrival of the
# group's registers, in a scene
proc macro_leads {mux scene} {
    lassign [clock_sinks [output_net $mux]] registers macros
    set register_mean [lindex [arrival_figures $registers $scene] 2]
    set leads {}
    foreach inst [lsort -unique [lmap pin $macros {file dirname $pin}]] {
        set pins [lsearch -all -inline -glob $macros $inst/*]
        lappend leads $inst [expr {$register_mean - [lindex [arrival_figures $pins $scene] 2]}]
    }
    return $leads
}

# Every macro must stand at least the least lead ahead of its group's
# registers at the slow corner, where its read paths need the lead, and at
# most the ceiling ahead at the fast corner, where the read data's hold
# pays for it.
proc check_macro_leads {least ceiling} {
    set mode [lindex [mode_names] 0]
    set slow [lindex [corner_names] 0]
    set fast [lindex [corner_names] end]
    foreach {name mux} [clock_muxes] {
        if {$name eq "fabric"} {
            continue
        }
        foreach corner [list $slow $fast] {
            set leads [macro_leads $mux ${mode}_$corner]
            if {[llength $leads] == 0} {
                continue
            }
            set values [dict values $leads]
            puts [format "flow: macros of %s clocked %.3f to %.3f ns ahead of its registers at %s" \
                $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
            foreach {macro lead} $leads {
                if {$corner eq $slow && $lead < $least} {
                    flow_fail "macro $macro is clocked only [format %.3f $lead] ns ahead of the registers of $name at $slow"
                }
                if {$corner eq $fast && $lead > $ceiling} {
                    flow_fail "macro $macro is clocked [format %.3f $lead] ns ahead of the registers of $name at $fast, over the ceiling of $ceiling ns"
                }
            }
        }
    }
}

proc report_macro_leads {stage} {
    set path [file join $::flow(reports) ${stage}_macro_leads.rpt]
    set stream [open $path w]
    puts $stream [format "%-14s %-9s %-44s %8s" scene group macro lead_ns]
    foreach scene [scene_names] {
        foreach {name mux} [clock_muxes] {
            foreach {macro lead} [macro_leads $mux $scene] {
                puts $stream [format "%-14s %-9s %-44s %8.3f" $scene $name $macro $lead]
            }
        }
    }
    close $stream
    puts "flow: report $path"
}

# The buffer that buffer_ports put between a stream port and its logic: the
# one load of an input port's net, or the driver of an output port's net
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set candidates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
            lappend candidates $inst
        }
    }
    if {[llength $candidates] != 1} {
        return ""
    }
    set inst [lindex $candidates 0]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return ""
    }
    return $inst
}

# Worst hold slack through a pin in the scenes of the fast corner, or an
# empty string where no path passes it
proc fast_hold_slack {pin} {
    set fast [lindex [corner_names] end]
    set worst ""
    foreach scene [scene_names] {
        if {![string match *_$fast $scene]} {
            continue
        }
        with_output_to_variable text {report_checks -path_delay min -through [get_pins $pin] -scenes $scene -format end}
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

# Worst slack of the paths through an instance's output, max or min, over
# every scene
proc instance_slack {inst kind} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$kind]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Routing checks
# ------------------------------------------------------------------------------

# The router's checker runs afresh and lists each marker in the report
proc router_violations {report} {
    detailed_route -check_only -output_drc $report
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# A faulty stage is kept for a look under another name, so that it runs again
proc set_aside {stage message} {
    foreach suffix {odb def v} {
        set path [file join $::flow(results) $stage.$suffix]
        if {[file exists $path]} {
            file rename -force $path [file join $::flow(results) ${stage}_faulty.$suffix]
        }
    }
    flow_fail $message
}

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------

# filler_placement stops on a gap that its cells cannot close (DPL-0002), so
# single-site fill closes the gaps narrower than a decap cell and is taken
# out again. Plain fill takes those gaps at finishing.
proc place_decaps {} {
    filler_placement -prefix DECAP_ [concat $::route(decap_cells) $::route(gap_filler)]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::route(gap_filler)} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
}

proc decap_instances {} {
    set decaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::route(decap_cells)} {
            lappend decaps [$inst getName]
        }
    }
    return $decaps
}
