# ==============================================================================
# measure_common.tcl : loading and tables shared by the measurements
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Database and outputs
# ------------------------------------------------------------------------------

set measure(stage)   final
set measure(reports) $flow(reports)
set measure(case)    ""
if {[info exists ::env(MEASURE_STAGE)]} {
    set measure(stage) $::env(MEASURE_STAGE)
}
if {[info exists ::env(MEASURE_REPORTS)]} {
    set measure(reports) [file normalize $::env(MEASURE_REPORTS)]
}
if {[info exists ::env(MEASURE_CASE)]} {
    set measure(case) [file normalize $::env(MEASURE_CASE)]
}
set measure(work) [file join $flow(root) build measure]
if {[info exists ::env(MEASURE_WORK)]} {
    set measure(work) [file normalize $::env(MEASURE_WORK)]
}
set measure(database) [file join $flow(results) $measure(stage).odb]
set measure(spares)   [file join $flow(results) spares.tsv]
if {[info exists ::env(MEASURE_DATABASE)]} {
    set measure(database) [file normalize $::env(MEASURE_DATABASE)]
    set measure(stage)    [file rootname [file tail $measure(database)]]
}
file mkdir $measure(reports)

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

# The kit's only fast SRAM model is characterized at -55 C, the nearest to the
# cells' -40 C.
#                      corner   cells            macros            volts  rc
set measure(corners) {
                       slow     slow_1p08V_125C  slow_1p08V_125C   1.08   max
                       typical  typ_1p20V_25C    typ_1p20V_25C     1.20   nominal
                       fast     fast_1p32V_m40C  fast_1p32V_m55C   1.32   min
}

set measure(modes)  {func shift capture}
set measure(groups) 4

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc measure_fail {message} {
    puts "MEASURE ERROR: $message"
    exit 1
}

proc measure_path {path} {
    set build "[file dirname [file normalize [file join $::flow(root) build any]]]/"
    set root  "$::flow(root)/"
    if {[string first $build $path] == 0} {
        return "build/[string range $path [string length $build] end]"
    }
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

# Names the database and its date, so every figure carries its source.
proc measure_source {} {
    set stamp [clock format [file mtime $::measure(database)] -format "%Y-%m-%d %H:%M"]
    set text "[measure_path $::measure(database)] ($stamp)"
    if {$::measure(case) ne ""} {
        append text " spoiled by [measure_path $::measure(case)]"
    }
    return $text
}

proc measure_write {name lines} {
    set path [file join $::measure(reports) $name]
    set stream [open $path w]
    foreach line $lines {
        puts $stream $line
        puts $line
    }
    close $stream
    puts "measure: report [measure_path $path]"
}

# Libraries of the named corners, the database, the bad case if any, then the
# constraints of each mode as one scene per corner.
proc measure_load {modes corners} {
    if {![file exists $::measure(database)]} {
        measure_fail "no database [measure_path $::measure(database)]"
    }
    # Each corner is also a scene of its own, which gets parasitics as well
    define_corners {*}$corners
    set ::measure(scenes) {}
    foreach {corner cells macros volts rc} $::measure(corners) {
        if {$corner ni $corners} {
            continue
        }
        lappend ::measure(scenes) $corner $corner
        set ::measure(rc,$corner) $rc
        set libraries [list \
            $::flow(platform)/lib/sg13g2_stdcell_$cells.lib \
            $::flow(sram)/lib/$::floorplan(macro_master)_$macros.lib]
        foreach library $libraries {
            read_liberty -corner $corner $library
        }
        set ::measure(libraries,$corner) $libraries
        set ::measure(volts,$corner) $volts
    }
    foreach lef $::flow(lefs) {
        read_lef $lef
    }
    read_db $::measure(database)
    set_thread_count $::flow(threads)

    if {$::measure(case) ne ""} {
        puts "measure: applying [measure_path $::measure(case)] to $::measure(stage)"
        uplevel #0 [list source $::measure(case)]
    }

    foreach mode $modes {
        read_sdc -mode $mode [file join $::flow(root) constraints $mode.sdc]
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::measure(libraries,$corner)
            lappend ::measure(scenes) ${mode}_$corner $corner
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    source $::flow(rc_script)
}

# Routed nets are extracted and placed ones estimated, once for each RC model
# in use, and every scene is annotated with the model of its corner. Returns
# what was done.
proc measure_parasitics {} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }

    set models [dict create]
    foreach {scene corner} $::measure(scenes) {
        dict lappend models $::measure(rc,$corner) $scene
    }
    set used {}
    foreach {model factor} $::route(rc_models) {
        if {[dict exists $models $model]} {
            lappend used $model
        }
    }

    # Faults of the layout only warn, as in the flow's own extraction, so that
    # a spoiled case with unrouted delay cells is still timed.
    if {$routed > 0} {
        set folder [file join $::measure(work) rc]
        file mkdir $folder
        foreach model $used {
            extract_parasitics -ext_model_file [rc_model_rules $model $folder] -allow_connection_faults
            set spef [file join $folder $model.spef]
            write_spef $spef
            foreach scene [dict get $models $model] {
                read_spef -corner $scene $spef
            }
        }
        set text "extracted from the routing ($routed routed nets)"
    } else {
        foreach model $used {
            foreach scene [dict get $models $model] {
                measure_rc_estimates $model $scene
            }
        }
        estimate_parasitics -placement
        set text "estimated from the placement"
    }

    set corners {}
    foreach {corner cells macros volts rc} $::measure(corners) {
        if {[info exists ::measure(rc,$corner)] && [dict exists $models $rc]} {
            lappend corners [format "%s %s RC (capacitance x%.2f)" $corner $rc [dict get $::route(rc_models) $rc]]
        }
    }
    return "$text, [join $corners {, }]"
}

# Wire capacitance of the platform's script, scaled for the model in one
# scene. Resistance and vias stay as they are, as in the scaled rules.
proc measure_rc_estimates {model scene} {
    set stream [open $::flow(rc_script)]
    set commands [split [read $stream] "\n"]
    close $stream
    foreach command $commands {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $command]} {
            continue
        }
        set factor [dict get $::route(rc_models) $model]
        set index [lsearch -exact $command -capacitance]
        if {$index >= 0 && "-via" ni $command} {
            set value [lindex $command [expr {$index + 1}]]
            lset command [expr {$index + 1}] [expr {$value * $factor}]
        }
        eval $command -corner $scene
    }
}

# Register clock pins, macros left out: their enables are held in test. The
# listed spare flops are left out too, once measure_spares has held the
# database to the list.
proc measure_register_pins {} {
    set spare_flops [measure_spares]
    set pins {}
    foreach pin [measure_all_register_pins] {
        if {[dict exists $spare_flops [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        measure_fail "the database has no register clock pins"
    }
    return $pins
}

proc measure_all_register_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Where a clock pin's net comes from, back through buffers, inverters, clock
# gates and muxes: port, tied (tie cells only), open (no driver) or logic.
proc measure_clock_source {net} {
    if {$net eq "NULL"} {
        return open
    }
    set name [$net getName]
    if {[info exists ::measure(source,$name)]} {
        return $::measure(source,$name)
    }
    set ::measure(source,$name) open
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set ::measure(source,$name) port]
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        return open
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[$master isBlock]} {
        return [set ::measure(source,$name) logic]
    }
    if {[llength $inputs] == 0} {
        return [set ::measure(source,$name) tied]
    }
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set through {A}
    } elseif {[get_property $cell is_clock_gate]} {
        set through {CLK}
    } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm S] ne "NULL"} {
        set through {A0 A1}
    } else {
        return [set ::measure(source,$name) logic]
    }
    set sources {}
    foreach pin $through {
        set iterm [$inst findITerm $pin]
        lappend sources [measure_clock_source [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]]
    }
    foreach kind {port logic open tied} {
        if {$kind in $sources} {
            return [set ::measure(source,$name) $kind]
        }
    }
    return open
}

# Holds the database to the island step's list: every listed cell stands
# with its cell type, every listed flop is a register whose clock is tied,
# every spare_ cell is listed, and every register whose clock is tied, open
# or driven by no port is a listed spare flop. Returns the listed spare
# flops as a dict, and keeps the report lines and faults in measure().
proc measure_spares {} {
    if {[info exists ::measure(spare_flops)]} {
        return $::measure(spare_flops)
    }
    set path $::measure(spares)
    if {[catch {spare_list_read $path} cells]} {
        measure_fail "spare list: $cells"
    }
    set listed_flops [dict create]
    foreach name [spare_list_flops $cells] {
        dict set listed_flops $name 1
    }
    set block  [ord::get_db_block]
    set faults {}

    # Listed cells
    set area 0.0
    set dbu  [$block getDbUnitsPerMicron]
    dict for {name cell} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "listed spare $name is missing"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $cell master]} {
            lappend faults "listed spare $name is $master, listed as [dict get $cell master]"
        }
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }

    # Spare names outside the list
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match spare_* $name] && ![dict exists $cells $name]} {
            lappend faults "$name is no listed spare"
        }
    }

    # Registers by the source of their clock
    set found [dict create]
    foreach pin [measure_all_register_pins] {
        set name  [get_full_name [get_cells -of_objects $pin]]
        set iterm [$block findITerm [get_full_name $pin]]
        set kind  [measure_clock_source [$iterm getNet]]
        if {$kind eq "port" || $kind eq "logic"} {
            if {[dict exists $listed_flops $name]} {
                lappend faults "listed spare flop $name has a clock from a $kind"
            }
            continue
        }
        dict set found $name $kind
        if {![dict exists $listed_flops $name]} {
            lappend faults "$name has its clock $kind and is no listed spare"
        }
    }
    foreach name [dict keys $listed_flops] {
        if {[$block findInst $name] ne "NULL" && ![dict exists $found $name]} {
            lappend faults "listed spare flop $name is no register with a tied clock"
        }
    }

    if {[file exists $path]} {
        set ::measure(spare_note) [format "%d listed in %s (%d flops, %.0f um2), %d registers with a tied or open clock found" \
            [dict size $cells] [measure_path $path] [dict size $listed_flops] $area [dict size $found]]
    } else {
        set ::measure(spare_note) [format "none listed, %s is absent, %d registers with a tied or open clock found" \
            [measure_path $path] [dict size $found]]
    }
    set ::measure(spare_faults) $faults
    set ::measure(spare_cells)  $cells
    set ::measure(spare_flops)  $listed_flops
    return $listed_flops
}

# Report lines of the spare census, faults last
proc measure_spare_lines {} {
    set lines [list "spares      $::measure(spare_note)"]
    set shown 0
    foreach fault $::measure(spare_faults) {
        if {[incr shown] > 10} {
            lappend lines "spare fault [expr {[llength $::measure(spare_faults)] - 10}] more"
            break
        }
        lappend lines "spare fault $fault"
    }
    return $lines
}

# Without a tree the registers hang on the mode muxes and the clock gates,
# and propagated arrivals mean nothing.
proc measure_tree_share {pins} {
    set buffered 0
    foreach pin $pins {
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set cell [get_cells [$driver getName]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffered
        }
    }
    return [expr {double($buffered) / [llength $pins]}]
}

# {pin {scene {clock edge early late}}} for the rising transition at each pin
# in every scene of the mode. A pin without exactly one such arrival in a
# scene is listed in measure(unparsed).
proc measure_arrivals {mode pins} {
    set ::measure(unparsed) {}
    set found [dict create]
    set pattern {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+) }
    foreach scene [lmap scene [get_scenes -modes $mode] {get_name $scene}] {
        if {![string match ${mode}_* $scene]} {
            continue
        }
        set corner [string range $scene [string length ${mode}_] end]
        foreach pin $pins {
            set name [get_full_name $pin]
            with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
            set hits {}
            foreach line [split $text "\n"] {
                if {[regexp $pattern $line -> clock edge early late]} {
                    lappend hits [list $clock $edge $early $late]
                }
            }
            if {[llength $hits] != 1} {
                lappend ::measure(unparsed) "$scene $name: [llength $hits] rising arrivals"
                continue
            }
            dict set found $name $corner [lindex $hits 0]
        }
    }
    return $found
}

# Source edge time of a clock, in the timer's units
proc measure_edge {clock edge} {
    set waveform [[get_clocks $clock] waveform]
    set index [expr {$edge eq "^" ? 0 : 1}]
    return [sta::time_sta_ui [lindex $waveform $index]]
}

# Group of each register by its shift clock, fabric registers by their
# functional clock, and the registers on functional port paths. A register
# that shifts on no single scan clock is listed in measure(ungrouped).
proc measure_classes {pins} {
    set classes [dict create]
    set ::measure(ungrouped) {}
    set_mode shift
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1 || ![regexp {^scan_clk_([0-9])$} [lindex $clocks 0] -> group]} {
            lappend ::measure(ungrouped) [get_full_name $pin]
            continue
        }
        dict set classes [get_full_name $pin] group $group
        dict set classes [get_full_name $pin] fabric 0
        dict set classes [get_full_name $pin] port 0
    }

    set_mode func
    foreach pin $pins {
        if {![dict exists $classes [get_full_name $pin]]} {
            continue
        }
        if {"fabric_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set classes [get_full_name $pin] fabric 1
        }
    }

    set ports {}
    foreach port [get_ports *] {
        if {![regexp {^(scan_|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)} [get_full_name $port]]} {
            lappend ports $port
        }
    }
    set port_cells [dict create]
    foreach pin [get_fanout -from $ports -endpoints_only] {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $ports -startpoints_only] {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin $pins {
        if {[dict exists $classes [get_full_name $pin]] && [dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            dict set classes [get_full_name $pin] port 1
        }
    }
    return $classes
}

# Cells and pins of the clock network behind the given clock pins, back
# through buffers, inverters, clock gates and muxes to the ports.
proc measure_clock_network {iterms} {
    set cells   [dict create]
    set names   {}
    set visited [dict create]
    set pending $iterms
    while {[llength $pending] > 0} {
        set pending [lassign $pending iterm]
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            set master [$driver getMaster]
            set cell   [get_cells [$driver getName]]
            if {[$master isBlock]} {
                continue
            }
            dict set cells [$driver getName] 1
            lappend names "[$driver getName]/[[$other getMTerm] getName]"
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set inputs {A}
            } elseif {[get_property $cell is_clock_gate]} {
                set inputs {CLK}
            } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm S] ne "NULL"} {
                set inputs {A0 A1}
            } else {
                set inputs {}
            }
            foreach input $inputs {
                set next [$driver findITerm $input]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return [list [dict keys $cells] [lsort -unique $names]]
}

proc measure_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
