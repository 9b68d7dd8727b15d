# ==============================================================================
# eco_metal_common.tcl : procedures of the metal-only stage
# ==============================================================================

proc fail_on {faults message} {
    if {[llength $faults] == 0} {
        return
    }
    foreach fault [lrange $faults 0 49] {
        puts "eco-metal: $fault"
    }
    flow_fail "$message: [llength $faults] differences"
}

# Routing layers and vias of a net's wire, sorted
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set layers {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend layers [$via getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc layer_above {name top} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        foreach via [$tech getVias] {
            if {[$via getName] eq $name} {
                set layer [$via getTopLayer]
                break
            }
        }
    }
    if {$layer eq "NULL"} {
        error "no layer or via $name"
    }
    return [expr {[$layer getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]}]
}

# Output ports that a net reaches through buffers and delay cells alone
proc chain_ports {net} {
    set ports {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sg13g2_(buf|dlygate|dlyhold)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $ports]
}

# A net becomes special with its shapes as special wiring, and loses its
# wire. Returns the count of shapes.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}
