# ==============================================================================
# checks.tcl : constraint checks that stop the flow
# ==============================================================================

source [file join [file dirname [info script]] read_spares.tcl]

set checks_spares [dict create]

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

# Unconstrained endpoints, unclocked registers, unbroken loops and generated
# clocks without a master each stop the flow. The full list goes to the report.
# The gaps on the listed spare cells are set aside, and the clock of every
# listed spare flop must be among them. In the early stages, up to detail
# placement, a list is read only where the database holds spare cells.
proc check_constrained {report {early_stage 0}} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set faults 0
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
            puts "constraints: $line"
            incr faults $count
        }
    }
    set ::checks_spares [check_spare_list $early_stage]
    if {[dict size $::checks_spares] > 0} {
        incr faults -[check_spare_gaps $text $report]
    }
    if {$faults > 0} {
        error "constraints: $faults gaps in the timing checks, listed in $report"
    }
}

# Gaps of a check_setup report as {section name} pairs, and the count that
# its warnings give
proc constraint_gaps {text} {
    set gaps    {}
    set listed  0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count section]} {
            incr listed $count
            continue
        }
        if {$section ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
            lappend gaps [list $section $name]
        }
    }
    return [list $listed $gaps]
}

# The island step's list in the database's results folder. Its cells are
# added at detail placement, so in an early stage a list beside a database
# without any spare cell is left from an earlier run and is passed over.
proc check_spare_list {early_stage} {
    set path [file join $::flow(results) spares.tsv]
    if {[catch {spare_list_read $path} cells]} {
        return -code error -errorcode {CONSTRAINTS SPARES} "constraints: spare list: $cells"
    }
    if {[dict size $cells] == 0 || !$early_stage} {
        return $cells
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            return $cells
        }
    }
    puts "constraints: no spare cell in the database, $path passed over"
    return [dict create]
}

# Instance of a listed gap, empty for a port
proc gap_instance {name} {
    set slash [string last "/" $name]
    return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

# Sets aside the gaps on listed spare cells and returns their number. A spare
# flop whose clock is not among the unclocked pins differs from the list and
# stops the flow, as does a report that cannot be read in full.
proc check_spare_gaps {text report} {
    lassign [constraint_gaps $text] listed gaps
    if {[llength $gaps] < $listed} {
        return -code error -errorcode {CONSTRAINTS SPARES} \
            "constraints: $report lists [llength $gaps] of its $listed gaps"
    }
    set aside 0
    set unclocked [dict create]
    set unlisted {}
    foreach gap $gaps {
        lassign $gap section name
        set instance [gap_instance $name]
        if {[dict exists $::checks_spares $instance]} {
            incr aside
            if {[string match unclocked* $section]} {
                dict set unclocked $name 1
            }
        } elseif {[string match spare_* $instance]} {
            lappend unlisted $name
        }
    }
    set differing {}
    foreach flop [spare_list_flops $::checks_spares] {
        if {![dict exists $unclocked $flop/CLK]} {
            lappend differing $flop
        }
    }
    if {[llength $differing] > 0 || [llength $unlisted] > 0} {
        return -code error -errorcode {CONSTRAINTS SPARES} [format \
            "constraints: spare cells differ from the list, %d listed spare flops missing or clocked (%s), %d gaps on unlisted spare cells (%s)" \
            [llength $differing] [lindex $differing 0] [llength $unlisted] [lindex $unlisted 0]]
    }
    puts "constraints: $aside gaps on [dict size $::checks_spares] listed spare cells set aside,\
the clocks of [llength [spare_list_flops $::checks_spares]] spare flops among them"
    return $aside
}
