# ==============================================================================
# clock_tree.tcl : clock trees, test clock alignment and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

# The tree is built in the functional mode alone. The test modes share every
# net behind the muxes and join once the tree stands.
set tree_mode [lindex [mode_names] 0]
load_scenes 5_detail_place $tree_mode
estimate_parasitics -placement

set block [ord::get_db_block]
set cells_before_tree [instance_names]

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------

# The muxes stay single, because the scan groups and the test delays are
# defined at their outputs and inputs.
set muxes [clock_muxes]
foreach {name mux} $muxes {
    set_dont_touch [get_cells [$mux getName]]
}

# The macros' read data bind the core clock, while their inputs have time to
# spare, so their clock pins are set a lead ahead of the registers. The tree
# builder turns that latency into skew and removes it again.
set macro_clock_pins {}
foreach {name mux} $muxes {
    lassign [clock_sinks [output_net $mux]] registers pins
    lappend macro_clock_pins {*}$pins
}
set_clock_latency [expr {-$cts(macro_lead)}] [get_pins $macro_clock_pins]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set tree_options {}
flow_hook clock_tree

clock_tree_synthesis \
    -buf_list                 $cts(buffers) \
    -root_buf                 $cts(root_buffer) \
    -sink_clustering_size     $cts(cluster_size) \
    -distance_between_buffers $cts(buffer_distance) \
    {*}$tree_options

set ::clock_tree_built 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree checks
# ------------------------------------------------------------------------------

proc group_mean {mux scene} {
    lassign [clock_sinks [output_net $mux]] registers macros
    return [lindex [arrival_figures $registers $scene] 2]
}

# The scan groups must meet as one core_clk tree, and every macro must stand
# between the least lead and the ceiling ahead of its group's registers.
set scene [lindex [scene_names] 0]
set means {}
foreach {name mux} $muxes {
    if {$name eq "fabric"} {
        continue
    }
    lappend means [group_mean $mux $scene]
}
check_macro_leads $cts(macro_lead_least) $cts(macro_lead_ceiling)
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts "flow: scan groups meet within [format %.3f $spread] ns"
if {$spread > $cts(max_skew)} {
    flow_fail "the scan groups' mean arrivals lie [format %.3f $spread] ns apart"
}

# ------------------------------------------------------------------------------
# Test modes
# ------------------------------------------------------------------------------

# The functional constraints are read again, so that port budgets count from
# the registers' mean arrival on the built tree.
foreach mode [mode_names] {
    read_mode $mode
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches in some mode gets a buffer of its own, so that the
# logic behind it sees one known load and driver. Constant outputs and clock
# inputs are left out.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Test clock alignment
# ------------------------------------------------------------------------------

# Cells ahead of a clock input, one at a time, until the gap that the
# measure returns in nanoseconds is within the tolerance
proc pad_clock_input {pin cell name measure} {
    set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    set cells 0
    set gap [{*}$measure]
    while {$gap > $::cts(pad_tolerance)} {
        if {$cells >= $::cts(pad_limit)} {
            flow_fail "$name still [format %.3f $gap] ns short after $cells cells at $pin"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name $name -net_name $name]
        set_dont_touch $pad
        $inst setDoNotTouch $held
        incr cells
        estimate_parasitics -placement
        set gap [{*}$measure]
    }
    puts "flow: $name: $cells cells at $pin, [format %.3f $gap] ns left"
}

proc capture_gap {mux target scene} {
    return [expr {$target - [group_mean $mux $scene]}]
}

# In the test modes every group and the fabric registers take scan_clk[0]
# past the muxes, where the functional tree no longer evens out the groups'
# own trees: groups 1 to 3 also pass a shift mux, and the fabric registers
# hang on a far smaller tree. Cells on the A1 input of each mode mux bring
# every group's mean arrival in capture mode to that of the latest. The
# functional mode never passes these inputs.
set capture_scene capture_[lindex [corner_names] 0]
set target -1e9
foreach {name mux} $muxes {
    set target [expr {max($target, [group_mean $mux $capture_scene])}]
}
foreach {name mux} $muxes {
    pad_clock_input [$mux getName]/A1 $cts(pad_cell) ${name}_test_delay \
        [list capture_gap $mux $target $capture_scene]
}
global_connect

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
print_slacks "after the tree"

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)

# ------------------------------------------------------------------------------
# Stream port cells
# ------------------------------------------------------------------------------

# Each stream port buffer takes the first listed cell that meets hold at the
# fast corner, and hold repair then leaves it as it is. Hold repair would
# otherwise resize it to the delay cell that the crosstalk allowance asks for,
# which costs the port's setup path up to 1.2 ns. Where that cell would break
# setup through the port, the port keeps the largest cell that setup allows,
# and hold repair adds what a load still needs on that load's own branch.
if {[llength $cts(port_cells)] > 0} {
    set stream [open [file join $flow(reports) 6_clock_tree_port_cells.rpt] w]
    puts $stream [format "%-22s %-18s %-22s %12s %12s %9s  %s" port buffer cell fast_hold_ns all_hold_ns setup_ns bound]
    foreach pattern $cts(port_patterns) {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            set buffer [port_buffer $bterm]
            if {$buffer eq ""} {
                continue
            }
            set output [$buffer getName]/X
            set chosen [lindex $cts(port_cells) 0]
            set bound "hold"
            foreach cell $cts(port_cells) {
                replace_cell [$buffer getName] $cell
                if {$cell ne $chosen && [instance_slack $buffer max] < $cts(setup_margin)} {
                    set bound "setup"
                    break
                }
                set chosen $cell
                set hold [fast_hold_slack $output]
                if {$hold eq "" || $hold >= $cts(hold_margin)} {
                    set bound "hold"
                    break
                }
                set bound "list end"
            }
            replace_cell [$buffer getName] $chosen
            set hold [fast_hold_slack $output]
            $buffer setDoNotTouch 1
            puts $stream [format "%-22s %-18s %-22s %12s %12.3f %9.3f  %s" [get_full_name $port] [$buffer getName] \
                $chosen $hold [instance_slack $buffer min] [instance_slack $buffer max] $bound]
        }
    }
    close $stream
    estimate_parasitics -placement
}

set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $cts(hold_margin)
set hold_cells [new_instances $cells_before_hold]

detailed_placement
optimize_mirroring
estimate_parasitics -placement
print_slacks "after repair"

set placement_report [file join $flow(reports) 6_clock_tree_legal.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    flow_fail "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Sinks, buffers, most loads on one net and depth of a buffer tree
proc buffer_tree {net} {
    set sinks 0
    set buffers 0
    set loads 0
    set most_loads 0
    set depth 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_clock_repeater $inst]} {
            lassign [buffer_tree [output_net $inst]] more_sinks more_buffers more_loads more_depth
            incr sinks $more_sinks
            incr buffers [expr {$more_buffers + 1}]
            set most_loads [expr {max($most_loads, $more_loads)}]
            set depth [expr {max($depth, $more_depth + 1)}]
        } else {
            incr sinks
        }
    }
    return [list $sinks $buffers [expr {max($loads, $most_loads)}] $depth]
}

# scan_en reaches every scan flop, clock gate and shift mux. No mode times
# it, because it changes only in a dead period, so placement repair has
# buffered it for its loads alone. Its tree is held to the fanout limit here.
set scan_enable [buffer_tree [[$block findBTerm scan_en] getNet]]
lassign $scan_enable sinks buffers loads depth
puts "flow: scan_en reaches $sinks pins through $buffers buffers, $depth deep, at most $loads loads a net"
if {$loads > $cts(cluster_size)} {
    flow_fail "a net of the scan_en tree drives $loads pins"
}

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

global_connect
check_supplies
check_macros
check_modes

save_stage 6_clock_tree
report_stage 6_clock_tree
append_scene_timing 6_clock_tree
report_clock_groups 6_clock_tree
report_macro_leads 6_clock_tree

set tree_cells [new_instances $cells_before_tree]
set hold_list [open [file join $flow(reports) 6_clock_tree_hold_cells.txt] w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list

set stream [open [file join $flow(reports) 6_clock_tree.rpt] a]
puts $stream [format "%-22s %.3f" macro_input_hold_ns [macro_input_hold]]
puts $stream [format "%-22s %.3f" macro_read_hold_ns [macro_read_hold]]
puts $stream [format "%-22s %d" new_cells [llength $tree_cells]]
puts $stream [format "%-22s %d sinks, %d buffers, %d deep" scan_enable_tree {*}[lrange $scan_enable 0 1] [lindex $scan_enable 3]]
puts $stream [format "%-22s %d" hold_cells [llength $hold_cells]]
puts $stream [format "%-22s %.0f" hold_cell_area_um2 [cell_area $hold_cells]]
close $stream
