# ==============================================================================
# measure_chains.tcl : scan chains traced through the netlist
# ==============================================================================

source [file join [file dirname [info script]] measure_common.tcl]

# The constraints run as Tcl at the global level and leave their own loop
# variables there, so the targets live in an array of their own.
set target(chains)           16
set target(chains_per_group) 4
set target(spread)           10

measure_load {shift} {typical}
set block [ord::get_db_block]

set spare_flops [measure_spares]
set header [list \
    "chains      scan_in to scan_out through the netlist, shift clock of every flop" \
    "database    [measure_source]" \
    {*}[measure_spare_lines]]

# ------------------------------------------------------------------------------
# Netlist walk
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Port behind a net, through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            return ""
        }
        set cell [get_cells [$driver getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return ""
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops whose SCD the net reaches, and scan_out ports, through buffers,
# inverters, delay cells and the output gate that scan_mode opens.
proc chain_loads {net} {
    set flops   {}
    set outputs {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SCD"} {
                    lappend flops $inst
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend pending {*}[output_nets $inst]
            } elseif {[string match *and2* [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
                        && [source_port [$other getNet]] eq "scan_mode"} {
                        lappend pending {*}[output_nets $inst]
                    }
                }
            }
        }
    }
    return [list $flops $outputs]
}

set faults  {}
set visited [dict create]
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or unconnected"
        set members($chain) {}
        set ending($chain)  none
        continue
    }
    set members($chain) {}
    set ending($chain)  none
    set nets [list [$port getNet]]
    while {1} {
        set flops   {}
        set outputs {}
        foreach net $nets {
            lassign [chain_loads $net] net_flops net_outputs
            lappend flops {*}$net_flops
            lappend outputs {*}$net_outputs
        }
        if {[llength $flops] > 1} {
            lappend faults "chain $chain forks after [llength $members($chain)] flops into [llength $flops] flops"
            break
        }
        if {[llength $flops] == 0} {
            if {[llength $outputs] == 1} {
                set ending($chain) [lindex $outputs 0]
                if {$ending($chain) ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends on $ending($chain)"
                }
            } else {
                lappend faults "chain $chain ends after [llength $members($chain)] flops on [llength $outputs] scan outputs"
            }
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $visited [plain_name $flop]]} {
            lappend faults "chain $chain meets [plain_name $flop] again, already on chain [dict get $visited [plain_name $flop]]"
            break
        }
        dict set visited [plain_name $flop] $chain
        lappend members($chain) $flop
        set nets [output_nets $flop]
    }
}

# ------------------------------------------------------------------------------
# Groups and lengths
# ------------------------------------------------------------------------------

set_mode shift
set lines $header
lappend lines "" [format "%-6s %-6s %-7s %-52s %s" chain group length first last]
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set groups {}
    foreach flop $members($chain) {
        set clocks [lmap item [get_property [get_pins [$flop getName]/CLK] clocks] {get_name $item}]
        if {[llength $clocks] == 1 && [regexp {^scan_clk_([0-9])$} [lindex $clocks 0] -> group]} {
            lappend groups $group
        } else {
            lappend groups "?"
        }
    }
    set groups [lsort -unique $groups]
    set expected [expr {$chain / $target(chains_per_group)}]
    if {[llength $members($chain)] > 0 && $groups ne [list $expected]} {
        lappend faults "chain $chain shifts on groups {$groups}, not group $expected"
    }
    set length [llength $members($chain)]
    lappend lengths $length
    set first [expr {$length ? [plain_name [lindex $members($chain) 0]] : "-"}]
    set last  [expr {$length ? [plain_name [lindex $members($chain) end]] : "-"}]
    lappend lines [format "%-6d %-6s %-7d %-52s %s" $chain [join $groups ,] $length $first $last]
}

set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $visited [plain_name $inst]]} {
        if {$unchained < 5} {
            lappend faults "[plain_name $inst] is on no chain"
        }
        incr unchained
    }
}
if {$unchained > 5} {
    lappend faults "[expr {$unchained - 5}] more flops are on no chain"
}

# Registers outside the scan flops must be the listed spare flops, which no
# chain may reach
set plain_registers 0
foreach pin [measure_all_register_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[is_scan_flop $inst]} {
        continue
    }
    if {[dict exists $spare_flops [plain_name $inst]]} {
        incr plain_registers
    } else {
        lappend faults "[plain_name $inst] is no scan flop and no listed spare"
    }
}
foreach name [dict keys $spare_flops] {
    if {[dict exists $visited $name]} {
        lappend faults "listed spare flop $name is on chain [dict get $visited $name]"
    }
}
if {[llength $measure(spare_faults)] > 0} {
    lappend faults "[llength $measure(spare_faults)] spare cells differ from the list"
}

# ------------------------------------------------------------------------------
# Record of the stitch
# ------------------------------------------------------------------------------

# The stitch's table is compared for information only; the netlist decides.
set record [file join $flow(results) scan_chains.tsv]
set differences 0
if {[file exists $record]} {
    set stream [open $record]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line "\t"] chain position name
        if {![dict exists $visited $name] || [dict get $visited $name] != $chain} {
            incr differences
        }
    }
    close $stream
    set record_note "[measure_path $record]: $differences flops placed otherwise than in the netlist"
} else {
    set record_note "[measure_path $record] is absent"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
lappend lines "" \
    [format "flops       %d on chains, %d on none" [dict size $visited] $unchained] \
    [format "spare flops %d listed, outside the chains and not counted above" $plain_registers] \
    [format "spread      %d flops (%d to %d), limit %d" $spread [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths] $target(spread)] \
    "record      $record_note"
if {$spread > $target(spread)} {
    lappend faults "lengths spread over $spread flops"
}
foreach fault $faults {
    lappend lines "fault       $fault"
}
set failed [expr {[llength $faults] > 0}]
lappend lines [expr {$failed ? "FAIL chains" : "PASS chains"}]
measure_write chains.rpt $lines
exit $failed
