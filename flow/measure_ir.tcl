# ==============================================================================
# measure_ir.tcl : static IR drop of one load at the taps
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

# The limit is 2 % of the supply at 1.25 times the load, so 1.6 % at the load
set target(drop)      0.016
set target(scale)     1.25
set target(tap_size)  10.0
set target(tap_layer) TopMetal1

if {![info exists ::env(MEASURE_LOAD)] || $::env(MEASURE_LOAD) ni {workload shift}} {
    measure_fail "MEASURE_LOAD must be workload or shift"
}
set load $::env(MEASURE_LOAD)
set mode [dict get {workload func shift shift} $load]
set scene ${mode}_typical

set work [file join $flow(root) build measure]
if {[info exists ::env(MEASURE_WORK)]} {
    set work [file normalize $::env(MEASURE_WORK)]
}
file mkdir $work

# ------------------------------------------------------------------------------
# Tap record
# ------------------------------------------------------------------------------

# Read ahead of the database, so that a bad case can replace it
set taps_file [file join $flow(reports) supply_taps.txt]
if {![file exists $taps_file]} {
    measure_fail "no tap record [measure_path $taps_file]"
}
set taps [dict create VDD {} VSS {}]
set stream [open $taps_file]
gets $stream
while {[gets $stream line] >= 0} {
    if {[llength $line] == 4 && [lindex $line 0] in {VDD VSS}} {
        lassign $line net edge x y
        dict lappend taps $net [list $x $y]
    }
}
close $stream

measure_load [list $mode] {typical}
set parasitics [measure_parasitics]
set volts      $measure(volts,typical)
set_mode $mode

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

set macro_enables {}
foreach inst [macro_instances] {
    foreach pin {A_MEN A_REN B_MEN B_WEN} {
        lappend macro_enables [get_pins [$inst getName]/$pin]
    }
}
set scan_controls [get_ports {scan_en scan_mode}]

# The tool's propagation halves a clock at each mux whose select is held by
# case analysis, so every pin of the tree gets its clock's rate by hand: two
# transitions a period, from the register clock pins back to the ports.
proc set_clock_activity {} {
    set block [ord::get_db_block]
    set pins_of_clock [dict create]
    foreach pin [all_registers -clock_pins] {
        foreach clock [get_property $pin clocks] {
            dict lappend pins_of_clock [get_name $clock] [$block findITerm [get_full_name $pin]]
        }
    }
    dict for {clock iterms} $pins_of_clock {
        lassign [measure_clock_network $iterms] cells names
        set pins [get_pins $names]
        set_power_activity -pins $pins -activity 2.0 -duty 0.5 -clock $clock
        lappend ::clock_note "$clock [llength $pins] pins"
    }
}

set activity_file ""
if {[info exists ::env(MEASURE_ACTIVITY)] && $::env(MEASURE_ACTIVITY) ne ""} {
    set activity_file [file normalize $::env(MEASURE_ACTIVITY)]
}

# A global activity would override every pin, clocks included, so each kind
# of pin is set alone and the tool propagates the logic between them.
set clock_note {}
if {$activity_file ne ""} {
    if {![file exists $activity_file]} {
        measure_fail "no activity file [measure_path $activity_file]"
    }
    if {[file mtime $activity_file] < [file mtime $measure(database)]} {
        measure_fail "[measure_path $activity_file] is older than the database"
    }
    set scope knapweed_dsr_tb/dut
    if {[info exists ::env(MEASURE_ACTIVITY_SCOPE)]} {
        set scope $::env(MEASURE_ACTIVITY_SCOPE)
    }
    # The simulations write their dump window beside the dump, in
    # nanoseconds, because the dump runs on idle to the end of the bench.
    set window {}
    if {[file exists $activity_file.window]} {
        set stream [open $activity_file.window]
        set window [string trim [read $stream]]
        close $stream
        set stream [open $activity_file]
        set head [read $stream 65536]
        close $stream
        if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)} $head -> step unit]} {
            measure_fail "no timescale in [measure_path $activity_file]"
        }
        set per_ns [expr {1e-9 / ($step * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit])}]
        lassign $window begin end
        set window [list -begin_time [expr {round($begin * $per_ns)}] -end_time [expr {round($end * $per_ns)}]]
    }
    if {[file extension $activity_file] eq ".saif"} {
        read_saif -scope $scope $activity_file
    } else {
        read_vcd -scope $scope -mode $mode {*}$window $activity_file
    }
    with_output_to_variable annotation {report_activity_annotation}
    set activity_note "simulated, [measure_path $activity_file] under $scope"
    if {[llength $window] > 0} {
        append activity_note ", window [lindex $window 1] to [lindex $window 3]"
    }
    foreach line [split $annotation "\n"] {
        if {[string trim $line] ne ""} {
            append activity_note ", [regsub -all {\s+} [string trim $line] { }]"
        }
    }

    # The clock ports keep their constrained rate whatever the dump says, so
    # a wrongly cut dump shows at the fastest register clock pin of each
    # clock, which no gate stops.
    foreach clock_object [all_clocks] {
        set expected [expr {2.0 / ([get_property $clock_object period] * 1e-9)}]
        set fastest 0.0
        foreach pin [all_registers -clock [get_name $clock_object] -clock_pins] {
            set fastest [expr {max($fastest, [lindex [get_property $pin activity] 0])}]
        }
        if {abs($fastest - $expected) > 0.1 * $expected} {
            measure_fail [format "the registers of %s toggle at most %.3g times a second in the dump, the clock %.3g" \
                [get_name $clock_object] $fastest $expected]
        }
    }
} elseif {$load eq "workload"} {
    # No simulated activity yet: the grid's design estimate, with every
    # macro read and written in each cycle as the cascades are at full rate.
    set_power_activity -input -activity 0.25
    set_power_activity -input_ports $scan_controls -activity 0.0
    set_power_activity -pins [all_registers -output_pins] -activity 0.15 -clock core_clk
    set_power_activity -pins $macro_enables -activity 0.0 -duty 1.0
    set_clock_activity
    set activity_note "ESTIMATE, not simulated: 0.15 transitions per core cycle at every register output,\
0.25 at the inputs, macro read and write enables held on, clock trees at their clock rate"
} else {
    # Random fill: each flop output is a fresh random bit on every shift
    # edge. The tester holds the functional inputs, and scan_mode holds the
    # macro enables off.
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports {scan_in*}] -activity 0.5
    set_power_activity -pins [all_registers -output_pins] -activity 0.5 -clock scan_clk_0
    set_power_activity -pins $macro_enables -activity 0.0 -duty 0.0
    set_clock_activity
    set activity_note "derived toggle rate, not simulated: 0.5 transitions per 20 ns shift cycle at every register\
output and scan_in, four scan clock trees at 50 MHz, functional inputs held, macro enables held off"
}
if {[llength $clock_note] > 0} {
    append activity_note " ([join $clock_note {, }])"
}

with_output_to_variable power_text {report_power -scene $scene}
set power ""
set macro_power ""
foreach line [split $power_text "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set power $value
    }
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set macro_power $value
    }
}
if {![string is double -strict $power] || ![string is double -strict $macro_power]} {
    measure_fail "report_power gave no total for $scene"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Each tap must sit on a strap of its own net, because the solver moves a
# source that misses to the nearest node of the net without a word.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc on_strap {net x y} {
    set px [expr {round($x * $::dbu)}]
    set py [expr {round($y * $::dbu)}]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::target(tap_layer)} {
                continue
            }
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set faults {}
foreach net {VDD VSS} {
    if {[llength [dict get $taps $net]] != 6} {
        lappend faults "$net has [llength [dict get $taps $net]] taps, not 6"
    }
    set source_file [file join $work ir_${load}_$net.vsrc]
    set stream [open $source_file w]
    foreach tap [dict get $taps $net] {
        lassign $tap x y
        if {![on_strap $net $x $y]} {
            lappend faults "$net tap at $x $y is on no $target(tap_layer) strap of $net"
        }
        puts $stream [format "%.3f, %.3f, %.1f, %.3f" $x $y $target(tap_size) [expr {$net eq "VDD" ? $volts : 0.0}]]
    }
    close $stream
    set sources($net) $source_file
}

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts -corner $scene
set_pdnsim_net_voltage -net VSS -voltage 0.0   -corner $scene

foreach net {VDD VSS} {
    set voltage_file [file join $work ir_${load}_$net.csv]
    file delete $voltage_file
    analyze_power_grid -net $net -corner $scene -vsrc $sources($net) -voltage_file $voltage_file
    if {![file exists $voltage_file]} {
        measure_fail "analyze_power_grid wrote no voltages for $net"
    }

    set nominal [expr {$net eq "VDD" ? $volts : 0.0}]
    set worst   -1.0
    set sum     0.0
    set count   0
    set stream  [open $voltage_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
            close $stream
            measure_fail "unparsed line in [measure_path $voltage_file]: $line"
        }
        set drop [expr {abs($voltage - $nominal)}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set worst_place [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $stream
    if {$count == 0} {
        measure_fail "[measure_path $voltage_file] holds no pins"
    }
    set result($net) [list $worst [expr {$sum / $count}] $count $worst_place]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Static drop is linear in the load current, so the drop at 1.25 times the
# load is the measured drop times 1.25.
set limit [expr {$target(drop) * $volts}]
set lines [list \
    "ir          static drop per rail, $load load, typical corner ($volts V), six taps per rail" \
    "database    [measure_source]" \
    "parasitics  $parasitics" \
    "activity    $activity_note" \
    [format "power       %.1f mW, macros %.1f mW (scene %s)" [expr {1e3 * $power}] [expr {1e3 * $macro_power}] $scene] \
    [format "taps        [measure_path $taps_file], %.0f um squares on %s" $target(tap_size) $target(tap_layer)]]
foreach net {VDD VSS} {
    lappend lines [format "%-11s %s" "$net taps" [join [lmap tap [dict get $taps $net] {format "(%.1f, %.1f)" {*}$tap}] " "]]
}
lappend lines "" [format "%-6s %-8s %-10s %-10s %-14s %-12s %s" rail pins worst_mV average_mV worst_x1.25_mV limit_x1.25 worst_place]
set failed 0
foreach net {VDD VSS} {
    lassign $result($net) worst average count worst_at
    set scaled [expr {$worst * $target(scale)}]
    lappend lines [format "%-6s %-8d %-10.2f %-10.2f %-14.2f %-12.2f %s at %.1f %.1f um" $net $count \
        [expr {1e3 * $worst}] [expr {1e3 * $average}] [expr {1e3 * $scaled}] \
        [expr {1e3 * $limit * $target(scale)}] {*}$worst_at]
    lappend lines [format "%-6s %.3f %% of the supply at the load, %.3f %% at 1.25 times, limit %.2f %% at 1.25 times" \
        "" [expr {100 * $worst / $volts}] [expr {100 * $scaled / $volts}] [expr {100 * $target(drop) * $target(scale)}]]
    if {$worst > $limit} {
        set failed 1
    }
}
lappend lines ""
foreach fault $faults {
    lappend lines "fault       $fault"
    set failed 1
}
lappend lines [expr {$failed ? "FAIL ir_$load" : "PASS ir_$load"}]
measure_write ir_$load.rpt $lines
exit $failed
