# ==============================================================================
# scan_chains.tcl : trace scan chains and write simulation tables
# ==============================================================================

if {[llength $argv] ni {5 6}} {
    puts stderr "usage: tclsh tests/scan_chains.tcl NETLIST CHAINS_TSV CHAINS_REPORT LIBERTY OUTPUT_DIR \[SPARES_TSV\]"
    exit 2
}
lassign $argv netlist_path tsv_path report_path liberty_path output_dir spares_path

source [file join [file dirname [info script]] .. flow read_spares.tcl]

set top_module      knapweed_dsr
set chain_count     16
set chains_in_group 4
set output_pins     {X Y Q Q_N GCLK L_HI L_LO}

set failures 0

proc result {item passed detail} {
    puts [format "%-4s %-9s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc fatal {message} {
    puts "FAIL trace     $message"
    puts "scan-chains: FAIL"
    exit 1
}

proc plain {name} {
    return [string trimleft $name "\\"]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {![file readable $netlist_path]} {
    fatal "no netlist at $netlist_path"
}
set handle [open $netlist_path]
set text [read $handle]
close $handle

if {![regexp -indices "\\mmodule\\s+$top_module\\M" $text module_start]} {
    fatal "no module $top_module in $netlist_path"
}
set body_start [expr {[string first ";" $text [lindex $module_start 1]] + 1}]
set body_end   [string first "endmodule" $text $body_start]
if {$body_start == 0 || $body_end < 0} {
    fatal "module $top_module has no body"
}
set body [string range $text $body_start [expr {$body_end - 1}]]

# Each connection becomes a pin and net pair. An escaped name runs to the
# next white space, so it keeps its backslash and loses the trailing blank.
set pin_pattern {\.(\w+)\(([^()]*)\)[\s,]*}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$} $statement -> msb lsb port]} {
        if {$msb eq ""} {
            set input_port($port) 1
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                set input_port($port\[$bit\]) 1
            }
        }
    }
    if {$statement eq "" || [regexp {^(input|output|inout|wire|supply0|supply1)\M} $statement]} {
        continue
    }
    if {[string match "assign*" $statement]} {
        fatal "assign statements are not traced: [string range $statement 0 60]"
    }
    set open  [string first "(" $statement]
    set close [string last ")" $statement]
    set head  [string range $statement 0 [expr {$open - 1}]]
    regsub -all $pin_pattern [string range $statement [expr {$open + 1}] [expr {$close - 1}]] { {\1} {\2} } connections
    if {$open < 0 || [catch {llength $head} words] || $words != 2 || [string first "(" $connections] >= 0 ||
        [catch {llength $connections} count] || $count % 2 != 0} {
        fatal "unparsed statement: [string range $statement 0 60]"
    }
    lassign [string map {\\ \\\\} $head] master instance
    set master_of($instance) $master
    if {[string match RM_* $master]} {
        lappend macros $instance
        continue
    }
    foreach {pin net} $connections {
        set net [string trim $net]
        if {$net eq "" || [string index $net 0] eq "\{"} {
            continue
        }
        set net_of($instance,$pin) $net
        if {[lsearch -exact $output_pins $pin] >= 0} {
            set driver_of($net) [list $instance $pin]
        } else {
            lappend loads_of($net) [list $instance $pin]
        }
    }
}
puts "scan-chains: [array size master_of] instances read from $netlist_path"

proc is_scan_flop {instance} {
    return [regexp {^sg13g2_sdf} $::master_of($instance)]
}

proc cell_kind {instance} {
    set master $::master_of($instance)
    switch -regexp -- $master {
        {^sg13g2_(buf|dlygate)} { return buffer }
        {^sg13g2_inv_}          { return inverter }
        {^sg13g2_and2_}         { return and }
        {^sg13g2_mux2_}         { return mux }
        {^sg13g2_slgcp_}        { return clock_gate }
        {^sg13g2_sdf}           { return flop }
    }
    return other
}

proc loads {net} {
    if {[info exists ::loads_of($net)]} {
        return $::loads_of($net)
    }
    return {}
}

# Port or net that drives a net through buffers and inverters
proc source_of {net} {
    set parity 0
    while {[info exists ::driver_of($net)]} {
        set instance [lindex $::driver_of($net) 0]
        switch [cell_kind $instance] {
            buffer   { set net $::net_of($instance,A) }
            inverter { set net $::net_of($instance,A); set parity [expr {!$parity}] }
            default  { break }
        }
    }
    return [list $net $parity]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters to the scan inputs and chain
# output gates that it reaches. Functional loads are passed over.
proc chain_successors {net parity} {
    set found {}
    foreach load [loads $net] {
        lassign $load instance pin
        switch [cell_kind $instance] {
            buffer {
                lappend found {*}[chain_successors $::net_of($instance,X) $parity]
            }
            inverter {
                lappend found {*}[chain_successors $::net_of($instance,Y) [expr {!$parity}]]
            }
            flop {
                if {$pin eq "SCD"} {
                    lappend found [list flop $instance $parity]
                }
            }
            and {
                set output [output_port $::net_of($instance,X)]
                if {$output ne ""} {
                    lassign $output port port_parity
                    lappend found [list port $port [expr {$parity ^ $port_parity}] $instance $pin]
                }
            }
        }
    }
    return $found
}

proc output_port {net} {
    set parity 0
    while {![regexp {^scan_out\[\d+\]$} $net]} {
        set next {}
        foreach load [loads $net] {
            lassign $load instance pin
            switch [cell_kind $instance] {
                buffer   { lappend next [list $::net_of($instance,X) 0] }
                inverter { lappend next [list $::net_of($instance,Y) 1] }
            }
        }
        if {[llength $next] != 1 || [llength [loads $net]] != 1} {
            return ""
        }
        lassign [lindex $next 0] net inverted
        set parity [expr {$parity ^ $inverted}]
    }
    return [list $net $parity]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net    "scan_in\[$chain\]"
    set parity 0
    set flops  {}
    set inverted_in {}
    while 1 {
        set next [chain_successors $net $parity]
        if {[llength $next] != 1} {
            set after [expr {[llength $flops] ? [plain [lindex $flops end]] : "scan_in\[$chain\]"}]
            fatal "chain $chain has [llength $next] successors after $after"
        }
        lassign [lindex $next 0] kind name parity gate gate_pin
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                fatal "chain $chain ends on $name"
            }
            set other [expr {$gate_pin eq "A" ? "B" : "A"}]
            if {[source_of $::net_of($gate,$other)] ne [list scan_mode 0]} {
                fatal "the output gate [plain $gate] of chain $chain is not enabled by scan_mode"
            }
            break
        }
        if {[info exists chain_of($name)]} {
            fatal "[plain $name] is reached twice, from chains $chain_of($name) and $chain"
        }
        set chain_of($name) $chain
        lappend flops $name
        lappend inverted_in $parity
        set net $::net_of($name,Q)
    }
    set traced($chain)      $flops
    set parity_in($chain)   $inverted_in
    set parity_tail($chain) $parity
}

set unchained {}
foreach instance [array names master_of] {
    if {[is_scan_flop $instance] && ![info exists chain_of($instance)]} {
        lappend unchained [plain $instance]
    }
}
set lengths [lmap chain [lsort -integer [array names traced]] {llength $traced($chain)}]
result trace 1 "$chain_count chains from scan_in to scan_out, lengths $lengths"
result coverage [expr {[llength $unchained] == 0}] \
    "[array size chain_of] scan flops on chains, [llength $unchained] outside[expr {[llength $unchained] ? ", first [lindex [lsort $unchained] 0]" : ""}]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare flops of the island step's list stand outside the chains with
# their clock tied, and they are the only flops that are no scan flops.
if {[catch {spare_list_read $spares_path} spare_cells]} {
    fatal "spare list: $spare_cells"
}
set spare_flops [spare_list_flops $spare_cells]
set spare_faults {}
foreach name [dict keys $spare_cells] {
    if {![info exists master_of($name)]} {
        lappend spare_faults "$name missing"
    } elseif {$master_of($name) ne [dict get $spare_cells $name master]} {
        lappend spare_faults "$name is $master_of($name)"
    }
}
foreach instance [array names master_of] {
    set name [plain $instance]
    if {[string match spare_* $name] && ![dict exists $spare_cells $name]} {
        lappend spare_faults "$name unlisted"
    }
    if {[regexp {^sg13g2_df} $master_of($instance)] && $name ni $spare_flops} {
        lappend spare_faults "$name is no scan flop"
    }
}
set spare_flops_found 0
foreach name $spare_flops {
    if {![info exists master_of($name)]} {
        continue
    }
    set clock [expr {[info exists net_of($name,CLK)] ? $net_of($name,CLK) : ""}]
    if {$clock eq "" || ![info exists driver_of($clock)]
        || ![regexp {^sg13g2_tie} $master_of([lindex $driver_of($clock) 0])]} {
        lappend spare_faults "$name has no tied clock"
    } elseif {[info exists chain_of($name)]} {
        lappend spare_faults "$name is on chain $chain_of($name)"
    } else {
        incr spare_flops_found
    }
}
result spares [expr {[llength $spare_faults] == 0}] \
    "[dict size $spare_cells] listed spare cells, $spare_flops_found of [llength $spare_flops] listed spare flops found off the chains with their clock tied[expr {[llength $spare_faults] ? ", not [lindex $spare_faults 0] and [expr {[llength $spare_faults] - 1}] more" : ""}]"

# ------------------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------------------

# Group of a mode clock mux: A0 takes core_clk or fabric_clk, and A1 takes
# scan_clk[0] or a shift mux whose A1 is scan_clk[g].
proc mux_group {mux} {
    set functional [lindex [source_of $::net_of($mux,A0)] 0]
    set test       [lindex [source_of $::net_of($mux,A1)] 0]
    if {$functional eq "fabric_clk" && $test eq "scan_clk\[0\]"} {
        return 0
    }
    if {$functional ne "core_clk"} {
        return ""
    }
    if {$test eq "scan_clk\[0\]"} {
        return 0
    }
    if {![info exists ::driver_of($test)]} {
        return ""
    }
    set shift [lindex $::driver_of($test) 0]
    if {[cell_kind $shift] ne "mux" || [lindex [source_of $::net_of($shift,A0)] 0] ne "scan_clk\[0\]"} {
        return ""
    }
    if {![regexp {^scan_clk\[([1-3])\]$} [lindex [source_of $::net_of($shift,A1)] 0] -> group]} {
        return ""
    }
    return $group
}

# Clock gates between the group mux and a flop, nearest first
proc clock_path {flop} {
    set net    $::net_of($flop,CLK)
    set gates  {}
    set parity 0
    while {[info exists ::driver_of($net)]} {
        set instance [lindex $::driver_of($net) 0]
        switch [cell_kind $instance] {
            buffer     { set net $::net_of($instance,A) }
            inverter   { set net $::net_of($instance,A); set parity [expr {!$parity}] }
            clock_gate { lappend gates $instance; set net $::net_of($instance,CLK) }
            mux        { return [list [mux_group $instance] $gates $parity] }
            default    { return [list "" $gates $parity] }
        }
    }
    return [list "" $gates $parity]
}

set misplaced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach flop $traced($chain) {
        lassign [clock_path $flop] group gates inverted
        set gates_of($flop) $gates
        if {$group eq "" || $inverted || $group != $chain / $chains_in_group} {
            lappend misplaced "[plain $flop] (chain $chain, group [expr {$group eq "" ? "none" : $group}][expr {$inverted ? ", falling edge" : ""}])"
        }
    }
}
result groups [expr {[llength $misplaced] == 0}] \
    "[expr {[array size chain_of] - [llength $misplaced]}] flops on the rising edge of their chain's group clock[expr {[llength $misplaced] ? ", not [lindex $misplaced 0] and [expr {[llength $misplaced] - 1}] more" : ""}]"

# ------------------------------------------------------------------------------
# Comparison with the stitch files
# ------------------------------------------------------------------------------

set listed_ok [file readable $tsv_path]
if {$listed_ok} {
    set handle [open $tsv_path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
        set listed_ok 0
    }
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\d+)\t(\d+)\t(\S+)$} $line -> chain position instance]} {
            set listed_ok 0
            break
        }
        if {$position != ([info exists listed($chain)] ? [llength $listed($chain)] : 0)} {
            set listed_ok 0
            break
        }
        lappend listed($chain) $instance
    }
}
set order_faults {}
if {$listed_ok} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set names [lmap flop $traced($chain) {plain $flop}]
        set file_names [expr {[info exists listed($chain)] ? $listed($chain) : {}}]
        for {set position 0} {$position < max([llength $names], [llength $file_names])} {incr position} {
            if {[lindex $names $position] ne [lindex $file_names $position]} {
                lappend order_faults "chain $chain position $position"
                break
            }
        }
    }
    if {[llength [array names listed]] != $chain_count} {
        lappend order_faults "[llength [array names listed]] chains listed"
    }
}

set reported_ok [file readable $report_path]
set length_faults {}
if {$reported_ok} {
    set handle [open $report_path]
    set lines [split [read $handle] "\n"]
    close $handle
    if {![regexp {^chain\s+group\s+length\s+first\s+last$} [string trim [lindex $lines 0]]]} {
        set reported_ok 0
    }
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} {
            break
        }
        if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} [string trim $line] -> chain group length first last]} {
            set reported_ok 0
            break
        }
        set reported($chain) [list $group $length $first $last]
    }
}
if {$reported_ok} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set names [lmap flop $traced($chain) {plain $flop}]
        set expected [list [expr {$chain / $chains_in_group}] [llength $names] [lindex $names 0] [lindex $names end]]
        if {![info exists reported($chain)]} {
            lappend length_faults "chain $chain missing"
        } elseif {$reported($chain) ne $expected} {
            lappend length_faults "chain $chain reported [lindex $reported($chain) 1], traced [llength $names]"
        }
    }
}

if {!$reported_ok} {
    result lengths 0 "no readable chain table in $report_path"
} else {
    result lengths [expr {[llength $length_faults] == 0}] \
        "[expr {$chain_count - [llength $length_faults]}] of $chain_count chains agree with [file tail $report_path] in group, length, first and last flop[expr {[llength $length_faults] ? ", not [join $length_faults {; }]" : ""}]"
}
if {!$listed_ok} {
    result order 0 "no readable chain order in $tsv_path"
} else {
    result order [expr {[llength $order_faults] == 0}] \
        "[expr {$chain_count - [llength $order_faults]}] of $chain_count chains agree with [file tail $tsv_path] flop by flop[expr {[llength $order_faults] ? ", first difference at [join $order_faults {; }]" : ""}]"
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result spread [expr {$spread <= 10}] "traced lengths differ by $spread flops"

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

# Random loads seldom open the clock gates, whose enables decode a few state
# and stall flops. A search over each enable cone finds the chain and input
# values that open the gates, for the bench to set in its capture loads.

if {![file readable $liberty_path]} {
    fatal "no Liberty file at $liberty_path"
}
set handle [open $liberty_path]
set cell ""
set pin  ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && ![regexp {^IQN?$|int_} $function]} {
        set function_of($cell,$pin) $function
    }
}
close $handle

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop $traced($chain) {
        set position_of($flop) [list $chain $position]
        incr position
    }
}

# Values of the inputs in the capture mode. Other inputs are set by the
# bench, and scan_in and undriven nets count as unknown.
set capture_inputs [dict create scan_en 0 scan_mode 1 core_rst_n 1 fabric_rst_n 1 core_clk 0 fabric_clk 0]
foreach group {0 1 2 3} {
    dict set capture_inputs "scan_clk\[$group\]" 0
}

proc control {name} {
    if {![info exists ::control_of($name)]} {
        set id [array size ::control_of]
        set ::control_of($name) $id
        set ::control_name($id) $name
        set ::control($id) 0
    }
    return $::control_of($name)
}

# Writes the evaluation line of a net after those of its inputs and returns
# the chain flops and input ports that the net depends on. A net that
# depends on more than wide_cone of them counts as unknown, which keeps the
# datapath cones out of the search.
set wide_cone 128

proc visit {net} {
    if {[info exists ::index_of($net)]} {
        return $::controls_under($net)
    }
    set id [array size ::index_of]
    set ::index_of($net) $id
    set controls {}
    set inputs   {}
    set unknown  "set n($id) \[expr {int(rand() * 2)}\]"
    if {[regexp {^1'b([01])$} $net -> bit]} {
        set line "set n($id) $bit"
    } elseif {![info exists ::driver_of($net)]} {
        if {[dict exists $::capture_inputs $net]} {
            set line "set n($id) [dict get $::capture_inputs $net]"
        } elseif {[info exists ::input_port($net)] && ![string match scan_in* $net]} {
            set controls [control $net]
            set line "set n($id) \$control($controls)"
        } else {
            set line $unknown
        }
    } else {
        lassign $::driver_of($net) instance pin
        set master $::master_of($instance)
        if {[is_scan_flop $instance] && [info exists ::position_of($instance)]} {
            set controls [control $instance]
            if {$pin eq "Q_N"} {
                set line "set n($id) \[expr {!\$control($controls)}\]"
            } else {
                set line "set n($id) \$control($controls)"
            }
        } elseif {[info exists ::function_of($master,$pin)]} {
            set expression ""
            foreach token [regexp -all -inline {\w+|[!*+^()]} $::function_of($master,$pin)] {
                switch -regexp -- $token {
                    {^\*$}    { append expression "&" }
                    {^\+$}    { append expression "|" }
                    {^[01]$}  { append expression $token }
                    {^\w+$}   {
                        if {![info exists ::net_of($instance,$token)]} {
                            fatal "[plain $instance] has no connection on $token"
                        }
                        set input $::net_of($instance,$token)
                        lappend controls {*}[visit $input]
                        lappend inputs $input
                        append expression "\$n($::index_of($input))"
                    }
                    default   { append expression $token }
                }
            }
            set line "set n($id) \[expr {$expression}\]"
            set controls [lsort -unique -integer $controls]
            if {[llength $controls] > $::wide_cone} {
                set line     $unknown
                set controls {}
                set inputs   {}
            }
        } else {
            set line $unknown
        }
    }
    set ::controls_under($net) $controls
    set ::inputs_of($net)      $inputs
    set ::line_of($net)        $line
    return $controls
}

# Change of a flop in the capture, D against Q
proc change_of {flop} {
    set net "change $flop"
    if {![info exists ::index_of($net)]} {
        set data   $::net_of($flop,D)
        set output $::net_of($flop,Q)
        set controls [lsort -unique -integer [concat [visit $data] [visit $output]]]
        set id [array size ::index_of]
        set ::index_of($net)      $id
        set ::controls_under($net) $controls
        set ::inputs_of($net)      [list $data $output]
        set ::line_of($net)        "set n($id) \[expr {\$n($::index_of($data)) ^ \$n($::index_of($output))}\]"
    }
    return $net
}

# Evaluation of the cones of the given nets, inputs first
proc define_evaluation {nets} {
    set lines {}
    set done  [dict create]
    set stack {}
    foreach net $nets {
        lappend stack [list $net 0]
    }
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net expanded
        set stack [lrange $stack 0 end-1]
        if {[dict exists $done $net]} {
            continue
        }
        if {$expanded} {
            dict set done $net 1
            lappend lines $::line_of($net)
            continue
        }
        lappend stack [list $net 1]
        foreach input $::inputs_of($net) {
            if {![dict exists $done $input]} {
                lappend stack [list $input 0]
            }
        }
    }
    proc evaluate {} "global n control\n[join $lines "\n"]"
}

proc open_targets {targets} {
    evaluate
    return [lmap target $targets {expr {$::n($::index_of($target)) ? $target : [continue]}}]
}

proc random_order {first second} {
    return [expr {rand() < 0.5 ? -1 : 1}]
}

# Random values on the controls of the targets, then the held ones
proc randomize {targets held} {
    foreach target $targets {
        foreach id $::controls_under($target) {
            set ::control($id) [expr {int(rand() * 2)}]
        }
    }
    foreach pair $held {
        lassign $pair id value
        set ::control($id) $value
    }
}

# Local search from a random start: flip the control of an unmet target that
# meets the most targets, or now and then a random one to leave a dead end
proc search {targets steps} {
    define_evaluation $targets
    randomize $targets {}
    set met [open_targets $targets]
    for {set step 0} {$step < $steps && [llength $met] < [llength $targets]} {incr step} {
        set unmet      [lmap target $targets {expr {$target in $met ? [continue] : $target}}]
        set candidates $::controls_under([lindex $unmet [expr {int(rand() * [llength $unmet])}]])
        if {[llength $candidates] > 12} {
            set candidates [lrange [lsort -command random_order $candidates] 0 11]
        }
        set flip       [lindex $candidates [expr {int(rand() * [llength $candidates])}]]
        if {rand() > 0.2} {
            set best -1
            foreach candidate $candidates {
                set ::control($candidate) [expr {!$::control($candidate)}]
                set score [llength [open_targets $targets]]
                set ::control($candidate) [expr {!$::control($candidate)}]
                if {$score > $best} {
                    set best $score
                    set flip $candidate
                }
            }
        }
        set ::control($flip) [expr {!$::control($flip)}]
        set met [open_targets $targets]
    }
    return $met
}

# Frees each control that no sample shows to unmeet a met target, so that
# the rest of the load stays random, and returns the held control values
proc settle {met samples} {
    set cone {}
    foreach target $met {
        lappend cone {*}$::controls_under($target)
    }
    set cone   [lsort -unique -integer $cone]
    set chosen [array get ::control]
    set free   {}
    foreach candidate $cone {
        set trial [linsert $free end $candidate]
        set keeps 1
        for {set sample 0} {$sample < $samples && $keeps} {incr sample} {
            array set ::control $chosen
            foreach id $trial {
                set ::control($id) [expr {int(rand() * 2)}]
            }
            set keeps [expr {[llength [open_targets $met]] == [llength $met]}]
        }
        if {$keeps} {
            lappend free $candidate
        }
    }
    array set ::control $chosen
    return [lmap id $cone {expr {$id in $free ? [continue] : [list $id $::control($id)]}}]
}

# Merges held values into a load set unless one of them conflicts
proc merge {load_set held} {
    set values [dict create {*}[concat {*}$load_set]]
    foreach pair $held {
        lassign $pair id value
        if {[dict exists $values $id] && [dict get $values $id] != $value} {
            return ""
        }
        dict set values $id $value
    }
    return [lsort -integer -index 0 [lmap {id value} $values {list $id $value}]]
}

expr {srand(1)}

# Gate enables first, in as few load sets as the search finds
foreach instance [lsort [array names master_of]] {
    if {[cell_kind $instance] eq "clock_gate"} {
        dict lappend gates_on $net_of($instance,GATE) $instance
        visit $net_of($instance,GATE)
    }
}
set remaining [lmap net [dict keys $gates_on] {expr {[llength $controls_under($net)] ? $net : [continue]}}]
set fixed     [lmap net [dict keys $gates_on] {expr {[llength $controls_under($net)] ? [continue] : $net}}]
set gate_sets {}
while {[llength $remaining] > 0} {
    set opened [search $remaining 2000]
    if {[llength $opened] == 0} {
        break
    }
    lappend gate_sets [settle $opened 32]
    set remaining [lmap net $remaining {expr {$net in $opened ? [continue] : $net}}]
}
puts "scan-chains: [llength [concat {*}[dict values $gates_on]]] clock gates on [dict size $gates_on] enables,\
opened by [llength $gate_sets] load sets"
foreach net [concat $remaining $fixed] {
    puts "scan-chains: enable [plain $net] of [join [lmap gate [dict get $gates_on $net] {plain $gate}] {, }] is not opened from the chains"
}

# Flops that hold their value under a load condition (register writes,
# buffer entries, counters) seldom change on a random load. Each of them
# gets a search for a change with its gates open, and the held values join
# the first load set that they agree with.
set load_limit 8
set load_sets  {}
for {set index 0} {$index < $load_limit && [llength $gate_sets] > 0} {incr index} {
    lappend load_sets [lindex $gate_sets [expr {$index < [llength $gate_sets] ? $index : 0}]]
}
set holding  0
set searched 0
set placed   0
foreach flop [lsort [array names position_of]] {
    set change [change_of $flop]
    if {[control $flop] ni $controls_under($net_of($flop,D))} {
        continue
    }
    incr holding
    set targets [list $change]
    foreach gate $gates_of($flop) {
        if {[llength $controls_under($net_of($gate,GATE))]} {
            lappend targets $net_of($gate,GATE)
        }
    }

    define_evaluation $targets
    set hits 0
    for {set sample 0} {$sample < 8} {incr sample} {
        randomize $targets [lindex $gate_sets 0]
        incr hits [expr {[llength [open_targets $targets]] == [llength $targets]}]
    }
    if {$hits >= 2} {
        continue
    }

    incr searched
    if {[llength [search $targets 100]] < [llength $targets]} {
        continue
    }
    set held [settle $targets 6]
    for {set index 0} {$index < [llength $load_sets]} {incr index} {
        set merged [merge [lindex $load_sets $index] $held]
        if {$merged ne ""} {
            lset load_sets $index $merged
            incr placed
            break
        }
    }
}
puts "scan-chains: $holding holding flops, $searched seldom changed on a random load,\
$placed of them given a change in [llength $load_sets] load sets"

# ------------------------------------------------------------------------------
# Simulation tables
# ------------------------------------------------------------------------------

proc reference {instance pin} {
    if {[string index $instance 0] eq "\\"} {
        return "dut.$instance .$pin"
    }
    return "dut.$instance.$pin"
}

proc packed {width bits} {
    set value 0
    foreach bit [lreverse $bits] {
        set value [expr {($value << 1) | $bit}]
    }
    return [format "%d'h%x" $width $value]
}

set longest [tcl::mathfunc::max {*}$lengths]
file mkdir $output_dir
set table [open [file join $output_dir scan_chains.svh] w]
puts $table "// Written by tests/scan_chains.tcl from [file tail $netlist_path]"
puts $table ""
puts $table "localparam int CHAINS  = $chain_count;"
puts $table "localparam int LONGEST = $longest;"
puts $table ""
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table ""
puts $table "localparam int SPARE_FLOPS = $spare_flops_found;"
puts $table ""

# Inversions from scan_in to each flop, and from each flop to scan_out
set in_rows  {}
set out_rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inverted  $parity_in($chain)
    set total     [expr {[lindex $inverted end] ^ $parity_tail($chain)}]
    lappend in_rows  [packed $longest $inverted]
    lappend out_rows [packed $longest [lmap bit $inverted {expr {$bit ^ $total}}]]
}
puts $table "localparam logic \[LONGEST-1:0\] INVERTED_IN \[CHAINS\] = '{\n  [join $in_rows ",\n  "]};"
puts $table ""
puts $table "localparam logic \[LONGEST-1:0\] INVERTED_OUT \[CHAINS\] = '{\n  [join $out_rows ",\n  "]};"
puts $table ""

puts $table "task automatic read_state(output logic \[LONGEST-1:0\] state \[CHAINS\]);"
puts $table "  state = '{default: '0};"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop $traced($chain) {
        puts $table "  state\[$chain\]\[$position\] = [reference $flop Q];"
        incr position
    }
}
puts $table "endtask"
puts $table ""

# A flop behind clock gates takes D only where every gate is open
puts $table "task automatic predict_capture(output logic \[LONGEST-1:0\] state \[CHAINS\]);"
puts $table "  state = '{default: '0};"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop $traced($chain) {
        set open [lmap gate $gates_of($flop) {string cat "([reference $gate GATE] | [reference $gate SCE])"}]
        if {[llength $open] == 0} {
            puts $table "  state\[$chain\]\[$position\] = [reference $flop D];"
        } else {
            puts $table "  state\[$chain\]\[$position\] = [join $open " & "] ? [reference $flop D] : [reference $flop Q];"
        }
        incr position
    }
}
puts $table "endtask"
puts $table ""

# Values that open the clock gates, one load set per case
puts $table "localparam int ENABLE_SETS = [llength $load_sets];"
puts $table ""
puts $table "task automatic open_clock_gates(int load_set, inout logic \[LONGEST-1:0\] state \[CHAINS\]);"
puts $table "  case (load_set)"
set index 0
foreach load_set $load_sets {
    puts $table "    $index: begin"
    foreach pair $load_set {
        lassign $pair id value
        set name $control_name($id)
        if {[info exists position_of($name)]} {
            lassign $position_of($name) chain position
            puts $table "      state\[$chain\]\[$position\] = 1'b$value;"
        } else {
            puts $table "      $name = 1'b$value;"
        }
    }
    puts $table "    end"
    incr index
}
puts $table "    default: ;"
puts $table "  endcase"
puts $table "endtask"
puts $table ""

puts $table "localparam string OUTPUT_FOLDER = \"$output_dir\";"
puts $table ""

puts $table "function automatic string flop_name(int chain, int position);"
puts $table "  case (chain * LONGEST + position)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop $traced($chain) {
        puts $table "    [expr {$chain * $longest + $position}]: return \"[plain $flop]\";"
        incr position
    }
}
puts $table "    default: return \"none\";"
puts $table "  endcase"
puts $table "endfunction"
puts $table ""

# Macro read data is never clocked in test modes, so a known value is placed
# in each read register of the kit model before the first capture. The
# single-port model has one read register, the two-port model one a port.
puts $table "task automatic preset_macros();"
foreach macro [lsort $macros] {
    if {[string match RM_IHPSG13_1P_* $master_of($macro)]} {
        set model i_SRAM_1P_behavioral_bm_bist
        set registers {dr_r}
    } else {
        set model i_SRAM_2P_behavioral_bm_bist
        set registers {dr_a_r dr_b_r}
    }
    foreach register $registers {
        puts $table "  [reference $macro $model].$register = \$urandom;"
    }
}
puts $table "endtask"
close $table

puts "scan-chains: tables written to [file join $output_dir scan_chains.svh]"
if {$failures > 0} {
    puts "scan-chains: FAIL"
    exit 1
}
puts "scan-chains: PASS"
