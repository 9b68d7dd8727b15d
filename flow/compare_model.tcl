# ==============================================================================
# compare_model.tcl : block Liberty model against netlist timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]
source [file join [file dirname [info script]] liberty_tables.tcl]

if {![info exists ::env(MODEL_CORNER)] || $::env(MODEL_CORNER) ni [corner_names]} {
    flow_fail "MODEL_CORNER must be one of [corner_names]"
}
set corner $::env(MODEL_CORNER)
set rc_corner [dict get {slow max fast min} $corner]
set mode func
if {[info exists ::env(MODEL_MODE)]} {
    set mode $::env(MODEL_MODE)
}
if {$mode ni [mode_names]} {
    flow_fail "MODEL_MODE must be one of [mode_names]"
}
set design $flow(design)

set handoff [file join $flow(root) build handoff]
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff [file normalize $::env(HANDOFF_DIR)]
}
set model_path [file join $handoff [model_name $mode $corner].lib]
if {[info exists ::env(MODEL_LIBERTY)]} {
    set model_path [file normalize $::env(MODEL_LIBERTY)]
}
set report_path [file join $handoff work model_check_${mode}_$corner.txt]
if {[info exists ::env(MODEL_REPORT)]} {
    set report_path [file normalize $::env(MODEL_REPORT)]
}
set work [file dirname $report_path]
file mkdir $work

# A model value may differ from the netlist's by 10 ps. Both come from the
# same layout, parasitics and constraints, so little beyond rounding and
# interpolation should part them. 10 ps is a fifth of the block's 50 ps hold
# uncertainty and far below any port budget.
set bar_ps 10.0

set rows {}
set faults 0

proc add_row {pin clock arc edge model timed netlist {note ""}} {
    global bar_ps corner mode faults
    if {$model eq "" || $netlist eq ""} {
        set difference ""
        set verdict FAIL
    } else {
        set difference [expr {($netlist - $timed) * 1000.0}]
        set verdict [expr {abs($difference) > $bar_ps ? "FAIL" : "PASS"}]
    }
    if {$verdict eq "FAIL"} {
        incr faults
    }
    lappend ::rows [list $mode $corner $pin $clock $arc $edge $model $timed $netlist $difference $verdict $note]
}

# Writes the notes, the table and its last line, and ends the session
set notes {}
proc finish {last} {
    global report_path rows notes
    set stream [open $report_path w]
    foreach note $notes {
        puts $stream $note
    }
    puts $stream [format "%-7s %-6s %-16s %-11s %-13s %-5s %10s %10s %10s %9s  %s" \
        mode corner pin clock arc edge model_ns timed_ns netlist_ns diff_ps verdict]
    foreach row $rows {
        lassign $row mode corner pin clock arc edge model timed netlist difference verdict note
        set numbers {}
        foreach value [list $model $timed $netlist] {
            lappend numbers [expr {$value eq "" ? "-" : [format %.5f $value]}]
        }
        puts $stream [string trimright [format "%-7s %-6s %-16s %-11s %-13s %-5s %10s %10s %10s %9s  %-4s %s" \
            $mode $corner $pin $clock $arc $edge {*}$numbers \
            [expr {$difference eq "" ? "-" : [format %.1f $difference]}] $verdict $note]]
    }
    puts $stream $last
    close $stream
    puts $last
    exit [expr {$::faults > 0}]
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

if {![file exists $model_path] || [file size $model_path] == 0} {
    incr faults
    finish "largest $mode $corner: no comparison, no model at $model_path, FAIL"
}
if {[catch {read_liberty_tables $model_path} model]} {
    incr faults
    finish "largest $mode $corner: no comparison, [file tail $model_path] unread ($model), FAIL"
}
puts "model-check: [file tail $model_path], [llength [dict get $model arcs]] timing groups"

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

set libraries [corner_libraries $corner]
foreach lib $libraries {
    read_liberty $lib
}
set_thread_count $flow(threads)
read_verilog [file join $flow(results) final.v]
link_design $design

set spef [file join $handoff ${design}_$rc_corner.spef]
if {![file exists $spef]} {
    flow_fail "no parasitics at $spef"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Port conditions of the constraints
# ------------------------------------------------------------------------------

# The mode's constraints as written, with their driving cells, give the
# slews and loads at the ports. Their mode is left once these are read.
set ::clock_tree_built 1
set_mode drivers
if {[catch {read_checked_constraints [file join $flow(root) [dict get $timing(modes) $mode]]} message]} {
    flow_fail $message
}
set_propagated_clock [all_clocks]

set port_slew [dict create]
set port_load [dict create]
set port_clock [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set domains [lmap clock [get_property $port clock_domains] {get_name $clock}]
    set is_clock [expr {[llength [get_property $port clocks]] > 0}]
    if {$direction eq "input"} {
        dict set port_slew $name [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
        if {!$is_clock && [llength $domains] == 1 && [get_property $port arrival_max_rise] ne "-INF"} {
            dict set port_clock $name [lindex $domains 0]
        }
    } elseif {$direction eq "output"} {
        dict set port_load $name [get_property [get_nets -of_objects $port] capacitance]
        set slack [get_property $port slack_max]
        if {[llength $domains] == 1 && [string is double -strict $slack] && abs($slack) < 1e6} {
            dict set port_clock $name [lindex $domains 0]
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------

# The model was written from the mode's constraints without their driving
# cells, which name the slow library, and the same copies are made here.
set stream [open [file join $flow(root) constraints ports.sdc]]
set port_text [read $stream]
close $stream
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $port_text {} port_text]
set port_copy [file join $work model_check_ports_${mode}_$corner.sdc]
set stream [open $port_copy w]
puts -nonewline $stream $port_text
close $stream

set stream [open [file join $flow(root) [dict get $timing(modes) $mode]]]
set mode_text [read $stream]
close $stream
if {[regsub -all -line {^source\s+constraints/ports\.sdc\s*$} $mode_text "source $port_copy" mode_text] != 1} {
    flow_fail "the $mode constraints do not source constraints/ports.sdc once"
}
set mode_copy [file join $work model_check_${mode}_$corner.sdc]
set stream [open $mode_copy w]
puts -nonewline $stream $mode_text
close $stream
puts "model-check: [file tail $mode_copy] without $dropped driving cells"

# The model's clock-to-output arcs carry no derate, which the chip's timing
# adds to them as to any cell, while its setup and hold arcs already carry
# the block's derates. The delays are compared after the cell derates of the
# constraints.
set derate [dict create]
foreach side {early late} {
    set found [regexp -all -inline -line "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s+-cell_delay\\s*$" $mode_text]
    if {[llength $found] != 2} {
        flow_fail "the $mode constraints give no single $side cell derate"
    }
    dict set derate $side [lindex $found 1]

    # The late tables' margin is taken on derated delays, so wires must have
    # the cells' derate.
    set wires [regexp -all -inline -line "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s+-net_delay\\s*$" $mode_text]
    if {[llength $wires] != 2 || [lindex $wires 1] != [lindex $found 1]} {
        flow_fail "the $mode constraints give no single $side wire derate equal to the cell derate"
    }
}

set_mode model
define_scene model_$corner -mode model -liberty $libraries
if {[catch {read_checked_constraints $mode_copy} message]} {
    flow_fail $message
}
set_propagated_clock [all_clocks]

# Reset release arcs
# The model gives a reset port without a budget the recovery check of the
# registers that it reaches, clock insertion included: the core reset's
# synchronizer in the func mode, every register of a group in the test
# modes. The constraints bound such a port with a max delay that ignores the
# insertion. That exception is taken out here, and each arc is timed from an
# input delay on its own clock, so the netlist is timed on the same check as
# the model. The fabric reset has the register port's budget in the func
# mode, and its recovery and removal arcs are compared as the setup and hold
# arcs of any other input.
set sta_recovery_removal_checks_enabled 1
foreach name {core_rst_n fabric_rst_n} {
    if {![dict exists $port_clock $name]} {
        unset_path_exceptions -setup -from [get_ports $name]
    }
}

# Clocks by the port that carries them, since the model names the port
set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}

# The model leaves clock uncertainty to the chip's constraints. Port budgets
# count from the clock edge at the port, so that no clock path of a budget
# takes part and each check reads as the model's constraint.
set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# ------------------------------------------------------------------------------
# Table points
# ------------------------------------------------------------------------------

# Each clock, input and output is timed at the table point nearest to its
# condition under the written constraints. The writer picks the load points
# of each table apart, so a rise or fall table that lacks the point of its
# port is read linearly between its neighbours, as the chip's timing reads it.
proc axis_index {table variable} {
    set layout [dict get $::model templates [dict get $table template]]
    foreach axis {1 2} {
        if {[dict exists $layout variable_$axis] && [dict get $layout variable_$axis] eq $variable} {
            return [dict get $layout index_$axis]
        }
    }
    return {}
}

set clock_slew [dict create]
set data_slew [dict create]
set through_slew [dict create]
set load_point [dict create]
set arcs_by_pin [dict create]
set not_compared [dict create]
foreach arc [dict get $model arcs] {
    set pin [dict get $arc pin]
    set type [dict get $arc type]
    set clock [dict get $arc related]
    if {$type ni {setup_rising hold_rising rising_edge combinational}} {
        dict incr not_compared $type
        continue
    }
    set is_clock [dict exists $clock_of_port $clock]
    if {![dict exists $port_slew $clock] || !([dict exists $port_slew $pin] || [dict exists $port_load $pin])
        || ($type ne "combinational" && !$is_clock)} {
        add_row $pin $clock [string map {_rising "" rising_edge delay} $type] - "" "" "" "no such port in the netlist"
        continue
    }
    dict lappend arcs_by_pin $pin $arc

    # A combinational arc starts at a data input, which it reads at a point
    # of its own table.
    if {$type eq "combinational"} {
        if {![dict exists $through_slew $clock]} {
            set index [axis_index [dict get $arc tables cell_rise] input_net_transition]
            dict set through_slew $clock [nearest_point $index [lindex [dict get $port_slew $clock] 0]]
        }
    }
    foreach table [expr {$is_clock ? [dict values [dict get $arc tables]] : {}}] {
        foreach variable {related_pin_transition input_net_transition} {
            set index [axis_index $table $variable]
            if {[llength $index] > 0 && ![dict exists $clock_slew $clock]} {
                dict set clock_slew $clock [nearest_point $index [lindex [dict get $port_slew $clock] 0]]
            }
        }
    }
    if {$type in {setup_rising hold_rising} && ![dict exists $data_slew $pin]} {
        set points {}
        foreach kind {rise_constraint fall_constraint} slew [dict get $port_slew $pin] {
            if {![dict exists $arc tables $kind]} {
                set kind [lindex [dict keys [dict get $arc tables]] 0]
            }
            set index [axis_index [dict get $arc tables $kind] constrained_pin_transition]
            lappend points [nearest_point $index $slew]
        }
        dict set data_slew $pin $points
    }
    if {$type in {rising_edge combinational} && ![dict exists $load_point $pin]} {
        set points [concat [axis_index [dict get $arc tables cell_rise] total_output_net_capacitance] \
                           [axis_index [dict get $arc tables cell_fall] total_output_net_capacitance]]
        dict set load_point $pin [nearest_point $points [dict get $port_load $pin]]
    }
}

dict for {pin points} $data_slew {
    set_input_transition -rise [lindex $points 0] [get_ports $pin]
    set_input_transition -fall [lindex $points 1] [get_ports $pin]
}

# The model's load index counts the port's own wire, so the external load is
# the point less the capacitance that the net has without one.
proc own_capacitance {pin} {
    set port [get_ports $pin]
    set_load 0 $port
    return [get_property [get_nets -of_objects $port] capacitance]
}

proc set_load_point {pin point} {
    set own [own_capacitance $pin]
    if {$point < $own - 1e-6} {
        flow_fail "$pin: load point $point pF lies under the port's own $own pF"
    }
    set net [get_nets -of_objects [get_ports $pin]]
    set_load [expr {max(0.0, $point - $own)}] [get_ports $pin]
    if {abs([get_property $net capacitance] - $point) > 1e-5} {
        flow_fail "$pin: net capacitance [get_property $net capacitance] pF, not the point $point pF"
    }
}

proc set_port_points {} {
    dict for {clock slew} $::clock_slew {
        set_input_transition $slew [get_ports $clock]
    }
    dict for {pin point} $::load_point {
        set_load_point $pin $point
    }
}
set_port_points

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

# An input timed against another clock than that of its budget, such as a
# reset or a port that reaches several scan groups, takes an input delay on
# that clock alone while its arc is timed, so that each arc reads the paths
# that start and end on its own clock.
set delay_clock $port_clock
proc time_from {pin clock} {
    global delay_clock
    if {[dict exists $delay_clock $pin] && [dict get $delay_clock $pin] eq $clock} {
        return
    }
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
        unset_input_delay $port
        set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
        unset_output_delay $port
        set_output_delay 0 -clock [get_clocks $clock] $port
    }
    dict set delay_clock $pin $clock
}

# Worst path end of each clock from or to a port, skipping ends that no
# clock checks. Given a clock, only its own paths are searched, and those
# from an input end at registers, because the recovery checks of a reset
# share one path group with its paths to the outputs.
proc worst_ends {direction pin edge side {only ""}} {
    set port [get_ports $pin]
    set clock_option {}
    if {$only ne ""} {
        set clock_option [list [expr {$direction eq "from" ? "-to" : "-from"}] [get_clocks $only]]
    }
    set ends [find_timing_paths -${edge}_$direction $port {*}$clock_option -path_delay $side \
        -group_path_count 100 -endpoint_path_count 1]
    set worst [dict create]
    foreach end $ends {
        set clock [get_property $end [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock eq "" || $clock eq "NULL"} {
            continue
        }
        if {$only ne "" && $direction eq "from" && [get_property [get_property $end endpoint] direction] eq "output"} {
            continue
        }
        set name [get_name $clock]
        if {![dict exists $worst $name] || [get_property $end slack] < [get_property [dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }
    return $worst
}

# Output arrivals count from the clock's rising edge, which a shift clock
# has 5 to 15 ns into the period
proc clock_edge {clock} {
    return [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e9}]
}

# ------------------------------------------------------------------------------
# Clock-to-output tables
# ------------------------------------------------------------------------------

# The writer keeps only some of the library's index points in a clock-to-
# output table, and it raises each late table by the largest amount by which a
# linear reading between the kept points falls short of the block's delay at
# the dropped ones, so that the chip never reads a late delay under the
# block's. At its own points a late table then stands that margin above the
# block, up to 12 ps at slow behind the test clocks' delay lines, more than
# the bar. Early tables carry no margin. Each clock-to-output table is
# therefore read at its own point nearest to the port's conditions, and a late
# value less the margin that the netlist's own delays give that table. The
# library points are the clock slews of the clock pin's tree delay table,
# which the writer keeps whole, and the loads that any clock-to-output table
# keeps.
set tree_slews [dict create]
foreach arc [dict get $model arcs] {
    if {[dict get $arc type] eq "max_clock_tree_path" && [dict exists $arc tables cell_rise]} {
        dict set tree_slews [dict get $arc pin] [axis_index [dict get $arc tables cell_rise] input_net_transition]
    }
}

# Every load of a clock-to-output table but the first, the port's own wire,
# is a library point. An output's loads are its own wire and those above it.
set first_loads [dict create]
set other_loads [dict create]
dict for {pin arcs} $arcs_by_pin {
    foreach arc $arcs {
        if {[dict get $arc type] ne "rising_edge"} {
            continue
        }
        dict for {kind table} [dict get $arc tables] {
            set loads [axis_index $table total_output_net_capacitance]
            if {[llength $loads] > 0} {
                dict set first_loads $pin [lindex $loads 0] 1
                foreach load [lrange $loads 1 end] {
                    dict set other_loads $load 1
                }
            }
        }
    }
}
set shared_loads [lsort -real [dict keys [dict remove $other_loads {*}[concat {*}[dict values $first_loads]]]]]

set library_loads [dict create]
dict for {pin arcs} $arcs_by_pin {
    foreach arc $arcs {
        set related [dict get $arc related]
        if {[dict get $arc type] ne "rising_edge" || ![dict exists $tree_slews $related]} {
            continue
        }
        if {[dict size [dict get $first_loads $pin]] != 1} {
            flow_fail "$pin: the clock-to-output tables start at [join [dict keys [dict get $first_loads $pin]] {, }] pF"
        }
        set own [dict keys [dict get $first_loads $pin]]
        dict set library_loads $related $pin $own 1
        foreach load $shared_loads {
            if {$load > $own} {
                dict set library_loads $related $pin $load 1
            }
        }
    }
}

# Delays at every library point of a clock, one clock slew at a time. An
# output whose net loads nothing but the port takes its load together with
# the others, since that moves no other arrival.
proc time_library_point {related clock slew pins point} {
    global library_loads library_delays
    set loaded {}
    foreach pin $pins {
        set loads [lsort -real [dict keys [dict get $library_loads $related $pin]]]
        if {$point < [llength $loads]} {
            set_load_point $pin [lindex $loads $point]
            lappend loaded $pin [lindex $loads $point]
        }
    }
    foreach {pin load} $loaded {
        foreach edge {rise fall} {
            foreach side {min max} {
                set path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay $side]
                if {[llength $path] > 0} {
                    dict set library_delays "$related $pin $edge $side $slew $load" \
                        [expr {[get_property $path arrival] - [clock_edge $clock]}]
                }
            }
        }
    }
}

set library_delays [dict create]
dict for {related pins} $library_loads {
    set clock [dict get $clock_of_port $related]
    set together {}
    set alone {}
    foreach pin [dict keys $pins] {
        time_from $pin $clock
        set net [get_nets -of_objects [get_ports $pin]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -of_objects $net]] == 1} {
            lappend together $pin
        } else {
            lappend alone $pin
        }
    }
    set most [tcl::mathfunc::max {*}[lmap {pin loads} $pins {dict size $loads}]]
    foreach slew [dict get $tree_slews $related] {
        set_input_transition $slew [get_ports $related]
        for {set point 0} {$point < $most} {incr point} {
            time_library_point $related $clock $slew $together $point
        }
        foreach pin $alone {
            for {set point 0} {$point < $most} {incr point} {
                time_library_point $related $clock $slew [list $pin] $point
            }
            own_capacitance $pin
        }
    }
}
set_port_points

# Library point of a table point, the same number as the writer prints it
proc library_point {points value} {
    foreach point $points {
        if {abs($point - $value) <= 1e-6 * max(1.0, abs($value))} {
            return $point
        }
    }
    return ""
}

# Value of a clock-to-output table at its own point nearest to the port's
# conditions, the netlist's delay there and, for a late table, the margin.
# Returns an empty list with a note when a point or a delay is missing.
proc table_point {arc kind edge side} {
    global model port_slew port_load tree_slews library_loads library_delays
    set pin [dict get $arc pin]
    set related [dict get $arc related]
    set table [dict get $arc tables $kind]
    set slews [axis_index $table input_net_transition]
    set loads [axis_index $table total_output_net_capacitance]
    if {[llength $slews] == 0 || [llength $loads] == 0} {
        return [list {} "$kind is not a table of clock slew and load"]
    }
    set library_slews [dict get $tree_slews $related]
    set library_load_points [lsort -real [dict keys [dict get $library_loads $related $pin]]]

    # Netlist delays at the table's own points, read from the library points
    set values {}
    foreach slew $slews {
        set row {}
        set library_slew [library_point $library_slews $slew]
        foreach load $loads {
            set key "$related $pin $edge $side $library_slew [library_point $library_load_points $load]"
            if {$library_slew eq "" || ![dict exists $library_delays $key]} {
                return [list {} "no netlist delay at the table point $slew ns, $load pF"]
            }
            lappend row [dict get $library_delays $key]
        }
        lappend values $row
    }
    set netlist_table [dict create template [dict get $table template] values $values]

    # Largest shortfall of a linear reading between them at the library
    # points. The delays carry the mode's derates, which are the same on cells
    # and wires, so the margin is a derated one.
    set margin 0.0
    if {$side eq "max"} {
        foreach slew $library_slews {
            foreach load $library_load_points {
                set key "$related $pin $edge $side $slew $load"
                if {$slew < [lindex $slews 0] || $slew > [lindex $slews end]
                    || $load < [lindex $loads 0] || $load > [lindex $loads end] || ![dict exists $library_delays $key]} {
                    continue
                }
                set reading [table_value $model $netlist_table [list input_net_transition $slew total_output_net_capacitance $load]]
                set margin [expr {max($margin, [dict get $library_delays $key] - $reading)}]
            }
        }
    }

    set slew [nearest_point $slews [lindex [dict get $port_slew $related] 0]]
    set load [nearest_point $loads [dict get $port_load $pin]]
    set conditions [list input_net_transition $slew total_output_net_capacitance $load]
    return [list [list [table_value $model $table $conditions] [table_value $model $netlist_table $conditions] $margin] ""]
}

set measured [dict create]
set margins [dict create]
dict for {pin arcs} $arcs_by_pin {
    foreach arc $arcs {
        set type [dict get $arc type]
        set related [dict get $arc related]

        # Combinational, such as a reset's clear path to an output in the
        # test modes, timed from the input's own table point
        if {$type eq "combinational"} {
            set side [expr {[dict get $arc early] ? "min" : "max"}]
            set group [expr {[dict get $arc early] ? "early" : "late"}]
            set scale [dict get $derate $group]
            set point [dict get $through_slew $related]
            set input [get_ports $related]
            set_input_transition $point $input

            # The resets' hold exception also hides their early paths to an
            # output, so it is lifted while these are timed.
            if {$side eq "min"} {
                unset_path_exceptions -hold -from $input
            }
            set conditions [list input_net_transition $point total_output_net_capacitance [dict get $load_point $pin]]
            foreach {kind edge} {cell_rise rise cell_fall fall rise_transition rise fall_transition fall} {
                set arc_name [expr {[string match cell_* $kind] ? "through_$group" : "slew_through_$group"}]
                if {![dict exists $arc tables $kind]} {
                    add_row $pin $related $arc_name $edge "" "" "" "no $kind table in the model"
                    continue
                }
                set value [table_value $model [dict get $arc tables $kind] $conditions]
                set path [find_timing_paths -from $input -${edge}_to [get_ports $pin] -path_delay $side]
                if {[llength $path] == 0} {
                    add_row $pin $related $arc_name $edge $value $value "" "no path in the netlist"
                    continue
                }
                set end_clock [get_property $path endpoint_clock]
                if {$end_clock ne "" && $end_clock ne "NULL"} {
                    dict set measured "$related [get_name $end_clock] combinational $edge" 1
                }
                if {[string match cell_* $kind]} {
                    add_row $pin $related $arc_name $edge $value [expr {$value * $scale}] [get_property $path arrival]
                } else {
                    add_row $pin $related $arc_name $edge $value $value [get_property [get_ports $pin] slew_${side}_$edge]
                }
            }
            if {$side eq "min"} {
                set_false_path -hold -from $input
            }
            if {[dict exists $data_slew $related]} {
                set_input_transition -rise [lindex [dict get $data_slew $related] 0] $input
                set_input_transition -fall [lindex [dict get $data_slew $related] 1] $input
            }
            continue
        }

        set clock [dict get $clock_of_port $related]
        time_from $pin $clock
        set slew_conditions [list related_pin_transition [dict get $clock_slew $related] \
                                  input_net_transition [dict get $clock_slew $related]]

        # Input setup and hold
        if {$type in {setup_rising hold_rising}} {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            set arc_name [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            foreach {kind edge index} {rise_constraint rise 0 fall_constraint fall 1} {
                if {![dict exists $arc tables $kind]} {
                    continue
                }
                set conditions [concat $slew_conditions \
                    [list constrained_pin_transition [lindex [dict get $data_slew $pin] $index]]]
                set value [table_value $model [dict get $arc tables $kind] $conditions]
                set ends [worst_ends from $pin $edge $side $clock]
                dict set measured "$pin $clock $arc_name $edge" 1
                if {![dict exists $ends $clock]} {
                    add_row $pin $clock $arc_name $edge $value $value "" "no path in the netlist"
                    continue
                }
                set end [dict get $ends $clock]
                set slack [get_property $end slack]
                set period [get_property [get_property $end endpoint_clock] period]
                set netlist [expr {$side eq "max" ? $period - $slack : -$slack}]
                add_row $pin $clock $arc_name $edge $value $value $netlist
            }
            continue
        }

        # Clock to output, the early group marked by the writer
        set side [expr {[dict get $arc early] ? "min" : "max"}]
        set group [expr {[dict get $arc early] ? "early" : "late"}]
        set scale [dict get $derate $group]
        set conditions [concat $slew_conditions [list total_output_net_capacitance [dict get $load_point $pin]]]
        set ends_rise [worst_ends to $pin rise $side $clock]
        set ends_fall [worst_ends to $pin fall $side $clock]
        foreach {kind edge} {cell_rise rise cell_fall fall rise_transition rise fall_transition fall} {
            set arc_name [expr {[string match cell_* $kind] ? "delay_$group" : "slew_$group"}]
            dict set measured "$pin $clock $arc_name $edge" 1
            if {![dict exists $arc tables $kind]} {
                add_row $pin $clock $arc_name $edge "" "" "" "no $kind table in the model"
                continue
            }
            set value [table_value $model [dict get $arc tables $kind] $conditions]
            set ends [expr {$edge eq "rise" ? $ends_rise : $ends_fall}]
            if {![dict exists $ends $clock]} {
                add_row $pin $clock $arc_name $edge $value $value "" "no path in the netlist"
                continue
            }
            if {[string match cell_* $kind]} {
                lassign [table_point $arc $kind $edge $side] point note
                if {[llength $point] == 0} {
                    add_row $pin $clock $arc_name $edge "" "" "" $note
                    continue
                }
                lassign $point value netlist margin
                set note ""
                if {$side eq "max"} {
                    set note [format "less %.1f ps margin" [expr {$margin / $scale * 1000.0}]]
                    dict set margins "$pin $clock $edge" [expr {$margin / $scale}]
                }
                add_row $pin $clock $arc_name $edge $value [expr {$value * $scale - $margin}] $netlist $note
            } else {
                add_row $pin $clock $arc_name $edge $value $value \
                    [get_property [get_ports $pin] slew_${side}_$edge]
            }
        }
    }
}

# Every clocked path at a port must stand in the model
foreach port [get_ports *] {
    set pin [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_slew $pin]} {
        continue
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            if {$direction eq "input"} {
                set arc_name [expr {$side eq "max" ? "setup" : "hold"}]
                set ends [worst_ends from $pin $edge $side]
            } else {
                set arc_name [expr {$side eq "max" ? "delay_late" : "delay_early"}]
                set ends [worst_ends to $pin $edge $side]
            }
            dict for {clock end} $ends {
                if {$direction eq "input" && [get_property [get_property $end endpoint] direction] eq "output"} {
                    set arc_name combinational
                }
                if {![dict exists $measured "$pin $clock $arc_name $edge"]} {
                    if {$direction eq "output"} {
                        set netlist [expr {[get_property $end arrival] - [clock_edge $clock]}]
                    } elseif {$side eq "max"} {
                        set netlist [expr {[get_property [get_property $end endpoint_clock] period] - [get_property $end slack]}]
                    } else {
                        set netlist [expr {-[get_property $end slack]}]
                    }
                    add_row $pin $clock $arc_name $edge "" "" $netlist "no arc in the model"
                    dict set measured "$pin $clock $arc_name $edge" 1
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

proc point_counts {points unit} {
    set counts [dict create]
    foreach point $points {
        dict incr counts [format "%.4f %s" $point $unit]
    }
    return [join [lmap {point count} $counts {format "%s (%d)" $point $count}] ", "]
}

set clock_points [lmap {clock slew} $clock_slew {format "%s %.4f ns" $clock $slew}]
set not_compared_counts [lmap {type count} $not_compared {format "%d %s" $count $type}]
set label "$mode $corner"
lappend notes \
    "$label: model [file tail $model_path] against [file tail $flow(results)]/final.v with [file tail $spef]" \
    "$label: clock slews [join $clock_points {, }]" \
    "$label: input slews [point_counts [concat {*}[dict values $data_slew]] ns], rise and fall counted apart" \
    "$label: output loads [point_counts [dict values $load_point] pF]" \
    "$label: delays timed with the cell derates [dict get $derate early] (early) and [dict get $derate late] (late), clock uncertainty left out" \
    "$label: not compared: [join $not_compared_counts {, }], none of them a path from or to a data port"
if {[dict size $margins] > 0} {
    lassign [lsort -real -stride 2 -index 1 -decreasing $margins] widest margin
    lappend notes [format "%s: clock-to-output delays read at each table's own point nearest to the conditions, late ones less the writer's interpolation margin, at most %.1f ps (%s)" \
        $label [expr {$margin * 1000.0}] $widest]
}
if {[dict size $through_slew] > 0} {
    lappend notes "$label: combinational arcs timed at input slews [join [lmap {pin slew} $through_slew {format "%s %.4f ns" $pin $slew}] {, }]"
}
foreach note $notes {
    puts "model-check: $note"
}

set worst ""
foreach row $rows {
    set difference [lindex $row 9]
    if {$difference ne "" && ($worst eq "" || abs($difference) > abs([lindex $worst 9]))} {
        set worst $row
    }
}
set verdict [expr {$faults > 0 ? "FAIL" : "PASS"}]
if {$worst eq ""} {
    set faults [expr {max($faults, 1)}]
    finish "largest $label: no arc compared, FAIL"
}
lassign $worst - - pin clock arc edge - - - difference
finish [format "largest %s: %.1f ps at %s %s %s %s, %d of %d values missing or over %.0f ps, %s" \
    $label $difference $pin $clock $arc $edge $faults [llength $rows] $bar_ps $verdict]
