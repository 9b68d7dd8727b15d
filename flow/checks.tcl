# ==============================================================================
# checks.tcl : constraint checks that stop the flow
# ==============================================================================

# A query that finds nothing while constraints are read is a fault, because a
# constraint on nothing times nothing and reads as met. Each pattern of a
# query is tried alone, so one that misses beside others that match still
# counts. An unreadable line is a fault too.
proc read_checked_constraints {sdc_file} {
    set ::checks_unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query checks_plain_$query
        proc $query {args} [string map [list QUERY $query] {
            set patterns {}
            set options  {}
            set quiet    0
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {$word eq "-quiet"} {
                    set quiet 1
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {!$quiet} {
                if {[llength $patterns] == 0} {
                    if {[llength [checks_plain_QUERY -quiet {*}$options]] == 0} {
                        lappend ::checks_unmatched "QUERY $args"
                    }
                }
                foreach pattern $patterns {
                    if {[llength [checks_plain_QUERY -quiet {*}$options $pattern]] == 0} {
                        lappend ::checks_unmatched "QUERY $pattern"
                    }
                }
            }
            return [uplevel 1 [list checks_plain_QUERY {*}$args]]
        }]
    }
    set status [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename $query {}
        rename checks_plain_$query $query
    }
    if {$status} {
        error "constraints: $sdc_file: $message"
    }
    if {[llength $::checks_unmatched] > 0} {
        foreach item $::checks_unmatched {
            puts "constraints: $item matches nothing"
        }
        error "constraints: [llength $::checks_unmatched] queries in $sdc_file match nothing"
    }
}

# Clock pins of the listed spare flops, once the islands exist
proc spare_clock_pins {} {
    set pins {}
    if {$::spares(enabled) && [info exists ::flow(loaded)] && $::flow(loaded) ni {2_floorplan 3_power_grid}} {
        lassign [read_spare_list [file join $::flow(results) spares.tsv]] cells
        dict for {name entry} $cells {
            if {[string match $::spares(free_masters) [lindex $entry 1]]} {
                lappend pins $name/CLK
            }
        }
    }
    return $pins
}

# Unconstrained endpoints, unclocked registers, unbroken loops and generated
# clocks without a master each stop the flow. The full list goes to the report.
# From detailed placement on, the clock pins of the listed spare flops, tied
# low, are the only unclocked pins allowed, and every one must be found.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set stream [open $report]
    set text [read $stream]
    close $stream

    set spare_clocks [spare_clock_pins]

    set faults 0
    set found_spares {}
    set section {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count section]} {
            puts "constraints: $line"
            incr faults $count
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> item] && [string match "unclocked register/latch pin*" $section]
                  && $item in $spare_clocks} {
            lappend found_spares $item
            incr faults -1
        }
    }
    if {[lsort $found_spares] ne [lsort $spare_clocks]} {
        puts "constraints: found [llength $found_spares] unclocked spare flops, [llength $spare_clocks] listed"
        incr faults
    }
    if {$faults > 0} {
        error "constraints: $faults gaps in the timing checks, listed in $report"
    }
    if {[llength $spare_clocks] > 0} {
        puts "constraints: the [llength $spare_clocks] listed spare flops are the only unclocked registers"
    }
}
