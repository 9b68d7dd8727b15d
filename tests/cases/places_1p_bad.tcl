# ==============================================================================
# places_1p_bad.tcl : one grid island of band M moved onto row M1
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {[string match spare_grid_band_2_0_02_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 150 * $dbu}]
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved == 0} {
    error "places_1p_bad: island grid_band_2_0_02 is missing"
}
