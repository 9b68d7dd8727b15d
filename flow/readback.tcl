# ==============================================================================
# readback.tcl : hand-off views read back as the chip reads them
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

set handoff [file join $flow(root) build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff [file normalize $::env(HANDOFF_DIR)]
}
set work [file join $handoff work]
file mkdir $work

if {![info exists ::env(READBACK_VIEW)] || $::env(READBACK_VIEW) ni {abstract models parasitics constraints}} {
    flow_fail "READBACK_VIEW must be abstract, models, parasitics or constraints"
}
set view $::env(READBACK_VIEW)
set design $flow(design)
set summary {}
set faults {}

proc view_file {name} {
    set path [file join $::handoff $name]
    if {![file exists $path] || [file size $path] == 0} {
        flow_fail "no view at $path"
    }
    return $path
}

# Die size and port count of the final layout, from its DEF
proc final_outline {} {
    set stream [open [file join $::flow(results) final.def]]
    set die {}
    set pins 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        }
        if {[regexp {^PINS (\d+)} $line -> pins]} {
            break
        }
    }
    close $stream
    if {[llength $die] != 2 || $pins == 0} {
        flow_fail "no die area or pin count in final.def"
    }
    return [list {*}$die $pins]
}

# Designs of the parasitics and constraints sessions, linked from Liberty
proc link_netlist {} {
    foreach lib [corner_libraries slow] {
        read_liberty $lib
    }
    set_thread_count $::flow(threads)
    read_verilog [view_file $::design.v]
    link_design $::design
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_lef [lindex $flow(lefs) 0]
    read_lef [view_file $design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        flow_fail "the abstract holds no macro $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign [final_outline] die_width die_height die_pins

    set signal_pins 0
    set supply_pins {}
    set pin_layers [dict create]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            lappend supply_pins "[$mterm getName] $type"
        } else {
            incr signal_pins
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set obstruction_layers [dict create]
    foreach box [$master getObstructions] {
        dict incr obstruction_layers [[$box getTechLayer] getName]
    }

    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        lappend faults "size $width x $height differs from the die $die_width x $die_height"
    }
    if {[llength [$master getMTerms]] != $die_pins} {
        lappend faults "[llength [$master getMTerms]] pins, the layout has $die_pins"
    }
    foreach layer [dict keys $obstruction_layers] {
        if {$layer ni $floorplan(tracks)} {
            lappend faults "obstruction on $layer"
        }
    }
    if {[dict exists $pin_layers TopMetal2] || [dict exists $obstruction_layers TopMetal2]} {
        lappend faults "shapes on TopMetal2"
    }

    # Every supply tap must land on a pin of its own rail
    set stream [open [file join $flow(reports) supply_taps.txt]]
    gets $stream
    set taps 0
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 4} {
            continue
        }
        lassign $line net edge x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $flow(top_supply_layer)
                    && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend faults "$net tap at $x $y is on no $flow(top_supply_layer) pin of $net"
        }
        incr taps
    }
    close $stream
    if {$taps != 12} {
        lappend faults "$taps supply taps recorded, not 12"
    }

    lappend summary \
        [format "abstract    %s, macro %s, %.2f x %.2f um (die %.2f x %.2f)" \
            $design.lef $design $width $height $die_width $die_height] \
        [format "abstract    %d pins (layout %d): %d signal, %s" \
            [llength [$master getMTerms]] $die_pins $signal_pins [join $supply_pins ", "]] \
        "abstract    pin shapes by layer: [join [lmap {layer count} $pin_layers {format "%s %d" $layer $count}] {, }]" \
        "abstract    obstructions by layer: [join [lmap {layer count} $obstruction_layers {format "%s %d" $layer $count}] {, }]" \
        "abstract    $taps supply taps, each on a $flow(top_supply_layer) pin of its rail"
}

# ------------------------------------------------------------------------------
# Clocks of each mode
# ------------------------------------------------------------------------------

# Written constraints and models must carry these clocks, each on its port
# with its period and waveform. A core period of "grade" is that of the speed
# grade, and a fall of "half" lies half a period after the rise.
#                               grade     core_ns
set readback(core_periods) {
                                115       8.695
                                135       7.407
}

#                               mode      clock        port          period_ns  rise_ns  fall_ns
set readback(clocks) {
                                func      core_clk     core_clk      grade      0.0      half
                                func      fabric_clk   fabric_clk    20.0       0.0      10.0
                                shift     scan_clk_0   scan_clk[0]   20.0       0.0      10.0
                                shift     scan_clk_1   scan_clk[1]   20.0       5.0      15.0
                                shift     scan_clk_2   scan_clk[2]   20.0       10.0     20.0
                                shift     scan_clk_3   scan_clk[3]   20.0       15.0     25.0
                                capture   scan_clk_0   scan_clk[0]   20.0       0.0      10.0
}

set core_period [dict get $readback(core_periods) $flow(grade)]
set expected_clocks [dict create]
foreach {mode name port period rise fall} $readback(clocks) {
    if {$period eq "grade"} {
        set period $core_period
    }
    if {$fall eq "half"} {
        set fall [expr {$rise + $period / 2.0}]
    }
    dict set expected_clocks $mode $name [list $port $period $rise $fall]
}

proc mode_clock_ports {mode} {
    return [lsort [lmap {name clock} [dict get $::expected_clocks $mode] {lindex $clock 0}]]
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

#                               corner  volts  celsius
set readback(model_corners) {
                                slow    1.08   125
                                fast    1.32   -40
}

if {$view eq "models"} {
    foreach mode [mode_names] {
        foreach {corner volts celsius} $readback(model_corners) {
            set model [model_name $mode $corner]
            set path [view_file $model.lib]
            read_liberty $path
            set cell [get_lib_cells -quiet $model/$design]
            if {$cell eq ""} {
                flow_fail "[file tail $path] holds no cell $design"
            }
            set pins [get_lib_pins -quiet $model/$design/*]

            # Arcs and operating point by the file's own keywords
            set stream [open $path]
            set text [read $stream]
            close $stream
            set arcs [dict create]
            foreach {match type} [regexp -all -inline {timing_type\s*:\s*(\w+)} $text] {
                dict incr arcs $type
            }
            set clocks [lsort [lmap {match name} [regexp -all -inline {pin\(\"?([\w\[\]]+)\"?\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true} $text] {set name}]]
            set capacitances [llength [regexp -all -inline {\n\s*capacitance\s*:} $text]]
            regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal_volts
            regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_celsius

            foreach type {setup_rising hold_rising rising_edge} {
                if {![dict exists $arcs $type]} {
                    lappend faults "$mode $corner model has no $type arcs"
                }
            }
            if {$clocks ne [mode_clock_ports $mode]} {
                lappend faults "$mode $corner model clocks are {$clocks}, not {[mode_clock_ports $mode]}"
            }
            if {abs($nominal_volts - $volts) > 0.001 || abs($nominal_celsius - $celsius) > 0.1} {
                lappend faults "$mode $corner model is at $nominal_volts V and $nominal_celsius C"
            }
            lappend summary \
                [format "model       %s, cell %s, %d pins, clocks %s, %d pin capacitances, %s V %s C" \
                    [file tail $path] $design [llength $pins] [join $clocks ", "] $capacitances $nominal_volts $nominal_celsius] \
                "model       [file tail $path] arcs: [join [lmap {type count} $arcs {format "%s %d" $type $count}] {, }]"
        }
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$view eq "parasitics"} {
    if {![info exists ::env(READBACK_CORNER)] || $::env(READBACK_CORNER) ni {min max}} {
        flow_fail "READBACK_CORNER must be min or max"
    }
    set rc_corner $::env(READBACK_CORNER)
    link_netlist
    set path [view_file ${design}_$rc_corner.spef]
    read_spef $path

    # Unannotated drivers are allowed only on nets that nothing loads, such
    # as the macros' unused read ports, since those carry no wire.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set partial -1
    set dangling 0
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
                incr dangling
            } else {
                lappend loaded $name
            }
        }
    }
    if {$partial < 0} {
        flow_fail "report_parasitic_annotation gave no counts"
    }
    if {$dangling + [llength $loaded] != $unannotated} {
        flow_fail "listed [expr {$dangling + [llength $loaded]}] of $unannotated unannotated drivers"
    }
    if {[llength $loaded] > 0} {
        lappend faults "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    if {$partial > 0} {
        lappend faults "$partial drivers partly annotated"
    }

    # Total capacitance of the file, to compare the corners
    set stream [open $path]
    set nets 0
    set total 0.0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> capacitance]} {
            incr nets
            set total [expr {$total + $capacitance}]
        }
    }
    close $stream
    lappend summary \
        [format "parasitics  %s, %d nets, %.1f pF in all; %d unannotated drivers, %d of them on unloaded nets, %d partly annotated" \
            [file tail $path] $nets $total $unannotated $dangling $partial]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$view eq "constraints"} {
    link_netlist
    foreach mode [mode_names] {
        set path [view_file ${design}_$mode.sdc]
        set_mode $mode
        if {[catch {read_checked_constraints $path} message]} {
            lappend faults $message
            continue
        }
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        set expected [dict get $expected_clocks $mode]
        if {$clocks ne [lsort [dict keys $expected]]} {
            lappend faults "[file tail $path] defines clocks {$clocks}, not {[lsort [dict keys $expected]]}"
        }

        # Period and waveform of each clock, read back in nanoseconds
        set figures {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            if {![dict exists $expected $name]} {
                continue
            }
            lassign [dict get $expected $name] port period rise fall
            set ports [lmap source [get_property $clock sources] {get_full_name $source}]
            set read_period [get_property $clock period]
            lassign [lmap edge [$clock waveform] {expr {$edge * 1e9}}] read_rise read_fall
            if {$ports ne [list $port]} {
                lappend faults "[file tail $path]: $name is defined on {$ports}, not $port"
            }
            if {abs($read_period - $period) > 0.0005} {
                lappend faults [format "%s: %s period %.4f ns, not %.4f ns" [file tail $path] $name $read_period $period]
            }
            if {abs($read_rise - $rise) > 0.0005 || abs($read_fall - $fall) > 0.0005} {
                lappend faults [format "%s: %s waveform {%.4f %.4f} ns, not {%.4f %.4f} ns" \
                    [file tail $path] $name $read_rise $read_fall $rise $fall]
            }
            lappend figures [format "%s %.4f ns {%.4f %.4f}" $name $read_period $read_rise $read_fall]
        }
        lappend summary [format "constraints %s, clocks %s" [file tail $path] [join [lsort $figures] ", "]]
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach fault $faults {
    lappend summary "fault       $view: $fault"
}
set stream [open [file join $work readback_$view[expr {$view eq "parasitics" ? "_$rc_corner" : ""}].txt] w]
foreach line $summary {
    puts $stream $line
    puts $line
}
close $stream
exit [expr {[llength $faults] > 0}]
