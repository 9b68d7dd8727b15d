# ==============================================================================
# coverage_1p_bad.tcl : one grid island of band A dropped
# ==============================================================================

set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
    if {[string match spare_grid_band_4_0_02_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
}
if {$dropped == 0} {
    error "coverage_1p_bad: island grid_band_4_0_02 is missing"
}
