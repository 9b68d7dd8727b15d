# ==============================================================================
# eco_metal_bad.tcl : metal-only change spoiled by a moved and an added cell
# ==============================================================================

set block [ord::get_db_block]

# First spare of the change one site east
set spare [$block findInst [lindex $used_spares 0]]
lassign [$spare getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$spare getPlacementStatus]
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + $site_width}] $y
$spare setPlacementStatus $status

# Buffer on the spare's old place
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_metal_bad_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
