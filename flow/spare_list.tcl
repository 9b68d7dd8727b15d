# ==============================================================================
# spare_list.tcl : spare list written, read and checked
# ==============================================================================

proc spare_um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Signal pins as PIN=NET, sorted by pin, an open pin as PIN=-
proc spare_connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    return [lsort $pins]
}

# A cell whose outputs all drive nothing: no net, or a net without a load
proc unloaded_cell {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

proc unloaded_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] && [unloaded_cell $inst]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

# Islands and cells of the database, and the cells with unloaded outputs
# that the design had beside them
proc write_spare_list {path islands} {
    set block [ord::get_db_block]
    set lines [list \
        "# Spare cells of [$block getName], written by flow/spares.tcl: do not edit" \
        "# An island gives the origin of its first cell, a cell its origin in um and every signal pin" \
        [format "%-9s %-14s %-34s %-16s %10s %10s %-6s %s" kind island name master x y orient connections]]
    foreach {island x y} $islands {
        lappend lines [format "%-9s %-14s %-34s %-16s %10s %10s %-6s %s" island $island - - [spare_um $x] [spare_um $y] - -]
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp {^spare_(.+)_(dfrbpq|nand2|nor2|inv2|mux2|xor2|a21oi|o21ai|buf2|buf8|delay|diode|tielo|tiehi)_[0-9]+$} $name -> island]} {
            error "spares: cannot tell the island of $name"
        }
        lassign [$inst getLocation] x y
        lappend lines [format "%-9s %-14s %-34s %-16s %10s %10s %-6s %s" cell $island $name \
            [[$inst getMaster] getName] [spare_um $x] [spare_um $y] [$inst getOrient] [join [spare_connections $inst] " "]]
    }
    foreach name [unloaded_cells] {
        lappend lines [format "%-9s %-14s %-34s" unloaded - $name]
    }
    set stream [open $path w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "spares: [file tail $path] lists [llength [lsearch -all -regexp $lines {^cell }]] cells"
}

# Dict of name -> {island master x y orient connections}, and the list of
# unloaded cells under the key "unloaded"
proc read_spare_list {path} {
    if {![file exists $path]} {
        error "spares: no spare list $path"
    }
    set stream [open $path]
    set cells [dict create]
    set unloaded {}
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line] || [regexp {^kind\s} $line]} {
            continue
        }
        if {[regexp {^island\s} $line]} {
            continue
        }
        if {[regexp {^unloaded\s+-\s+(\S+)\s*$} $line -> name]} {
            lappend unloaded $name
            continue
        }
        if {![regexp {^cell\s+(\S+)\s+(spare_\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(.+?)\s*$} \
                $line -> island name master x y orient connections]} {
            close $stream
            error "spares: $path:$number: cannot parse \"$line\""
        }
        dict set cells $name [list $island $master $x $y $orient [lsort $connections]]
    }
    close $stream
    if {[dict size $cells] == 0} {
        error "spares: $path lists no cells"
    }
    return [list $cells [lsort $unloaded]]
}

# Every listed spare stands with its master, place, orientation, fixed status
# and connections, no other spare has appeared, and no other cell has lost
# all its loads. Returns the faults, one a line.
proc spare_faults {path} {
    lassign [read_spare_list $path] cells unloaded
    set block [ord::get_db_block]
    set faults {}
    dict for {name entry} $cells {
        lassign $entry island master x y orient connections
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set found [list [[$inst getMaster] getName] [spare_um $inst_x] [spare_um $inst_y] [$inst getOrient]]
        if {$found ne [list $master $x $y $orient]} {
            lappend faults "$name is $found, listed as [list $master $x $y $orient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[spare_connections $inst] ne $connections} {
            lappend faults "$name connects [spare_connections $inst], listed as $connections"
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $cells [$inst getName]]} {
            lappend faults "[$inst getName] is not listed"
        }
    }

    # Each tie net holds exactly the spare pins listed on it, so that a design
    # pin moved onto a tie is caught
    set tie_loads [dict create]
    dict for {name entry} $cells {
        if {[string match *tie* [lindex $entry 1]]} {
            foreach item [lindex $entry 5] {
                regexp {^[^=]+=(.+)$} $item -> net
                dict set tie_loads $net {}
            }
        }
    }
    dict for {name entry} $cells {
        if {[string match *tie* [lindex $entry 1]]} {
            continue
        }
        foreach item [lindex $entry 5] {
            if {[regexp {^([^=]+)=(.+)$} $item -> pin net] && [dict exists $tie_loads $net]} {
                dict lappend tie_loads $net $name/$pin
            }
        }
    }
    dict for {net listed} $tie_loads {
        set found {}
        set tie_net [$block findNet $net]
        if {$tie_net eq "NULL"} {
            lappend faults "tie net $net is missing"
            continue
        }
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        lappend found {*}[lmap bterm [$tie_net getBTerms] {$bterm getName}]
        if {[lsort $found] ne [lsort $listed]} {
            lappend faults "tie net $net loads [lsort $found], listed [lsort $listed]"
        }
    }
    set extra [lmap name [unloaded_cells] {expr {$name in $unloaded ? [continue] : $name}}]
    if {[llength $extra] > 0} {
        lappend faults "[llength $extra] unlisted cells drive nothing: [lrange $extra 0 9]"
    }
    return $faults
}

proc check_spares {path} {
    set faults [spare_faults $path]
    lassign [read_spare_list $path] cells
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts "spares: $fault"
        }
        error "spares: [llength $faults] faults against [file tail $path]"
    }
    puts "spares: [dict size $cells] listed cells stand as listed"
}
