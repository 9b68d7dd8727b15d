# ==============================================================================
# spares_1p_bad.tcl : one spare removed and one moved on the column die
# ==============================================================================

set block [ord::get_db_block]
set removed [$block findInst spare_unit_registers_xor2_0]
set moved   [$block findInst spare_grid_band_4_0_05_nand2_0]
if {$removed eq "NULL" || $moved eq "NULL"} {
    error "spares_1p_bad: the spares to spoil are missing"
}
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $removed
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 4800}] $y
$moved setPlacementStatus FIRM
