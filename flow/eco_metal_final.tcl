# ==============================================================================
# eco_metal_final.tcl : final database of a metal-only change, timed
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]
source [file join [file dirname [info script]] eco_metal_common.tcl]

# The constraints propagate the clocks and take the port budgets' reference
# from the trees
set ::clock_tree_built 1

foreach variable {ECO_METAL_LAYOUT ECO_METAL_NETS} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        flow_fail "$variable does not name a file"
    }
}
set timing_only [expr {[info exists ::env(ECO_METAL_TIMING_ONLY)] && $::env(ECO_METAL_TIMING_ONLY) == 1}]

# A bad case asks for a setup margin that the changed paths cannot meet
if {[info exists ::env(ECO_METAL_SETUP_MARGIN)] && $::env(ECO_METAL_SETUP_MARGIN) ne ""} {
    set eco_metal(setup_margin) $::env(ECO_METAL_SETUP_MARGIN)
}
set report_name [expr {$timing_only ? "eco_metal_paths_start.rpt" : "eco_metal_final.rpt"}]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

foreach lef $flow(lefs) {
    read_lef $lef
}
foreach corner [corner_names] {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}
set_thread_count $flow(threads)
read_def $::env(ECO_METAL_LAYOUT)
set block [ord::get_db_block]

# Nets and spares of the change
set touched {}
set used_spares {}
set stream [open $::env(ECO_METAL_NETS)]
while {[gets $stream line] >= 0} {
    if {[regexp {^touched\s+(\S+)\s} $line -> name]} {
        lappend touched $name
    } elseif {[regexp {^spare\s+(\S+)\s*$} $line -> name]} {
        lappend used_spares $name
    }
}
close $stream
if {[llength $touched] == 0} {
    flow_fail "$::env(ECO_METAL_NETS) names no touched net"
}

# ------------------------------------------------------------------------------
# Database and checks
# ------------------------------------------------------------------------------

set spare_list [file join $flow(results) spares.tsv]
set antennas 0
if {!$timing_only} {

    # DEF keeps no fixed-in-place state or don't-touch marks, so the spares
    # and their tie nets get them back as the island step set them
    lassign [read_spare_list $spare_list] spare_cells
    dict for {name entry} $spare_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setPlacementStatus FIRM
        if {![string match *dfrbpq* [lindex $entry 1]]} {
            $inst setDoNotTouch 1
        }
        if {[string match *tie* [lindex $entry 1]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }

    if {[info exists ::env(ECO_METAL_CASE)] && $::env(ECO_METAL_CASE) ne ""} {
        puts "flow: bad case $::env(ECO_METAL_CASE)"
        source $::env(ECO_METAL_CASE)
    }

    # Spares as the stage listed them, tie loads included
    if {[catch {check_spares $spare_list} message]} {
        flow_fail $message
    }

    set antenna_report [file join $flow(reports) eco_metal_antennas.rpt]
    set antennas [check_antennas -report_file $antenna_report]

    write_db  [file join $flow(results) final.odb]
    write_def [file join $flow(results) final.def]
    write_verilog -remove_cells [concat $finish(fill_cells) $route(decap_cells)] [file join $flow(results) final.v]
}

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

foreach mode [mode_names] {
    read_mode $mode
}
source $flow(rc_script)
set_layers
flow_hook constraints

# Parasitics at the RC corners for the hand-off's readers, then the
# nominal extraction that the flow's timing uses
if {!$timing_only} {
    set work [file join $flow(results) work]
    file mkdir $work
    foreach corner {min max} {
        extract_parasitics -ext_model_file [rc_model_rules $corner $work]
        write_spef [file join $flow(results) final_$corner.spef]
    }
}
extract_parasitics -for_timing -ext_model_file [file join $flow(platform) $route(extraction_rules)]

# Every load pin of a touched net outside the islands' ties, where it stands
set pins {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match spare_*_low_* $name] || [string match spare_*_high $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach name $used_spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins "$name/[[$iterm getMTerm] getName]"
        }
    }
}
set pins [lsort -unique $pins]

set path_report [file join $flow(reports) [file rootname $report_name]_paths.txt]
file delete $path_report
set slack_rows {}
set negative {}
set untimed {}
foreach pin $pins {
    set timed 0
    foreach scene [scene_names] {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -through [get_pins $pin] -path_delay $side -scenes $scene -digits 3 \
                    -format full_clock_expanded -fields {fanout capacitance slew}
            }
            set output [open $path_report a]
            puts $output "# $pin $scene $side"
            puts $output $text
            close $output
            if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
                set timed 1
                set margin [expr {$side eq "max" ? $eco_metal(setup_margin) : $eco_metal(hold_margin)}]
                set endpoint -
                regexp {Endpoint: (\S+)} $text -> endpoint
                lappend slack_rows [list $pin $scene $side $slack [format %.3f [expr {$slack - $margin}]] $endpoint]
                if {$slack - $margin < 0} {
                    lappend negative "$pin $scene $side [format %.3f [expr {$slack - $margin}]]"
                }
            } elseif {[regexp {No paths found} $text]} {
                lappend slack_rows [list $pin $scene $side unconstrained - -]
            } else {
                flow_fail "no slack in the report through $pin in $scene ($side)"
            }
        }
    }
    if {!$timed} {
        lappend untimed $pin
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set path [file join $flow(reports) $report_name]
set stream [open $path w]
puts $stream [format "%-24s %s" layout [file normalize $::env(ECO_METAL_LAYOUT)]]
puts $stream [format "%-24s %s" setup_margin_ns $eco_metal(setup_margin)]
puts $stream [format "%-24s %s" hold_margin_ns $eco_metal(hold_margin)]
if {!$timing_only} {
    puts $stream [format "%-24s %d" antennas $antennas]
}
puts $stream [format "%-24s %d" pins_timed [llength $pins]]
puts $stream [format "%-24s %d" below_margin [llength $negative]]
puts $stream [format "%-24s %d" untimed_pins [llength $untimed]]
puts $stream ""
puts $stream [format "%-34s %-12s %-4s %10s %12s  %s" pin scene side slack_ns under_margin endpoint]
foreach row $slack_rows {
    puts $stream [format "%-34s %-12s %-4s %10s %12s  %s" {*}$row]
}
close $stream
puts "flow: report $path"

if {$antennas > 0} {
    flow_fail "$antennas nets break the antenna rules after the change, listed in $antenna_report"
}
if {!$timing_only && [llength $negative] > 0} {
    flow_fail "changed paths below the flow's margins: [join $negative {; }]"
}
if {!$timing_only && [llength $untimed] > 0} {
    flow_fail "changed pins timed in no scene: [join $untimed {, }]"
}
