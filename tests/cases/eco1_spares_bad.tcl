# ==============================================================================
# eco1_spares_bad.tcl : a spare cell in release 1.0's layout with no list
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_libraries
read_db $::env(SPARES_BAD_START)
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] spare_probe_inv2_0]
lassign [[lindex [$block getRows] 0] getOrigin] x y
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(SPARES_BAD_OUT)
