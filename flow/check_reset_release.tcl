# ==============================================================================
# check_reset_release.tcl : fabric reset release timed at its registers
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]
source [file join [file dirname [info script]] liberty_tables.tcl]

set stage 4_global_place
if {[info exists ::env(RESET_RELEASE_STAGE)]} {
    set stage $::env(RESET_RELEASE_STAGE)
}
set report_path [file join $flow(reports) reset_release.rpt]
if {[info exists ::env(RESET_RELEASE_REPORT)]} {
    set report_path [file normalize $::env(RESET_RELEASE_REPORT)]
}
set models {}
if {[info exists ::env(RESET_RELEASE_MODELS)]} {
    set models $::env(RESET_RELEASE_MODELS)
}

set reset_port fabric_rst_n
set reset_clock fabric_clk
set mode func

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

proc note {text} {
    puts "reset-release: $text"
    puts $::report $text
}

proc verdict {item passed text} {
    set line [format "%-4s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    puts $line
    puts $::report $line
    if {!$passed} {
        lappend ::failures $item
    }
}

proc finish {} {
    set last [expr {[llength $::failures] > 0 ? "FAIL [join [lsort -unique $::failures] { }]" : "PASS"}]
    puts $::report "reset-release: $last"
    close $::report
    puts "reset-release: $last, report in $::report_path"
    exit [expr {[llength $::failures] > 0}]
}

# Faults found by shared procedures become failed items here, not exits
proc flow_fail {message} {
    error $message
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------

set database [file join $flow(results) $stage.odb]
if {![file exists $database]} {
    verdict database 0 "no database $database"
    finish
}

# Budgets count from the tree's mean arrival once the tree stands
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_power_grid 4_global_place 5_detail_place}}]
if {[catch {load_scenes $stage [list $mode]} message]} {
    verdict database 0 "$stage: $message"
    finish
}

if {[info exists ::env(RESET_RELEASE_CASE)]} {
    set case [file normalize $::env(RESET_RELEASE_CASE)]
    note "applying [file tail $case] after the $mode constraints"
    if {[catch {read_checked_constraints $case} message]} {
        verdict case 0 $message
        finish
    }
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    extract_parasitics -for_timing -ext_model_file [file join $flow(platform) $route(extraction_rules)]
    set wires "extracted from $routed routed nets"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
note "$stage of [file tail $flow(results)], mode $mode, wires $wires"

# ------------------------------------------------------------------------------
# Registers behind the port
# ------------------------------------------------------------------------------

# A pin is an asynchronous reset or set where its cell clears or presets the
# output from it. The trace passes through buffers, such as the port buffer
# and hold buffers, and stops at any other cell.
proc clears_register {pin} {
    foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] eq "Reg Set/Clr"} {
            return 1
        }
    }
    return 0
}

proc is_buffer_pin {pin} {
    set port [get_property $pin liberty_port]
    return [expr {$port ne "" && $port ne "NULL" && [get_property [get_property $port lib_cell] is_buffer]}]
}

set release_pins {}
set other_loads {}
set buffers 0
set visited [dict create]
set nets [get_nets -of_objects [get_ports $reset_port]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[is_buffer_pin $pin]} {
            incr buffers
            set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
            lappend nets {*}[get_nets -quiet -of_objects $output]
        } elseif {[clears_register $pin]} {
            lappend release_pins $pin
        } else {
            lappend other_loads [get_full_name $pin]
        }
    }
}

set release_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $release_pins]
verdict registers [expr {[llength $release_pins] > 0}] \
    "$reset_port reaches [llength $release_pins] asynchronous reset or set pins through $buffers buffers"
if {[llength $other_loads] > 0} {
    note "other loads, not through buffers alone: [join [lsort $other_loads] {, }]"
}

# ------------------------------------------------------------------------------
# Recovery and removal checks
# ------------------------------------------------------------------------------

# Each check is read from the full path report of its scene. It must start at
# the port on the reset's clock, end in a recovery or removal check against
# that clock and be required by the clock edge. A path bounded by a max or
# min delay, a false path and an unconstrained one fail.
proc read_check {pin scene side} {
    global reset_port reset_clock
    set check [expr {$side eq "max" ? "recovery" : "removal"}]
    with_output_to_variable text {
        report_checks -from [get_ports $reset_port] -to $pin -path_delay $side -scenes $scene \
            -format full -digits 3
    }
    if {[regexp -line {^No paths found} $text]} {
        return [list "" "no constrained path, unconstrained or false"]
    }
    if {![regexp -line {^Startpoint: (\S+) \((.*)\)\s*$} $text -> start start_kind]
        || ![regexp {\((\w+) check against \w+-edge clock (\S+)\)} $text -> found_check clock]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $text -> slack]} {
        return [list "" "unparsed report"]
    }
    if {$start ne $reset_port || $start_kind ne "input port clocked by $reset_clock"} {
        return [list $slack "starts at $start ($start_kind), not on $reset_clock"]
    }
    if {$found_check ne $check || $clock ne $reset_clock} {
        return [list $slack "ends in a $found_check check against $clock"]
    }
    if {[regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(max_delay|min_delay)\s*$} $text -> bound]} {
        return [list $slack "bounded by a $bound, not required by $reset_clock"]
    }
    if {![regexp -line "^\\s*-?\[0-9.\]+\\s+-?\[0-9.\]+\\s+clock $reset_clock \\((rise|fall) edge\\)\\s*\$" $text]
        || ![regexp -line "^\\s*-?\[0-9.\]+\\s+-?\[0-9.\]+\\s+library $check time\\s*\$" $text]} {
        return [list $slack "unparsed report"]
    }
    return [list $slack ""]
}

set scenes [lmap corner [corner_names] {format %s_%s $mode $corner}]
set columns {}
set headings {}
foreach {side kind} {max recovery min removal} {
    foreach corner [corner_names] {
        lappend columns [list $side ${mode}_$corner]
        lappend headings [format %14s ${kind}_$corner]
    }
}
puts $report ""
puts $report [format "%-48s %-8s %s" register pin [join $headings " "]]

set faults {}
set worst [dict create]
foreach pin $release_pins {
    set name [get_full_name $pin]
    set values {}
    foreach column $columns {
        lassign $column side scene
        lassign [read_check $pin $scene $side] slack fault
        if {$fault ne ""} {
            lappend faults [list $side "$name $scene: $fault"]
            lappend values [format %14s -]
            continue
        }
        lappend values [format %14.3f $slack]
        if {![dict exists $worst $column] || $slack < [lindex [dict get $worst $column] 0]} {
            dict set worst $column [list $slack $name]
        }
    }
    puts $report [format "%-48s %-8s %s" [get_full_name [get_cells -of_objects $pin]] [get_property $pin name] [join $values " "]]
}
puts $report ""

foreach side {max min} {
    set kind [expr {$side eq "max" ? "recovery" : "removal"}]
    set found [lsearch -all -inline -index 0 $faults $side]
    if {[llength $release_pins] == 0} {
        verdict $kind 0 "no register to check"
        continue
    }
    if {[llength $found] > 0} {
        foreach fault [lrange $found 0 9] {
            note "$kind fault: [lindex $fault 1]"
        }
        verdict $kind 0 "[llength $found] of [expr {[llength $release_pins] * [llength $scenes]}] $kind checks fail against $reset_clock"
        continue
    }
    set worst_text [lmap scene $scenes {
        lassign [dict get $worst [list $side $scene]] slack name
        format "%s %.3f ns (%s)" [lindex [split $scene _] end] $slack $name
    }]
    verdict $kind 1 "[llength $release_pins] registers checked against $reset_clock in [join $scenes { and }], worst slack [join $worst_text {, }]"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The func model must carry the release to the chip as a setup (recovery)
# and a hold (removal) arc of the port to its clock.
foreach path $models {
    set label [file tail $path]
    if {![file exists $path] || [file size $path] == 0} {
        verdict model 0 "$label: no model at $path"
        continue
    }
    if {[catch {read_liberty_tables $path} model]} {
        verdict model 0 "$label unread: $model"
        continue
    }
    foreach {kind types} {setup {setup_rising recovery_rising} hold {hold_rising removal_rising}} {
        set found {}
        foreach arc [dict get $model arcs] {
            if {[dict get $arc pin] eq $reset_port && [dict get $arc related] eq $reset_clock
                && [dict get $arc type] in $types && [dict exists $arc tables rise_constraint]} {
                lappend found $arc
            }
        }
        if {[llength $found] != 1} {
            verdict model 0 "$label: [llength $found] $kind arcs of $reset_port to $reset_clock with a rise constraint, not one"
            continue
        }
        set arc [lindex $found 0]
        set values [concat {*}[dict get $arc tables rise_constraint values]]
        verdict model 1 [format "%s: %s %s arc to %s, rise constraint %.3f to %.3f ns" $label $reset_port \
            [dict get $arc type] $reset_clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

finish
