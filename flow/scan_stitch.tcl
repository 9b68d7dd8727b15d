# ==============================================================================
# scan_stitch.tcl : balanced scan groups and 16 chains by location
# ==============================================================================

if {[info level] > 0} {
    error "scan_stitch: source this file at the global level, where its procedures find their tables"
}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_groups      4
set chains_per_group 4
set scan_masters     {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set gate_master      sg13g2_slgcp_1

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_stitch: the port $name has no net"
    }
    return [$bterm getNet]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc connect_pin_to {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Group clocks
# ------------------------------------------------------------------------------

# Each mode mux passes core_clk on A0 or a test clock on A1. Group 0 takes
# scan_clk[0] straight, group g takes it through a shift mux with scan_clk[g]
# on A1, and the fabric mux passes fabric_clk or scan_clk[0].
set scan_mode_net  [port_net scan_mode]
set core_clk_net   [port_net core_clk]
set fabric_clk_net [port_net fabric_clk]
set scan_clk_nets  [lmap group {0 1 2 3} {port_net "scan_clk\[$group\]"}]

# Synthesis may drive a wide scan_mode net through a buffer or a pair of
# inverters, so the mux selects are looked for on every net of its polarity.
proc same_polarity_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend nets {*}[same_polarity_nets [pin_net $inst X]]
        } elseif {[string match sg13g2_inv_* $master]} {
            foreach second [[pin_net $inst Y] getITerms] {
                if {[$second isInputSignal] && [string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} {
                    lappend nets {*}[same_polarity_nets [pin_net [$second getInst] Y]]
                }
            }
        }
    }
    return $nets
}

set mode_selects {}
foreach net [same_polarity_nets $scan_mode_net] {
    lappend mode_selects {*}[$net getITerms]
}

set fabric_clock ""
foreach iterm $mode_selects {
    if {[[$iterm getMTerm] getName] ne "S"} {
        continue
    }
    set mux        [$iterm getInst]
    set functional [pin_net $mux A0]
    set test       [pin_net $mux A1]
    if {$functional eq $fabric_clk_net} {
        set fabric_clock [pin_net $mux X]
        continue
    }
    if {$functional ne $core_clk_net} {
        continue
    }
    set group [lsearch -exact $scan_clk_nets $test]
    if {$group < 0 && [net_driver $test] ne "NULL"} {
        set group [lsearch -exact $scan_clk_nets [pin_net [[net_driver $test] getInst] A1]]
    }
    if {$group < 0 || [info exists group_clock($group)]} {
        error "scan_stitch: the clock mux [$mux getName] fits no scan group"
    }
    set group_clock($group) [pin_net $mux X]
}
for {set group 0} {$group < $scan_groups} {incr group} {
    if {![info exists group_clock($group)]} {
        error "scan_stitch: no clock mux drives scan group $group"
    }
}
if {$fabric_clock eq ""} {
    error "scan_stitch: no clock mux drives the fabric registers"
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A unit moves between groups as a whole: a clock gate with every flop behind
# it, or one flop on a group clock. Macros keep the group that the RTL gave.
proc flops_behind {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [is_scan_flop $inst]} {
            lappend flops $inst
        } elseif {$pin eq "CLK" && [[$inst getMaster] getName] eq $::gate_master} {
            lappend flops {*}[flops_behind [pin_net $inst GCLK]]
        } else {
            error "scan_stitch: a group clock reaches [$inst getName]/$pin"
        }
    }
    return $flops
}

set unit_count 0
foreach group [list {*}[lsort -integer [array names group_clock]] fabric] {
    if {$group eq "fabric"} {
        set net $fabric_clock
    } else {
        set net $group_clock($group)
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            error "scan_stitch: a group clock reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {[is_scan_flop $inst]} {
            set flops [list $inst]
        } else {
            set flops [flops_behind [pin_net $inst GCLK]]
        }
        if {[llength $flops] == 0} {
            continue
        }
        set unit $unit_count
        incr unit_count
        set unit_pins($unit)   [list $iterm]
        set unit_flops($unit)  $flops
        set unit_group($unit)  [expr {$group eq "fabric" ? 0 : $group}]
        set unit_fixed($unit)  [expr {$group eq "fabric"}]
        set unit_domain($unit) [expr {$group eq "fabric" ? "fabric" : "core"}]
        foreach flop $flops {
            set flop_unit([$flop getName]) $unit
        }
    }
}

set stray 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![info exists flop_unit([$inst getName])]} {
        puts "scan_stitch: [$inst getName] is clocked outside the group clocks"
        incr stray
    }
}
if {$stray > 0} {
    error "scan_stitch: $stray scan flops are clocked outside the group clocks"
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# A first stage sits on a group or fabric clock, takes a constant or a flop of
# the other domain, and feeds only its second stage on the same clock. That
# stage always follows it in a chain, so no chain ends on a first stage, and a
# pair split over two units moves as one.
set plain_clocks [list $fabric_clock {*}[lmap group [array names group_clock] {set group_clock($group)}]]
set first_stages {}
foreach name [lsort [array names flop_unit]] {
    set flop  [$block findInst $name]
    set clock [pin_net $flop CLK]
    if {[lsearch -exact $plain_clocks $clock] < 0} {
        continue
    }
    set driver [net_driver [pin_net $flop D]]
    if {$driver eq "NULL"} {
        continue
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
        if {$unit_domain($flop_unit([$source getName])) eq $unit_domain($flop_unit($name))} {
            continue
        }
    } elseif {[llength [lsearch -all -inline [lmap iterm [$source getITerms] {$iterm isInputSignal}] 1]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [[pin_net $flop Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [pin_net [lindex $loads 0] CLK] ne $clock} {
        continue
    }
    set second [lindex $loads 0]
    set second_stage($name) $second
    lappend first_stages $name

    set keep $flop_unit($name)
    set join $flop_unit([$second getName])
    if {$join != $keep} {
        lappend unit_pins($keep)  {*}$unit_pins($join)
        lappend unit_flops($keep) {*}$unit_flops($join)
        set unit_fixed($keep) [expr {$unit_fixed($keep) || $unit_fixed($join)}]
        foreach moved $unit_flops($join) {
            set flop_unit([$moved getName]) $keep
        }
        unset unit_pins($join) unit_flops($join) unit_group($join) unit_fixed($join) unit_domain($join)
    }
}
puts "scan_stitch: [llength $first_stages] synchronizers"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths stay in group 0, whose clock the port delays follow
# in every test mode.
set functional_ports {}
foreach port [get_ports *] {
    if {![regexp {^(scan_|core_clk|fabric_clk|core_rst_n|fabric_rst_n)} [get_full_name $port]]} {
        lappend functional_ports $port
    }
}
set port_flops {}
foreach pin [get_fanout -from $functional_ports -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend port_flops [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach pin [get_fanin -to $functional_ports -startpoints_only] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend port_flops [get_full_name [get_cells -of_objects $pin]]
    }
}
set port_units {}
foreach name [lsort -unique $port_flops] {
    if {[info exists flop_unit($name)]} {
        set unit $flop_unit($name)
        set unit_group($unit) 0
        set unit_fixed($unit) 1
        lappend port_units $unit
    }
}
puts "scan_stitch: [llength [lsort -unique $port_units]] units on port paths held in group 0"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

proc group_sizes {} {
    set sizes [lrepeat $::scan_groups 0]
    foreach unit [array names ::unit_flops] {
        lset sizes $::unit_group($unit) [expr {[lindex $sizes $::unit_group($unit)] + [llength $::unit_flops($unit)]}]
    }
    return $sizes
}

proc unit_centre {unit} {
    set x 0.0
    set y 0.0
    foreach flop $::unit_flops($unit) {
        lassign [centre $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    set count [llength $::unit_flops($unit)]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    set count 0
    foreach unit [array names ::unit_flops] {
        if {$::unit_group($unit) == $group} {
            foreach flop $::unit_flops($unit) {
                lassign [centre $flop] flop_x flop_y
                set x [expr {$x + $flop_x}]
                set y [expr {$y + $flop_y}]
                incr count
            }
        }
    }
    return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

# Move units between neighbouring groups, those nearest to the receiving group
# first, skipping any that is too large for what is left.
proc move_units {from to amount} {
    lassign [group_centre $to] target_x target_y
    set candidates {}
    foreach unit [array names ::unit_flops] {
        if {$::unit_group($unit) == $from && !$::unit_fixed($unit)} {
            lassign [unit_centre $unit] x y
            lappend candidates [list [expr {hypot($x - $target_x, $y - $target_y)}] $unit]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$amount <= $::balance_slack} {
            break
        }
        set unit [lindex $candidate 1]
        set size [llength $::unit_flops($unit)]
        if {$size <= $amount + $::balance_slack} {
            set ::unit_group($unit) $to
            set amount [expr {$amount - $size}]
        }
    }
}

set balance_slack 4
set sizes_before  [group_sizes]
set target        [expr {double([tcl::mathop::+ {*}$sizes_before]) / $scan_groups}]
for {set pass 0} {$pass < 3} {incr pass} {
    for {set boundary 0} {$boundary < $scan_groups - 1} {incr boundary} {
        set sizes  [group_sizes]
        set excess [expr {round([tcl::mathop::+ {*}[lrange $sizes 0 $boundary]] - ($boundary + 1) * $target)}]
        if {$excess > $balance_slack} {
            move_units $boundary [expr {$boundary + 1}] $excess
        } elseif {$excess < -$balance_slack} {
            move_units [expr {$boundary + 1}] $boundary [expr {-$excess}]
        }
    }
}

# The cuts along the data flow leave what the unit sizes allow. Single moves
# and swaps of units of unlike size then even out the rest, between
# neighbouring groups where that helps, else between any two.
proc imbalance {sizes} {
    set sum 0.0
    foreach size $sizes {
        set sum [expr {$sum + ($size - $::target) ** 2}]
    }
    return $sum
}

proc nearest_unit {group size towards} {
    lassign [group_centre $towards] target_x target_y
    set best {}
    foreach unit [array names ::unit_flops] {
        if {$::unit_group($unit) == $group && !$::unit_fixed($unit) && [llength $::unit_flops($unit)] == $size} {
            lassign [unit_centre $unit] x y
            set distance [expr {hypot($x - $target_x, $y - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $unit]
            }
        }
    }
    return [lindex $best 1]
}

proc unit_sizes {group} {
    set sizes {}
    foreach unit [array names ::unit_flops] {
        if {$::unit_group($unit) == $group && !$::unit_fixed($unit)} {
            lappend sizes [llength $::unit_flops($unit)]
        }
    }
    return [lsort -integer -unique $sizes]
}

proc best_exchange {pairs} {
    set sizes [group_sizes]
    set best [list [imbalance $sizes]]
    foreach {from to} $pairs {
        foreach out [unit_sizes $from] {
            foreach back [concat 0 [unit_sizes $to]] {
                if {$back >= $out} {
                    continue
                }
                set trial $sizes
                lset trial $from [expr {[lindex $sizes $from] - $out + $back}]
                lset trial $to   [expr {[lindex $sizes $to] + $out - $back}]
                if {[imbalance $trial] < [lindex $best 0] - 0.5} {
                    set best [list [imbalance $trial] $from $to $out $back]
                }
            }
        }
    }
    return $best
}

set neighbours {}
set all_pairs  {}
for {set from 0} {$from < $scan_groups} {incr from} {
    for {set to 0} {$to < $scan_groups} {incr to} {
        if {$from != $to} {
            lappend all_pairs $from $to
            if {abs($from - $to) == 1} {
                lappend neighbours $from $to
            }
        }
    }
}
for {set round 0} {$round < 50} {incr round} {
    set sizes [group_sizes]
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= $balance_slack} {
        break
    }
    set exchange [best_exchange $neighbours]
    if {[llength $exchange] == 1} {
        set exchange [best_exchange $all_pairs]
    }
    if {[llength $exchange] == 1} {
        break
    }
    lassign $exchange gain from to out back
    set unit_group([nearest_unit $from $out $to]) $to
    if {$back > 0} {
        set unit_group([nearest_unit $to $back $from]) $from
    }
}

set sizes_after [group_sizes]
puts "scan_stitch: group sizes $sizes_before before, $sizes_after after"

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

set moved 0
foreach unit [array names unit_flops] {
    if {$unit_domain($unit) eq "fabric"} {
        continue
    }
    foreach iterm $unit_pins($unit) {
        if {[$iterm getNet] ne $group_clock($unit_group($unit))} {
            $iterm disconnect
            $iterm connect $group_clock($unit_group($unit))
            incr moved
        }
    }
}
puts "scan_stitch: $moved clock pins moved"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A link is a flop, or a synchronizer's two stages in order. Each group is cut
# into four slices of equal flop count along its longer side, and each slice is
# walked in an even number of strips, up and down, so that a chain starts and
# ends at the south side of its slice, near the scan pins. Fabric registers
# come last in group 0, so that one link at most joins the fabric clock tree
# to the core one, whose skew the shift hold checks see.
set dbu         [$block getDbUnitsPerMicron]
set strip_width 40.0
for {set group 0} {$group < $scan_groups} {incr group} {
    set links($group) {}
}
set second_names [lmap name $first_stages {$second_stage($name) getName}]
foreach name [lsort [array names flop_unit]] {
    if {[lsearch -exact $second_names $name] >= 0} {
        continue
    }
    set flop [$block findInst $name]
    set link [list $flop]
    if {[info exists second_stage($name)]} {
        lappend link $second_stage($name)
    }
    lassign [centre $flop] x y
    lappend links($unit_group($flop_unit($name))) [list $x $y $link $unit_domain($flop_unit($name))]
}

proc walk_strips {slice} {
    if {[llength $slice] == 0} {
        return {}
    }
    set xs [lmap link $slice {lindex $link 0}]
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set strips [expr {2 * max(1, round(($high - $low) / ($::strip_width * $::dbu * 2)))}]
    set width  [expr {max(1.0, ($high - $low) / $strips)}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach link $slice {
            set index [expr {min($strips - 1, int(([lindex $link 0] - $low) / $width))}]
            if {$index == $strip} {
                lappend members $link
            }
        }
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach link [lsort -real $direction -index 1 $members] {
            lappend order {*}[lindex $link 2]
        }
    }
    return $order
}

proc walk_slice {slice} {
    set core   [lsearch -all -inline -index 3 -exact $slice core]
    set fabric [lsearch -all -inline -index 3 -exact $slice fabric]
    return [concat [walk_strips $core] [walk_strips $fabric]]
}

set chain_index 0
for {set group 0} {$group < $scan_groups} {incr group} {
    set group_links $links($group)
    if {[llength $group_links] < $chains_per_group} {
        error "scan_stitch: scan group $group holds [llength $group_links] links, too few for its chains"
    }
    set xs [lmap link $group_links {lindex $link 0}]
    set ys [lmap link $group_links {lindex $link 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set group_size [lindex $sizes_after $group]
    set slice {}
    set taken 0
    set cut 1
    foreach link [lsort -index 3 [lsort -real -index $axis $group_links]] {
        lappend slice $link
        incr taken [llength [lindex $link 2]]
        if {$cut < $chains_per_group && $taken >= round($cut * double($group_size) / $chains_per_group)} {
            set chain($chain_index) [walk_slice $slice]
            incr chain_index
            incr cut
            set slice {}
        }
    }
    set chain($chain_index) [walk_slice $slice]
    incr chain_index
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set output_master [$db findMaster sg13g2_and2_1]
set shared_ties   {}
for {set index 0} {$index < $scan_groups * $chains_per_group} {incr index} {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain($index) {
        connect_pin_to $flop SCD $previous
        set previous [pin_net $flop Q]
    }

    # The RTL ties scan_out low, so its tie cell and any buffer after it go. A
    # tie that placement shared with other outputs stays for them.
    set port [$block findBTerm "scan_out\[$index\]"]
    set net  [$port getNet]
    if {[llength [$net getBTerms]] > 1 && [$net getName] ne [$port getName]} {
        lappend shared_ties $net
        $port disconnect
        set net [odb::dbNet_create $block [$port getName]]
        if {$net eq "NULL"} {
            error "scan_stitch: another net is named [$port getName]"
        }
        $port connect $net
    }
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst     [$driver getInst]
        set upstream {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend upstream [$iterm getNet]
            }
        }
        if {[llength $upstream] > 1} {
            error "scan_stitch: scan_out\[$index\] is driven by the logic [$inst getName]"
        }
        odb::dbInst_destroy $inst
        if {$net ne [$port getNet]} {
            odb::dbNet_destroy $net
        }
        set upstream [lindex $upstream 0]
        if {$upstream eq "" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]] > 0} {
            break
        }
        set net $upstream
    }

    # Scan mode gates each chain output, so scan_out stays low in functional use
    set gate [odb::dbInst_create $block $output_master "scan_out_gate_$index"]
    connect_pin_to $gate A $previous
    connect_pin_to $gate B $scan_mode_net
    connect_pin_to $gate X [port_net "scan_out\[$index\]"]
    $gate setLocation {*}[[lindex $chain($index) end] getLocation]
    $gate setPlacementStatus PLACED
}

foreach net [lsort -unique $shared_ties] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set chain_spread 10
set lengths [lmap index [lsort -integer [array names chain]] {llength $chain($index)}]
set chain_wire 0.0
foreach index [array names chain] {
    set previous [lindex $chain($index) 0]
    foreach flop [lrange $chain($index) 1 end] {
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        set chain_wire [expr {$chain_wire + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set previous $flop
    }
}
set spread  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != [array size flop_unit]} {
    error "scan_stitch: chains hold $stitched flops of [array size flop_unit]"
}
if {$spread > $chain_spread} {
    error "scan_stitch: chain lengths $lengths differ by $spread, more than $chain_spread"
}
foreach index [array names chain] {
    set last [[lindex $chain($index) end] getName]
    if {[info exists second_stage($last)]} {
        error "scan_stitch: chain $index ends on the synchronizer stage $last"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file join $::flow(reports) scan_chains.rpt] w]
puts $report [format "%-8s %-6s %-8s %-40s %s" chain group length first last]
foreach index [lsort -integer [array names chain]] {
    puts $report [format "%-8d %-6d %-8d %-40s %s" $index [expr {$index / $chains_per_group}] \
        [llength $chain($index)] [string map {\\ {}} [[lindex $chain($index) 0] getName]] \
        [string map {\\ {}} [[lindex $chain($index) end] getName]]]
}
puts $report ""
puts $report [format "%-24s %s" "group sizes before" $sizes_before]
puts $report [format "%-24s %s" "group sizes after" $sizes_after]
puts $report [format "%-24s %d" "units" [array size unit_flops]]
puts $report [format "%-24s %d" "single flop units" [llength [lsearch -all [lmap unit [array names unit_flops] {llength $unit_flops($unit)}] 1]]]
puts $report [format "%-24s %d" "clock pins moved" $moved]
puts $report [format "%-24s %d" "synchronizers" [llength $first_stages]]
puts $report [format "%-24s %d" "length spread" $spread]
puts $report [format "%-24s %.0f" "chain wire um" $chain_wire]
close $report

set order [open [file join $::flow(results) scan_chains.tsv] w]
puts $order "chain\tposition\tinstance"
foreach index [lsort -integer [array names chain]] {
    set position 0
    foreach flop $chain($index) {
        puts $order "$index\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $order
puts "scan_stitch: [array size chain] chains of $lengths flops"
