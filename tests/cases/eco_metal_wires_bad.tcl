# ==============================================================================
# eco_metal_wires_bad.tcl : final layout with a net outside the change moved
# ==============================================================================

# The read multiplexer's net of hrdata[12] loses its wire, as if the router
# had taken it up
set block [ord::get_db_block]
set net [$block findNet net12845]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_metal_wires_bad: net12845 has no wire to spoil"
}
odb::dbWire_destroy [$net getWire]
