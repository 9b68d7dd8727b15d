# ==============================================================================
# eco1.tcl : release 1.1 functional ECO on the released layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]

foreach variable {ECO_START ECO_PATCH ECO_CHAINS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        flow_fail "$variable does not name a file"
    }
}
set started [clock seconds]
set step_times {}
proc step_done {name} {
    lappend ::step_times $name [expr {[clock seconds] - $::started}]
    puts "flow: $name done at [expr {[clock seconds] - $::started}] s"
}

# load_scenes joins the stage to the results folder, which keeps an absolute
# path as it is, so the released database is read where it stands.
set ::clock_tree_built 1
load_scenes [file rootname [file normalize $::env(ECO_START)]]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules [file join $flow(platform) $route(extraction_rules)]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc limit_faults {} {
    return [list \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_wiring {} {
    set wiring [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wiring [$net getName] none
        } else {
            dict set wiring [$net getName] [list [$wire length] [$wire getLength]]
        }
    }
    return $wiring
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_tree_cell {inst} {
    foreach pattern $::change(tree_cells) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Released design
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
print_slacks "before the ECO"
set slacks_before [scene_slacks]
set limits_before [limit_faults]

# The repair decision compares placement estimates before and after the
# patch, so that the estimate's own error starts no repair elsewhere.
estimate_parasitics -placement
set estimate_before [scene_slacks]
set estimate_limits [limit_faults]

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before   [net_pins]
set wiring_before [net_wiring]

# Registers by RTL name: synthesis appends a suffix for the reset kind
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {} name
        set register($name) $inst
    }
}
step_done "read and timed the released layout"

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The patch lists the changed endpoints with the source of each, and the
# gates copied from the patched netlist with their pins. A source is a new net
# of the patch, a register, wrapper cell or port, or a net of the layout whose
# logic the patched netlist repeats.
set endpoints {}
set new_cells {}
set stream [open $::env(ECO_PATCH)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] record first second third fourth
    switch -- $record {
        endpoint {lappend endpoints [list $first $second $third $fourth]}
        cell     {lappend new_cells [list gate $first $second]}
        register {lappend new_cells [list register $first $second]}
        pin      {lappend cell_pins($first) [list $second $third]}
        default  {flow_fail "unknown record '$record' in $::env(ECO_PATCH)"}
    }
}
close $stream

global_route -start_incremental

# Nets, gates and the new register
set new_nets [dict create]
proc patch_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            flow_fail "a net named $name exists already"
        }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

set added_registers {}
set created {}
foreach cell $new_cells {
    lassign $cell kind name master_name
    if {$kind eq "register"} {
        set master_name $floorplan(scan_flop)
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        flow_fail "an instance named $name exists already"
    }
    lappend created $inst
    if {$kind eq "register"} {
        regsub {\$_[A-Z0-9_]+_$} $name {} rtl
        set register($rtl) $inst
        lappend added_registers $inst
        set output [patch_net $rtl]
        [$inst findITerm Q] connect $output
    }
}

# A net of the layout by its name in the layout's netlist
proc layout_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    flow_fail "no net $name in the layout"
}

# Places of the new cells: each takes the mean position of the cells and
# ports it connects to, with the new cells among them found by repetition.
proc source_anchor {reference} {
    lassign [split $reference :] kind name pin
    switch -- $kind {
        register {
            set inst $::register($name)
            return [expr {[lsearch -exact $::created $inst] >= 0 ? [list cell $inst] : [list fixed [centre $inst]]}]
        }
        cell {return [list fixed [centre [$::block findInst $name]]]}
        port {
            set box [[$::block findBTerm $name] getBBox]
            return [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        net {return [list net $name]}
        existing {
            set driver [[layout_net $name] getFirstOutput]
            if {$driver eq "NULL"} {
                flow_fail "layout net $name has no driving cell"
            }
            return [list fixed [centre [$driver getInst]]]
        }
    }
    flow_fail "unknown source $reference"
}

set net_driver [dict create]
foreach cell $new_cells {
    set name [lindex $cell 1]
    if {![info exists cell_pins($name)]} {
        continue
    }
    foreach pin $cell_pins($name) {
        lassign $pin pin_name reference
        set inst [$block findInst $name]
        if {[[$inst findITerm $pin_name] isOutputSignal]} {
            dict set net_driver [lindex [split $reference :] 1] $inst
        }
    }
}

set links [dict create]
proc link {inst other} {
    dict lappend ::links $inst $other
}
foreach cell $new_cells {
    set inst [$block findInst [lindex $cell 1]]
    foreach pin [expr {[info exists cell_pins([lindex $cell 1])] ? $cell_pins([lindex $cell 1]) : {}}] {
        lassign $pin pin_name reference
        if {[[$inst findITerm $pin_name] isOutputSignal]} {
            continue
        }
        lassign [source_anchor $reference] kind anchor
        if {$kind eq "net"} {
            set anchor [list cell [dict get $net_driver $anchor]]
            link $inst $anchor
            link [lindex $anchor 1] [list cell $inst]
        } else {
            link $inst [list $kind $anchor]
        }
    }
}

# Endpoints: the port buffer of an output, else the named register or cell
proc endpoint_inst {kind name} {
    if {$kind eq "output"} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getFirstOutput] eq "NULL"} {
            flow_fail "output $name has no driver in the layout"
        }
        return [[[$bterm getNet] getFirstOutput] getInst]
    }
    if {[info exists ::register($name)]} {
        return $::register($name)
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "endpoint $name is not in the layout"
    }
    return $inst
}

foreach endpoint $endpoints {
    lassign $endpoint kind name pin reference
    if {$kind eq "removed" || $pin in $change(leaf_pins)} {
        continue
    }
    lassign [source_anchor $reference] source_kind anchor
    if {$source_kind ne "net"} {
        continue
    }
    set driver [dict get $net_driver $anchor]
    set inst [endpoint_inst $kind $name]
    if {[lsearch -exact $created $inst] >= 0} {
        link $driver [list cell $inst]
        link $inst [list cell $driver]
    } else {
        link $driver [list fixed [centre $inst]]
    }
}

set fixed_points {}
dict for {inst others} $links {
    foreach other $others {
        if {[lindex $other 0] eq "fixed"} {
            lappend fixed_points [lindex $other 1]
        }
    }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 0}]] / [llength $fixed_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 1}]] / [llength $fixed_points]}]
foreach inst $created {
    set target($inst) [list $start_x $start_y]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $created {
        if {![dict exists $links $inst]} {
            continue
        }
        set x 0.0
        set y 0.0
        set others [dict get $links $inst]
        foreach other $others {
            lassign $other kind value
            lassign [expr {$kind eq "fixed" ? $value : $target($value)}] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
        }
        set target($inst) [list [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]]
    }
}

# ------------------------------------------------------------------------------
# Sites from decap cells
# ------------------------------------------------------------------------------

# Rows by height, each with its decap cells in order of position
set row_list {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    lappend row_list [list $row_y $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $change(site_donors)} {
        set box [$inst getBBox]
        lappend donors([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
}
foreach row_y [array names donors] {
    set donors($row_y) [lsort -integer -index 0 $donors($row_y)]
}

set taken_decaps {}
proc place_in_decap_sites {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $::row_list {
        lassign $row row_y row_x row_end site_width orientation
        if {abs($row_y - $target_y) > $::change(search_rows) * $::row_height || ![info exists ::donors($row_y)]} {
            continue
        }

        # Runs of abutting decap cells
        set runs {}
        set run_start ""
        set run_end ""
        foreach donor $::donors($row_y) {
            lassign $donor x0 x1
            if {$run_start ne "" && $x0 == $run_end} {
                set run_end $x1
            } else {
                if {$run_start ne ""} {
                    lappend runs [list $run_start $run_end]
                }
                set run_start $x0
                set run_end $x1
            }
        }
        if {$run_start ne ""} {
            lappend runs [list $run_start $run_end]
        }

        foreach run $runs {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set x [expr {round($target_x - $width / 2.0)}]
            set x [expr {max($x0, min($x1 - $width, $x))}]
            set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} {
                set x [expr {$row_x + (($x1 - $width - $row_x) / $site_width) * $site_width}]
            }
            if {$x < $x0} {
                continue
            }
            set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($row_y + $::row_height / 2.0 - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $x $orientation]
            }
        }
    }
    if {$best eq ""} {
        flow_fail "no run of decap cells takes [$inst getName] within $::change(search_rows) rows"
    }

    # The decap cells under the new cell go, and their sites are closed again
    # once the new cells stand.
    lassign $best cost row_y x orientation
    set kept {}
    foreach donor $::donors($row_y) {
        lassign $donor x0 x1 decap
        if {$x1 > $x && $x0 < $x + $width} {
            lappend ::taken_decaps [$decap getName]
            odb::dbInst_destroy $decap
        } else {
            lappend kept $donor
        }
    }
    set ::donors($row_y) $kept
    $inst setOrient $orientation
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    return $cost
}

# The new register first, as the widest cell, then the gates
set placement_distance {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $created] {
    lassign $target($inst) target_x target_y
    lappend placement_distance [expr {[place_in_decap_sites $inst $target_x $target_y] / double($dbu)}]
}
step_done "placed [llength $created] new cells in decap sites"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Nets reached from a source through buffers and inverters, with the parity
# of the inverters on the way
proc net_tree {root} {
    set tree [dict create $root 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} {
                continue
            }
            set inst [$iterm getInst]
            set output [output_net $inst]
            if {$output eq "NULL" || [dict exists $tree $output]} {
                continue
            }
            set parity [expr {[dict get $tree $net] ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            dict set tree $output $parity
            lappend queue $output
        }
    }
    return $tree
}

proc root_net {reference} {
    lassign [split $reference :] kind name pin
    switch -- $kind {
        net      {return [patch_net $name]}
        existing {return [layout_net $name]}
        register {return [[$::register($name) findITerm $pin] getNet]}
        cell     {return [[[$::block findInst $name] findITerm $pin] getNet]}
        port     {return [[$::block findBTerm $name] getNet]}
    }
    flow_fail "unknown source $reference"
}

# The net of the source's tree nearest to a load, among those with room. A
# leaf pin takes only nets that drive like pins. Returns the net and its
# distance in microns, or nothing when no net has room.
proc nearest_tree_net {root pin x y {room 1}} {
    set best {}
    dict for {net parity} [net_tree $root] {
        if {$parity != 0 || ($room && [load_count $net] >= $::change(max_fanout))} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            if {$pin in $::change(leaf_pins) && [[$iterm getMTerm] getName] ne $pin} {
                continue
            }
            lassign [centre [$iterm getInst]] load_x load_y
            set here [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance eq "" || $here < $distance} {
                set distance $here
            }
        }
        if {$distance ne "" && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list [lindex $best 0] [expr {[lindex $best 1] / double($::dbu)}]]
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A pin already on the source's tree, at the same parity, keeps its net. A new
# net of the patch is taken as it is, and a leaf pin out of reach waits for a
# buffer of its own. A data pin whose tree has no room joins the nearest net
# all the same, and that net hands loads to a new buffer further down.
set unchanged_endpoints {}
set far_loads {}
set crowded_nets {}
proc attach {iterm reference} {
    set root [root_net $reference]
    if {[string match net:* $reference]} {
        connect_pin $iterm $root
        return changed
    }
    set tree [net_tree $root]
    if {[$iterm getNet] ne "NULL" && [dict exists $tree [$iterm getNet]] && [dict get $tree [$iterm getNet]] == 0} {
        return unchanged
    }
    set pin [[$iterm getMTerm] getName]
    lassign [centre [$iterm getInst]] x y
    lassign [nearest_tree_net $root $pin $x $y] net distance
    if {$net eq "" || ($pin in $::change(leaf_pins) && $distance > $::change(leaf_reach))} {
        if {$pin ni $::change(leaf_pins)} {
            set net [lindex [nearest_tree_net $root $pin $x $y 0] 0]
            connect_pin $iterm $net
            lappend ::crowded_nets [$net getName]
            return changed
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        lappend ::far_loads [list $iterm $reference]
        return changed
    }
    connect_pin $iterm $net
    return changed
}

# The removed register leaves its chain first, and its clock leaf frees a
# place that the new register may take.
set stream [open $::env(ECO_CHAINS)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] chain position name
    lappend chain_order($chain) $name
}
close $stream
foreach inst [$block getInsts] {
    set flop_by_name([plain_name [$inst getName]]) $inst
}

set removed_registers {}
set clock_sinks {}
foreach endpoint $endpoints {
    lassign $endpoint kind name
    if {$kind ne "removed"} {
        continue
    }
    if {![info exists register($name)]} {
        flow_fail "removed register $name is not in the layout"
    }
    set inst $register($name)
    set scan_input [[$inst findITerm SCD] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            connect_pin $iterm $scan_input
        }
    }
    lappend clock_sinks [list [$inst getName] removed [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]
    foreach chain [array names chain_order] {
        set position [lsearch -exact $chain_order($chain) [plain_name [$inst getName]]]
        if {$position == [llength $chain_order($chain)] - 1} {
            flow_fail "removed register $name ends chain $chain"
        }
        if {$position >= 0} {
            set chain_order($chain) [lreplace $chain_order($chain) $position $position]
        }
    }
    lappend removed_registers [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# New gates
foreach inst $created {
    set name [$inst getName]
    if {![info exists cell_pins($name)]} {
        continue
    }
    foreach pin $cell_pins($name) {
        lassign $pin pin_name reference
        attach [$inst findITerm $pin_name] $reference
    }
}

# Endpoints, the new register's pins among them
set changed_endpoints {}
foreach endpoint $endpoints {
    lassign $endpoint kind name pin reference
    if {$kind eq "removed"} {
        continue
    }
    set inst [endpoint_inst $kind $name]
    set pin_name [expr {$kind eq "output" ? "A" : $pin}]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        flow_fail "[$inst getName] has no pin $pin_name"
    }
    if {[attach $iterm $reference] eq "changed"} {
        lappend changed_endpoints [list $kind $name $pin_name]
    } else {
        lappend unchanged_endpoints [list $kind $name $pin_name]
    }
}

# The new register joins the chain of its clock's scan group whose end is
# nearest, and drives that chain's output gate.
set chains_per_group [expr {$check(scan_chains) / $check(scan_groups)}]
set group_of_mux [dict create]
dict for {group mux} [clock_muxes] {
    dict set group_of_mux [$mux getName] $group
}
foreach inst $added_registers {
    regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} rtl
    set group ""
    foreach endpoint $endpoints {
        lassign $endpoint kind name pin reference
        if {$kind eq "added" && $name eq $rtl && $pin eq "CLK"} {
            set group [dict get $group_of_mux [lindex [split $reference :] 1]]
        }
    }
    if {![regexp {^group_(\d+)$} $group -> group]} {
        flow_fail "the clock of [$inst getName] comes from no scan group"
    }

    lassign [centre $inst] x y
    set best {}
    foreach chain [array names chain_order] {
        if {$chain / $chains_per_group != $group} {
            continue
        }
        set last $flop_by_name([lindex $chain_order($chain) end])
        lassign [centre $last] last_x last_y
        set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain $last]
        }
    }
    lassign $best distance chain last
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
        flow_fail "no output gate for chain $chain"
    }
    connect_pin [$inst findITerm SCD] [[$last findITerm Q] getNet]
    connect_pin [$gate findITerm A] [[$inst findITerm Q] getNet]
    attach [$inst findITerm SCE] port:scan_en
    lappend chain_order($chain) [plain_name [$inst getName]]
    lappend clock_sinks [list [$inst getName] added [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]
    puts "flow: [$inst getName] ends chain $chain of group $group, [format %.0f [expr {$distance / double($dbu)}]] um from its former end"
}

# A new buffer in a decap site amid the given load pins, which it drives
set added_buffers {}
proc add_buffer {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x / double([llength $iterms])}]
        set y [expr {$y + $load_y / double([llength $iterms])}]
    }
    set index [llength $::added_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::change(leaf_buffer)] $::change(prefix)_buffer_$index]
    set output [odb::dbNet_create $::block $::change(prefix)_buffer_net_$index]
    [$buffer findITerm X] connect $output
    place_in_decap_sites $buffer $x $y
    lappend ::created $buffer
    lappend ::added_buffers $buffer
    foreach iterm $iterms {
        connect_pin $iterm $output
    }
    return $buffer
}

# Leaf pins out of reach share new buffers in groups of even size, cut
# along the longer side of the area that they span. Each buffer hangs on the
# nearest leaf with room.
set far_references [lsort -unique [lmap load $far_loads {lindex $load 1}]]
foreach reference $far_references {
    set loads {}
    foreach load $far_loads {
        if {[lindex $load 1] eq $reference} {
            lassign [centre [[lindex $load 0] getInst]] x y
            lappend loads [list $x $y [lindex $load 0]]
        }
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $change(max_fanout) - 1) / $change(max_fanout)}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $loads] / $groups}]
        set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
        set members [lmap load [lrange $loads $first $last] {lindex $load 2}]
        set pin [[[lindex $members 0] getMTerm] getName]
        set buffer [add_buffer $members]
        lassign [centre $buffer] x y
        lassign [nearest_tree_net [root_net $reference] $pin $x $y] net distance
        if {$net eq ""} {
            flow_fail "no leaf of $reference has room for a buffer"
        }
        [$buffer findITerm A] connect $net
    }
}

# A net over the fanout limit hands its new loads, with as many of its
# nearest old loads as the limit needs, to a new buffer
foreach name [lsort -unique $crowded_nets] {
    set net [$block findNet $name]
    set excess [expr {[load_count $net] - $change(max_fanout)}]
    if {$excess <= 0} {
        continue
    }
    set moved {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[lsearch -exact $created [$iterm getInst]] >= 0} {
            lappend moved $iterm
        } else {
            lappend others $iterm
        }
    }
    set x 0.0
    set y 0.0
    foreach iterm $moved {
        lassign [centre [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x / double([llength $moved])}]
        set y [expr {$y + $load_y / double([llength $moved])}]
    }
    set ranked {}
    foreach iterm $others {
        lassign [centre [$iterm getInst]] load_x load_y
        lappend ranked [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
    }
    foreach item [lsort -real -index 0 $ranked] {
        if {[llength $moved] > $excess} {
            break
        }
        lappend moved [lindex $item 1]
    }
    set buffer [add_buffer $moved]
    [$buffer findITerm A] connect $net
}

step_done "connected [llength $changed_endpoints] endpoints"

# ------------------------------------------------------------------------------
# Gates without loads
# ------------------------------------------------------------------------------

# The spare cells that the start's folder lists stay for metal-only
# changes. A start with spare cells and no list beside it stops the ECO.
set spare_names [dict create]
set spare_list [file join [file dirname [file normalize $::env(ECO_START)]] spares.tsv]
if {[file exists $spare_list]} {
    if {[catch {read_spare_list $spare_list} listed]} {
        flow_fail $listed
    }
    set spare_names [lindex $listed 0]
    puts "flow: [dict size $spare_names] spare cells of $spare_list stay"
} else {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            flow_fail "[$inst getName] stands in the start database, and $spare_list is missing"
        }
    }
}

# Registers, macros and spares stay. Every other cell whose outputs drive
# nothing goes, in rounds, since each removal can leave its drivers without
# loads.
set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        if {[dict exists $spare_names [$inst getName]]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                if {[$iterm getNet] ne "NULL"} {
                    incr loads [load_count [$iterm getNet]]
                }
            }
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}

# A load left without a driver would be a fault of the patch
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [load_count $net] == 0} {
        continue
    }
    set driven [expr {[$net getFirstOutput] ne "NULL"}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
        }
    }
    if {!$driven} {
        flow_fail "net [$net getName] has loads and no driver after the patch"
    }
}
step_done "removed [llength $swept] cells without loads"

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# Only the new cells may move
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::created $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# ------------------------------------------------------------------------------
# Timing on estimated wires
# ------------------------------------------------------------------------------

estimate_parasitics -placement
print_slacks "after the patch, placement estimate"
set repair_faults {}
dict for {scene values} [scene_slacks] {
    lassign $values setup_wns setup_tns hold_wns
    lassign [dict get $estimate_before $scene] setup_before setup_tns_before hold_before
    if {($setup_wns < $eco(setup_limit) && $setup_wns < $setup_before) || ($hold_wns < $eco(hold_limit) && $hold_wns < $hold_before)} {
        lappend repair_faults "timing in $scene"
    }
}
set limits_patched [limit_faults]

# Repair cells take decap sites near the place that the repair gave them
set repair_cells {}
if {[llength $repair_faults] > 0} {
    puts "flow: repair for [join $repair_faults {; }]"
    set before_repair [instance_names]
    repair_timing -setup -setup_margin $eco(setup_margin) -few_cells
    repair_timing -hold -hold_margin $eco(hold_margin)
    foreach name [new_instances $before_repair] {
        set inst [$block findInst $name]
        lassign [centre $inst] x y
        place_in_decap_sites $inst $x $y
        lappend created $inst
        lappend repair_cells $inst
    }
    legalize
}
step_done "timing on estimated wires, [llength $repair_cells] repair cells"

# ------------------------------------------------------------------------------
# Freed sites and routing
# ------------------------------------------------------------------------------

# Decap cells close the freed sites before detailed routing, so that the
# router keeps clear of their Metal1. Single-site fill closes what they
# cannot and goes again.
filler_placement -prefix $change(prefix)_DECAP_ [concat $route(decap_cells) $route(gap_filler)]
foreach inst [$block getInsts] {
    if {[string match $change(prefix)_DECAP_* [$inst getName]] && [[$inst getMaster] getName] eq $route(gap_filler)} {
        odb::dbInst_destroy $inst
    }
}
global_connect

# Nets whose pins changed or moved lose their wires
set cleared {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend cleared [$block findNet $name]
    }
}
foreach net $cleared {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
step_done "global routing of [llength $cleared] nets"

set drc_report [file join $flow(reports) eco1_drc.rpt]
detailed_route \
    -output_drc        $drc_report \
    -top_routing_layer $flow(top_signal_layer) \
    -verbose           1
step_done "detailed routing"

set antenna_report [file join $flow(reports) eco1_antennas.rpt]
set antennas [check_antennas -report_file $antenna_report]

filler_placement -prefix $change(prefix)_FILL_ $finish(fill_cells)
global_connect
set violations [router_violations $drc_report]
step_done "fill and router check"

set placement_report [file join $flow(reports) eco1_legal.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    flow_fail "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Nets rerouted: new ones, those whose wires changed and those removed
set wiring_after [net_wiring]
set rerouted {}
dict for {name signature} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $signature} {
        lappend rerouted $name
    }
}
dict for {name signature} $wiring_before {
    if {![dict exists $wiring_after $name]} {
        lappend rerouted $name
    }
}
set cells_added {}
set cells_resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $released $name]} {
        lappend cells_added [list $name [[$inst getMaster] getName]]
    } elseif {[lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
        lappend cells_resized [list $name [lindex [dict get $released $name] 0] [[$inst getMaster] getName]]
    }
}
set cells_removed {}
dict for {name values} $released {
    if {[$block findInst $name] eq "NULL" && [[$db findMaster [lindex $values 0]] isFiller] == 0} {
        lappend cells_removed [list $name [lindex $values 0]]
    }
}

# Written before extraction, which drops the router's patches
write_db  [file join $flow(results) final.odb]
write_def [file join $flow(results) final.def]
write_verilog -remove_cells [concat $finish(fill_cells) $route(decap_cells)] [file join $flow(results) final.v]

# Chains as stitched, in the release's formats
set order [open [file join $flow(results) scan_chains.tsv] w]
puts $order "chain\tposition\tinstance"
foreach chain [lsort -integer [array names chain_order]] {
    set position 0
    foreach name $chain_order($chain) {
        puts $order "$chain\t$position\t$name"
        incr position
    }
}
close $order
set lengths [lmap chain [lsort -integer [array names chain_order]] {llength $chain_order($chain)}]
set report [open [file join $flow(reports) scan_chains.rpt] w]
puts $report [format "%-8s %-6s %-8s %-40s %s" chain group length first last]
foreach chain [lsort -integer [array names chain_order]] {
    puts $report [format "%-8d %-6d %-8d %-40s %s" $chain [expr {$chain / ($check(scan_chains) / $check(scan_groups))}] \
        [llength $chain_order($chain)] [lindex $chain_order($chain) 0] [lindex $chain_order($chain) end]]
}
puts $report ""
puts $report [format "%-24s %s" "flops removed" [join [lmap item $removed_registers {plain_name [lindex $item 0]}] {, }]]
puts $report [format "%-24s %s" "flops added" [join [lmap inst $added_registers {plain_name [$inst getName]}] {, }]]
puts $report [format "%-24s %d" "length spread" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
close $report

extract_parasitics -for_timing -ext_model_file $rules
print_slacks "after the ECO"
check_supplies
check_macros
check_modes
set slacks_after [scene_slacks]
set limits_after [limit_faults]
step_done "written and timed"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set path [file join $flow(reports) eco1.rpt]
set stream [open $path w]
puts $stream [format "%-24s %s" start [file normalize $::env(ECO_START)]]
puts $stream [format "%-24s %s" patch [file normalize $::env(ECO_PATCH)]]
puts $stream ""
puts $stream [format "%-12s %-44s %s" endpoint name pin]
foreach item $changed_endpoints {
    puts $stream [format "%-12s %-44s %s" {*}$item]
}
foreach item $unchanged_endpoints {
    puts $stream [format "%-12s %-44s %s (already on its source)" {*}$item]
}
foreach item $removed_registers {
    puts $stream [format "%-12s %-44s %s" removed [plain_name [lindex $item 0]] -]
}
puts $stream ""
puts $stream [format "%-24s %d" cells_added [llength $cells_added]]
puts $stream [format "%-24s %d" cells_removed [llength $cells_removed]]
puts $stream [format "%-24s %d" cells_resized [llength $cells_resized]]
puts $stream [format "%-24s %d" buffers_added [llength $added_buffers]]
puts $stream [format "%-24s %d" crowded_nets [llength [lsort -unique $crowded_nets]]]
puts $stream [format "%-24s %d" repair_cells [llength $repair_cells]]
puts $stream [format "%-24s %d" decap_cells_taken [llength $taken_decaps]]
puts $stream [format "%-24s %.1f" worst_site_distance_um [tcl::mathfunc::max {*}$placement_distance]]
puts $stream [format "%-24s %d" nets_cleared [llength $cleared]]
puts $stream [format "%-24s %d" nets_rerouted [llength $rerouted]]
puts $stream [format "%-24s %d" router_violations $violations]
puts $stream [format "%-24s %d" antennas $antennas]
puts $stream [format "%-24s %s" chain_lengths $lengths]
puts $stream [format "%-24s %s" repair [expr {[llength $repair_faults] ? [join $repair_faults {; }] : "none needed"}]]
puts $stream ""
puts $stream [format "%-16s %9s %9s %10s %10s %9s %9s" scene setup_before setup_after \
    tns_before tns_after hold_before hold_after]
dict for {scene after} $slacks_after {
    lassign [dict get $slacks_before $scene] setup_wns setup_tns hold_wns
    lassign $after setup_wns_after setup_tns_after hold_wns_after
    puts $stream [format "%-16s %9.3f %9.3f %10.3f %10.3f %9.3f %9.3f" $scene \
        $setup_wns $setup_wns_after $setup_tns $setup_tns_after $hold_wns $hold_wns_after]
}
puts $stream ""
puts $stream [format "%-24s %9s %9s %9s %9s" limit_faults released patched extracted_before extracted_after]
foreach kind {slew capacitance fanout} {
    puts $stream [format "%-24s %9d %9d %9d %9d" $kind [dict get $estimate_limits $kind] [dict get $limits_patched $kind] \
        [dict get $limits_before $kind] [dict get $limits_after $kind]]
}
puts $stream ""
puts $stream "step times, seconds from the start"
foreach {name seconds} $step_times {
    puts $stream [format "  %-48s %6d" $name $seconds]
}
puts $stream ""
puts $stream "cells added"
foreach item $cells_added {
    puts $stream [format "  %-44s %s" {*}$item]
}
puts $stream "cells removed"
foreach item $cells_removed {
    puts $stream [format "  %-44s %s" [plain_name [lindex $item 0]] [lindex $item 1]]
}
puts $stream "cells resized"
foreach item $cells_resized {
    puts $stream [format "  %-44s %s -> %s" {*}$item]
}
puts $stream "clock sinks changed"
foreach item $clock_sinks {
    lassign $item name event leaf
    puts $stream [format "  %-44s %-8s on %s" [plain_name $name] $event $leaf]
}
puts $stream "decap cells taken"
foreach name $taken_decaps {
    puts $stream "  $name"
}
close $stream
puts "flow: report $path"

set missed_after [missed_scenes $eco(setup_limit) $eco(hold_limit)]
if {$violations > 0} {
    flow_fail "the ECO left $violations router violations, listed in $drc_report"
}
if {$antennas > 0} {
    flow_fail "$antennas nets break the antenna rules after the ECO, listed in $antenna_report"
}
if {[llength $missed_after] > 0} {
    flow_fail "timing misses in [join $missed_after {, }] after the ECO"
}
