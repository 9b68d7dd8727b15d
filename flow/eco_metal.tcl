# ==============================================================================
# eco_metal.tcl : spare pins rewired and routed in a scratch session
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] after_place.tcl]
source [file join [file dirname [info script]] eco_metal_common.tcl]

foreach variable {ECO_METAL_START ECO_METAL_SPARES ECO_METAL_CHANGES} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        flow_fail "$variable does not name a file"
    }
}
set start_file [file normalize $::env(ECO_METAL_START)]

# The released folder is never written: its files are the frozen start
if {[file normalize [file dirname $start_file]] eq [file normalize $flow(results)]} {
    flow_fail "the results folder $flow(results) holds the start database, so the change would overwrite the release"
}

set started [clock milliseconds]
set step_times {}
proc step_done {name} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    lappend ::step_times $name $seconds
    puts [format "flow: %s done at %.1f s" $name $seconds]
}

# The start is a DEF, since a routed database read back keeps the router's
# state and cannot be held net by net
if {[file extension $start_file] ne ".def"} {
    flow_fail "the start $start_file is no DEF"
}
foreach lef $flow(lefs) {
    read_lef $lef
}
set_thread_count $flow(threads)
read_def $start_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
step_done "read the start DEF"

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Every instance with its cell, place and orientation
proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Differences of two instance tables, one line each
proc place_changes {before after} {
    set changes {}
    dict for {name values} $before {
        if {![dict exists $after $name]} {
            lappend changes "removed $name ([lindex $values 0])"
            continue
        }
        lassign $values master x y orient
        lassign [dict get $after $name] new_master new_x new_y new_orient
        if {$master ne $new_master} {
            lappend changes "retyped $name from $master to $new_master"
        }
        if {$x != $new_x || $y != $new_y} {
            lappend changes [format "moved %s from (%.3f, %.3f) to (%.3f, %.3f)" $name \
                [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
                [expr {$new_x / double($::dbu)}] [expr {$new_y / double($::dbu)}]]
        }
        if {$orient ne $new_orient} {
            lappend changes "turned $name from $orient to $new_orient"
        }
    }
    dict for {name values} $after {
        if {![dict exists $before $name]} {
            lappend changes "added $name ([lindex $values 0])"
        }
    }
    return $changes
}

proc is_signal_pin {mterm} {
    return [expr {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF}}]
}

# Signal and clock nets with their pins, as sorted lists of INSTANCE/PIN and ports
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Size and length of each net's wire, which tell a rerouted net
proc net_wiring {} {
    set wiring [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wiring [$net getName] {0 0}
        } else {
            dict set wiring [$net getName] [list [$wire length] [$wire getLength]]
        }
    }
    return $wiring
}

proc pin_term {reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
        flow_fail "changes: '$reference' is no INSTANCE/PIN"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "changes: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![is_signal_pin [$iterm getMTerm]]} {
        flow_fail "changes: $name ([[$inst getMaster] getName]) has no signal pin $pin"
    }
    return $iterm
}

proc term_net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------

if {[catch {check_spares $::env(ECO_METAL_SPARES)} message]} {
    flow_fail "the start database differs from its spare list: $message"
}
lassign [read_spare_list $::env(ECO_METAL_SPARES)] spare_cells unloaded_before

# Island origins, which the rewritten list keeps
set islands {}
set stream [open $::env(ECO_METAL_SPARES)]
while {[gets $stream line] >= 0} {
    if {[regexp {^island\s+(\S+)\s+-\s+-\s+([0-9.]+)\s+([0-9.]+)\s} $line -> island x y]} {
        lappend islands $island [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
close $stream

proc listed_pin {name pin} {
    foreach item [lindex [dict get $::spare_cells $name] 5] {
        if {[regexp {^([^=]+)=(.+)$} $item -> listed_pin net] && $listed_pin eq $pin} {
            return $net
        }
    }
    flow_fail "the spare list gives no pin $pin of $name"
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# One change a line, with # starting a comment:
#   net NAME                  a new net
#   connect INSTANCE/PIN NET  a spare's pin: an input leaves its tie, an output must be open
#   move INSTANCE/PIN NET     an input pin of the design goes to another net
#   on INSTANCE/PIN NET       the pin sits on NET before the change
#   chain NET PORT            NET reaches output PORT through buffers and delay cells alone
# The last two hold the tool-made names to the function that the change
# needs, so that a list written on another layout stops here.
set new_nets {}
set expectations {}
set edits {}
set used_pins [dict create]
set stream [open $::env(ECO_METAL_CHANGES)]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
        continue
    }
    set where "changes line $line_number"
    lassign $words verb first second
    switch -- $verb {
        net {
            if {[llength $words] != 2} {
                flow_fail "$where: net takes one name"
            }
            if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
                flow_fail "$where: net $first exists already"
            }
            lappend new_nets $first
        }
        on -
        chain {
            if {[llength $words] != 3} {
                flow_fail "$where: $verb takes two names"
            }
            lappend expectations [list $verb $first $second $where]
        }
        connect -
        move {
            if {[llength $words] != 3} {
                flow_fail "$where: $verb takes INSTANCE/PIN and a net"
            }
            if {[dict exists $used_pins $first]} {
                flow_fail "$where: $first is changed twice"
            }
            dict set used_pins $first 1
            set iterm [pin_term $first]
            set name [[$iterm getInst] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$block findNet $second] eq "NULL" && $second ni $new_nets} {
                flow_fail "$where: no net $second, and none is declared before this line"
            }
            if {$verb eq "connect"} {
                if {![dict exists $spare_cells $name]} {
                    flow_fail "$where: $name is no listed spare, so its pins are not free"
                }
                set master [lindex [dict get $spare_cells $name] 1]
                if {[string match *tie* $master]} {
                    flow_fail "$where: $name is a tie cell, which stays with its island"
                }
                set listed [listed_pin $name $pin]
                if {[$iterm isOutputSignal] && $listed ne "-"} {
                    flow_fail "$where: output $first is listed on $listed, not open"
                }

                # A spare that an earlier change put to use is design logic
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [listed_pin $name [[$output getMTerm] getName]] ne "-"} {
                        flow_fail "$where: $name drives [listed_pin $name [[$output getMTerm] getName]], so an earlier change uses it"
                    }
                }
            } else {
                if {[dict exists $spare_cells $name]} {
                    flow_fail "$where: $name is a spare, so its pins are connected, not moved"
                }
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    flow_fail "$where: only a connected input pin can move, and $first is not one"
                }
            }
            lappend edits [list $verb $iterm $first $second]
        }
        default {
            flow_fail "$where: unknown change '$verb'"
        }
    }
}
close $stream
if {[llength $edits] == 0} {
    flow_fail "changes: $::env(ECO_METAL_CHANGES) changes no pin"
}

# ------------------------------------------------------------------------------
# Function of the named nets
# ------------------------------------------------------------------------------

set function_faults {}
foreach expectation $expectations {
    lassign $expectation verb first second where
    if {$verb eq "on"} {
        set found [term_net_name [pin_term $first]]
        if {$found ne $second} {
            lappend function_faults "$where: $first sits on $found, not on $second"
        }
        continue
    }
    if {[$block findNet $first] eq "NULL"} {
        lappend function_faults "$where: no net $first"
        continue
    }
    set reached [chain_ports [$block findNet $first]]
    if {$second ni $reached} {
        lappend function_faults "$where: $first reaches [expr {[llength $reached] ? [join $reached {, }] : {no port}}] through buffers, not $second"
    }
}
if {[llength $function_faults] > 0} {
    foreach fault $function_faults {
        puts "eco-metal: $fault"
    }
    flow_fail "the named nets do not have the function that the change list expects: [llength $function_faults] faults"
}
step_done "[llength $expectations] function checks of the named nets"

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

set places_before [instance_places]
set pins_before   [net_pins]

# The pins that every net must hold after the edits
set pins_expected $pins_before
foreach name $new_nets {
    dict set pins_expected $name {}
}
foreach edit $edits {
    lassign $edit verb iterm reference target
    set old [term_net_name $iterm]
    if {$old ne "-"} {
        set members [dict get $pins_expected $old]
        dict set pins_expected $old [lsearch -all -inline -not -exact $members $reference]
    }
    dict set pins_expected $target [lsort [concat [dict get $pins_expected $target] [list $reference]]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

foreach name $new_nets {
    odb::dbNet_create $block $name
}

set used_spares {}
foreach edit $edits {
    lassign $edit verb iterm reference target
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [$block findNet $target]
    if {$verb eq "connect"} {
        lappend used_spares [[$iterm getInst] getName]
    }
}
set used_spares [lsort -unique $used_spares]

# A bad case spoils the design here, so that the checks below must catch it
if {[info exists ::env(ECO_METAL_CASE)] && $::env(ECO_METAL_CASE) ne ""} {
    puts "flow: bad case $::env(ECO_METAL_CASE)"
    source $::env(ECO_METAL_CASE)
}

# ------------------------------------------------------------------------------
# Checks of the edits
# ------------------------------------------------------------------------------

# Cells, places and orientations stay as they started
fail_on [place_changes $places_before [instance_places]] "the change moved, added, removed or retyped cells"

# Every spare keeps its cell, place and orientation, and those outside the
# change keep their pins too, in the list rewritten from the design
set spare_list [file join $flow(results) spares.tsv]
write_spare_list $spare_list $islands
lassign [read_spare_list $spare_list] spares_after unloaded_after
set spare_changes {}
dict for {name entry} $spare_cells {
    if {![dict exists $spares_after $name]} {
        lappend spare_changes "spare $name is missing"
    } elseif {$name in $used_spares} {
        if {[lrange [dict get $spares_after $name] 0 4] ne [lrange $entry 0 4]} {
            lappend spare_changes "spare $name is [lrange [dict get $spares_after $name] 0 4], listed as [lrange $entry 0 4]"
        }
    } elseif {[dict get $spares_after $name] ne $entry} {
        lappend spare_changes "spare $name is [dict get $spares_after $name], listed as $entry"
    }
}
dict for {name entry} $spares_after {
    if {![dict exists $spare_cells $name]} {
        lappend spare_changes "spare $name is new"
    }
}
fail_on $spare_changes "spares differ from the start's list"
set unloaded_new [lmap name $unloaded_after {expr {$name in $unloaded_before ? [continue] : $name}}]

# Every net holds exactly the pins that the list gives it
set pins_after [net_pins]
set touched {}
set net_faults {}
dict for {name pins} $pins_expected {
    if {![dict exists $pins_after $name]} {
        lappend net_faults "net $name is missing"
    } elseif {[dict get $pins_after $name] ne $pins} {
        lappend net_faults "net $name holds [dict get $pins_after $name], expected $pins"
    }
}
dict for {name pins} $pins_after {
    if {![dict exists $pins_expected $name]} {
        lappend net_faults "net $name is new and not declared"
    } elseif {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
fail_on $net_faults "the nets differ from the change list"
set touched [lsort $touched]

# One driver on each touched net that has loads, and none left floating
set drive_faults {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend drive_faults "net $name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend drive_faults "net $name has $loads loads and no driver"
    } elseif {$name in $new_nets && ($drivers == 0 || $loads == 0)} {
        lappend drive_faults "new net $name has $drivers drivers and $loads loads"
    }
}
fail_on $drive_faults "the change leaves badly driven nets"
step_done "[llength $edits] pin changes on [llength $touched] nets"

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The router moves neighbours and clock trunks of a routed net whatever their
# wire type, so every net outside the change becomes special, with its shapes
# as special wiring, and only the touched nets are routed.
set start_layers [dict create]
foreach name $touched {
    set net [$block findNet $name]
    dict set start_layers $name [wire_layers $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    incr held_shapes [hold_net $net]
    incr held
}
step_done "$held nets held with $held_shapes special shapes"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

lassign [split $flow(signal_layers) -] bottom_layer
set top_layer $eco_metal(top_layer)
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -verbose
step_done "global routing"

set drc_report [file join $flow(reports) eco_metal_drc.rpt]
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
step_done "detailed routing"

fail_on [place_changes $places_before [instance_places]] "routing moved, added or removed cells"
set violations [router_violations $drc_report]

set unrouted {}
set routed_layers [dict create]
set touched_length 0
foreach name $touched {
    set net [$block findNet $name]
    dict set routed_layers $name [wire_layers $net]
    if {[$net getWire] ne "NULL"} {
        set touched_length [expr {$touched_length + [[$net getWire] getLength]}]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
set above {}
dict for {name layers} $routed_layers {
    foreach layer $layers {
        if {[layer_above $layer $top_layer]} {
            lappend above "$name on $layer"
        }
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The scratch DEF holds the touched nets' wiring, which the splice takes.
# The held nets' special wiring is dropped first, because the router's
# patches do not fit a special wire's path (ODB-0465).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched} {
        continue
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def [file join $flow(results) eco_metal_scratch.def]
set stream [open [file join $flow(results) eco_metal_nets.txt] w]
puts $stream "# Nets of the change, written by flow/eco_metal.tcl"
foreach name $touched {
    puts $stream [format "%-9s %-40s %-5s start %s routed %s" touched $name \
        [expr {$name in $new_nets ? "new" : "old"}] \
        [expr {[llength [dict get $start_layers $name]] ? [join [dict get $start_layers $name] ,] : "-"}] \
        [expr {[llength [dict get $routed_layers $name]] ? [join [dict get $routed_layers $name] ,] : "-"}]]
}
foreach name $used_spares {
    puts $stream [format "%-9s %s" spare $name]
}
close $stream
step_done "written"

set path [file join $flow(reports) eco_metal.rpt]
set stream [open $path w]
puts $stream [format "%-24s %s" start $start_file]
puts $stream [format "%-24s %s" spares [file normalize $::env(ECO_METAL_SPARES)]]
puts $stream [format "%-24s %s" changes [file normalize $::env(ECO_METAL_CHANGES)]]
puts $stream ""
puts $stream [format "%-24s %d" function_checks [llength $expectations]]
puts $stream [format "%-24s %d" pin_changes [llength $edits]]
puts $stream [format "%-24s %d" spares_used [llength $used_spares]]
puts $stream [format "%-24s %d" nets_created [llength $new_nets]]
puts $stream [format "%-24s %d" nets_touched [llength $touched]]
puts $stream [format "%-24s %d" nets_held [expr {$held}]]
puts $stream [format "%-24s %s" top_layer $top_layer]
puts $stream [format "%-24s %.1f" touched_length_um [expr {$touched_length / double($dbu)}]]
puts $stream [format "%-24s %d" router_violations $violations]
puts $stream [format "%-24s %d" above_top_layer [llength $above]]
puts $stream [format "%-24s %d" unrouted [llength $unrouted]]
puts $stream [format "%-24s %s" cells_left_unloaded [expr {[llength $unloaded_new] ? $unloaded_new : "none"}]]
puts $stream ""
puts $stream "spares used"
foreach name $used_spares {
    lassign [dict get $spare_cells $name] island master
    puts $stream [format "  %-40s %-16s %s" $name $master [lindex [dict get $spares_after $name] 5]]
}
puts $stream "nets touched, layers before and after"
foreach name $touched {
    puts $stream [format "  %-40s %-40s %s" $name [join [dict get $start_layers $name] ,] [join [dict get $routed_layers $name] ,]]
}
puts $stream ""
puts $stream "step times, seconds from the start"
foreach {name seconds} $step_times {
    puts $stream [format "  %-48s %6.1f" $name $seconds]
}
close $stream
puts "flow: report $path"

if {$violations > 0} {
    flow_fail "the change left $violations router violations, listed in $drc_report"
}
if {[llength $unrouted] > 0} {
    flow_fail "touched nets without wires: [join $unrouted {, }]"
}
if {[llength $above] > 0} {
    flow_fail "wires above $top_layer: [join $above {, }]"
}
