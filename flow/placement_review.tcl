# ==============================================================================
# placement_review.tcl : port paths, band crossings and trial routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_detail_place

set block  [ord::get_db_block]
set report [open [file join $flow(reports) placement_review.rpt] w]

proc say {text} {
    puts $::report $text
    puts "placement-review: $text"
}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

estimate_parasitics -placement

say [format "%-24s %10s %10s" ports setup_ns hold_ns]
foreach {name patterns direction} {
    current_stream   {cur_tdata* cur_tvalid cur_tlast cur_tuser*} in
    backward_stream  {bwd_tdata* bwd_tvalid bwd_tlast bwd_tuser*} in
    forward_stream   {fwd_tdata* fwd_tvalid fwd_tlast fwd_tuser*} in
    input_ready      {cur_tready bwd_tready fwd_tready}           out
    output_stream    {out_tdata* out_tvalid out_tlast out_tuser*} out
    output_ready     {out_tready}                                 in
    register_port    {h*}                                         both
} {
    set ports [get_ports $patterns]
    set slacks {}
    foreach kind {max min} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $kind -sort_by_slack -group_path_count 1]
        } elseif {$direction eq "out"} {
            set paths [find_timing_paths -to $ports -path_delay $kind -sort_by_slack -group_path_count 1]
        } else {
            set paths [concat \
                [find_timing_paths -from [get_ports $patterns -filter "direction == input"] -path_delay $kind -sort_by_slack -group_path_count 1] \
                [find_timing_paths -to [get_ports $patterns -filter "direction == output"] -path_delay $kind -sort_by_slack -group_path_count 1]]
        }
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq {}} {
            flow_fail "no timing path for the $name ports"
        }
        lappend slacks $worst
    }
    say [format "%-24s %10.3f %10.3f" $name {*}$slacks]
}

# ------------------------------------------------------------------------------
# Band crossings
# ------------------------------------------------------------------------------

# Bands are told apart by height: a cell belongs to the band between the macro
# levels that enclose it, and a macro pin to the band that the pins face.
set levels {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend levels [list [$box yMin] [$box yMax] [$inst getOrient]]
}
set levels [lsort -unique -integer -index 0 $levels]
set edges {}
foreach level $levels {
    lassign $level low high
    lappend edges $low $high
}
set edges [lsort -integer -unique $edges]

# Band names from the south, at every gap between levels that is a band
set band_names {B M A}
set bands {}
set previous_high [[$block getCoreArea] yMin]
set index 0
foreach level $levels {
    lassign $level low high
    if {$low - $previous_high > [expr {40 * [$block getDbUnitsPerMicron]}]} {
        lappend bands [list [lindex $band_names $index] $previous_high $low]
        incr index
    }
    set previous_high [expr {max($previous_high, $high)}]
}
if {[llength $bands] != 3} {
    flow_fail "found [llength $bands] bands, not 3"
}

proc band_of_y {y} {
    set best {}
    set best_distance {}
    foreach band $::bands {
        lassign $band name low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc band_of_iterm {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set orient [$inst getOrient]
        set y [expr {$orient eq "MX" ? [$box yMax] : [$box yMin]}]
        return [band_of_y [expr {$orient eq "MX" ? $y + 1 : $y - 1}]]
    }
    return [band_of_y [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set crossings [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [band_of_iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend names [band_of_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
        set key [join $names -]
        dict incr crossings $key
    }
}
say ""
say [format "%-24s %10s" "bands crossed" nets]
foreach key [lsort [dict keys $crossings]] {
    say [format "%-24s %10d" $key [dict get $crossings $key]]
}

# ------------------------------------------------------------------------------
# Trial global routing
# ------------------------------------------------------------------------------

foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
set congestion [file join $flow(reports) placement_review_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -allow_congestion} message]} {
    flow_fail "trial global routing failed: $message"
}
estimate_parasitics -global_routing
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
say ""
say [format "trial global routing: worst setup %.3f ns on its wires, congestion report %s" $worst [file tail $congestion]]
close $report
