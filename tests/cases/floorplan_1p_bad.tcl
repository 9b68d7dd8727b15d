# ==============================================================================
# floorplan_1p_bad.tcl : column floorplan spoiled on each checked item
# ==============================================================================

# Orientation, a north pin, the signal layers, a cut chain and utilization,
# as on the row floorplan
source [file join [file dirname [info script]] floorplan_bad.tcl]

set dbu    [$block getDbUnitsPerMicron]
set macros [planned_macros]

# Row N2 broken: its east macro lowered onto row M1
set lowered [dict get $macros "forward 3"]
lassign [$lowered getLocation] x y
$lowered setPlacementStatus PLACED
$lowered setLocation $x [expr {$y - round($floorplan(row_gap) * $dbu)}]
$lowered setPlacementStatus FIRM

# Logic cell inside the halo east of the west macro of row M1, on a row origin
set neighbour [[dict get $macros "backward 1"] getBBox]
set halo_x [expr {[$neighbour xMax] + round($floorplan(halo) * $dbu / 2)}]
set halo_y {}
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y > [$neighbour yMin] && $row_y < [$neighbour yMax] - 10000} {
        set halo_y $row_y
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]] && ![$inst isFixed]} {
        $inst setLocation $halo_x $halo_y
        break
    }
}

# Ingress cell moved from inside its fence into the channel
set fence [lindex [[$block findRegion ingress] getBoundaries] 0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_ingress.* [$inst getName]] && [$box xMax] <= [$fence xMax] && [$box yMax] <= [$fence yMax]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1000 * $dbu}] $y
        break
    }
}

# Forward stream input at band M's west opening, the detour that the plan
# avoids
set band_m_low  [[[dict get $macros "backward 0"] getBBox] yMax]
set band_m_high [[[dict get $macros "backward 1"] getBBox] yMin]
place_pin -pin_name fwd_tvalid -layer $floorplan(pin_layer_side) -force_to_die_boundary \
    -location [list 0 [ord::dbu_to_microns [expr {($band_m_low + $band_m_high) / 2}]]]
