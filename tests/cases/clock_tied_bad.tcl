# ==============================================================================
# clock_tied_bad.tcl : functional flop with its clock tied low
# ==============================================================================

# The first scan flop by name loses its tree and takes a tie cell of its own,
# as a spare flop would, but it is no listed spare.
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops 0]]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] clock_tied_case_tie]
set low  [odb::dbNet_create $block clock_tied_case_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $low
puts "clock_tied_bad: [$flop getName] clocked from clock_tied_case_tie"
