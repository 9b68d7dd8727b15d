# ==============================================================================
# changes.txt : release 1.4, hrdata[12] set when ID is read
# ==============================================================================

# Bit 30 of the read data is set by ID alone, and bit 12 of the old ID is 0,
# so the new bit 12 is the old bit 12 XOR bit 30. Both are taken at the port
# side, where neither net has Metal5 wires: net12865 feeds hrdata[30]'s port
# cell, and net17850, from the hold buffer of hrdata[12], feeds that port's
# delay cell, which moves onto the new net. The read and decode nets further
# back run 370 um on Metal5, and rerouting them below it would re-spin Metal5.
# mouth_b_0, at the top of the channel that leads to the AHB ports, is the
# island nearest to both, about 230 um up the channel. The names are those of
# release 1.3's layout, which the stage proves equal to its sums first.

# ------------------------------------------------------------------------------
# Function of the named nets
# ------------------------------------------------------------------------------

chain   net12865                       hrdata[30]
chain   net17850                       hrdata[12]
on      output12889/A                  net12865
on      output12869/A                  net17850

# ------------------------------------------------------------------------------
# hrdata[12]: xor2 with bit 30
# ------------------------------------------------------------------------------

net     eco_id_bit_12
connect spare_mouth_b_0_xor2_0/A       net17850
connect spare_mouth_b_0_xor2_0/B       net12865
connect spare_mouth_b_0_xor2_0/X       eco_id_bit_12
move    output12869/A                  eco_id_bit_12
