# ==============================================================================
# hold_share_bad.tcl : hold repair grown past its share
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Cells under the repair's own names, about 10 % of the cell area
for {set cell 0} {$cell < 3400} {incr cell} {
    odb::dbInst_create $block $master hold[expr {900000 + $cell}]
}
