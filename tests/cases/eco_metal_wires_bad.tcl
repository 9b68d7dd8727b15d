# ==============================================================================
# eco_metal_wires_bad.tcl : final layout with a net outside the change moved
# ==============================================================================

# The read multiplexer's net of hrdata[12] gains a 2 um stub at the start of
# its first Metal3 segment, as if the router had touched it
set block [ord::get_db_block]
set net [$block findNet net12845]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_metal_wires_bad: net12845 has no wire to spoil"
}
set wire [$net getWire]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
$iterator begin $wire
set stub {}
while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal3"} {
        set stub [list [$shape getTechLayer] [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        break
    }
}
if {$stub eq {}} {
    error "eco_metal_wires_bad: net12845 has no Metal3 segment"
}
lassign $stub layer x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
