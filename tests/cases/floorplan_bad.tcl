# ==============================================================================
# floorplan_bad.tcl : placed design spoiled on each checked item
# ==============================================================================

set block [ord::get_db_block]

# Macro facing the wrong band
set macro [dict get [planned_macros] "current 2"]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Register pin on the north edge
set die [$block getDieArea]
place_pin -pin_name hwrite -layer Metal2 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [expr {[$die xMax] / 2}]] [ord::dbu_to_microns [$die yMax]]]

# Channel opened to logic
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}

# Signals on the supply layer
set flow(top_signal_layer) TopMetal1

# Chain cut at one flop
foreach inst [$block getInsts] {
    set chain_input [$inst findITerm SCD]
    if {$chain_input ne "NULL" && [$chain_input getNet] ne "NULL"} {
        $chain_input disconnect
        break
    }
}

# Logic grown by three points of the core, stacked at the first row's origin
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set growth [expr {0.03 * [$core dx] * [$core dy]}]
set count  [expr {int(ceil($growth / ([$master getWidth] * double([$master getHeight]))))}]
set origin [[lindex [$block getRows] 0] getOrigin]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master utilization_case_$index]
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
}
