# ==============================================================================
# coverage_bad.tcl : one grid island dropped
# ==============================================================================

set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
    if {[string match spare_grid_a_0_05_* [$inst getName]]} {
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
    error "coverage_bad: island grid_a_0_05 is missing"
}
