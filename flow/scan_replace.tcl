# ==============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ==============================================================================

if {[info level] > 0} {
    error "scan_replace: source this file at the global level"
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

#               flop              scan twin
set scan_twins {
                sg13g2_dfrbp_1    sg13g2_sdfrbp_1
                sg13g2_dfrbp_2    sg13g2_sdfrbp_2
                sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
                sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

set latches [all_registers -level_sensitive -cells]
if {[llength $latches] > 0} {
    error "scan_replace: [llength $latches] latches cannot join a chain, such as [get_full_name [lindex $latches 0]]"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: the port scan_en drives no net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twin has two more pins, so each flop is made anew under its own name.
# Its chain input loops back from its own output until the chains are stitched,
# which keeps the pin timed and out of the placer's way.
set flop_names [lmap cell [all_registers -edge_triggered -cells] {get_full_name $cell}]
set swapped    [dict create]
foreach flop_name $flop_names {
    set inst   [$block findInst $flop_name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[lsearch -exact [dict values $scan_twins] $name] >= 0} {
        continue
    }
    if {![dict exists $scan_twins $name]} {
        error "scan_replace: [$inst getName] is a $name, which has no scan twin"
    }

    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set placed        [$inst isPlaced]
    set location      [$inst getLocation]
    set orientation   [$inst getOrient]
    set status        [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin_name [dict get $scan_twins $name]
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $instance_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable

    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block $instance_name.scan_q]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output

    if {$placed} {
        $twin setOrient $orientation
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    dict incr swapped "$name $twin_name"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file join $::flow(reports) scan_replace.rpt] w]
puts $report [format "%-20s %-20s %8s" flop "scan twin" count]
set total 0
dict for {pair count} $swapped {
    puts $report [format "%-20s %-20s %8d" {*}$pair $count]
    incr total $count
}
puts $report [format "%-41s %8d" total $total]
close $report
puts "scan_replace: $total flops swapped for their scan twins"
