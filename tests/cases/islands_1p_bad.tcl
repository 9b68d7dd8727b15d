# ==============================================================================
# islands_1p_bad.tcl : a ninth load on a spare tie of band B
# ==============================================================================

set block [ord::get_db_block]
set net   [$block findNet spare_grid_band_0_0_00_low_1]
set diode [$block findInst spare_grid_band_0_0_00_diode_0]
if {$net eq "NULL" || $diode eq "NULL"} {
    error "islands_1p_bad: the tie net or the diode is missing"
}
$net setDoNotTouch 0
$diode setDoNotTouch 0
[$diode findITerm A] connect $net
