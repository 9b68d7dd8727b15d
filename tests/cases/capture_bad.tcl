# ==============================================================================
# capture_bad.tcl : fabric registers late against the groups
# ==============================================================================

# Delay cells between the fabric mux and its tree
set mux_output [get_pins {u_clocks.u_fabric.u_cell/X}]
for {set cell 0} {$cell < 2} {incr cell} {
    set loads [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -buffer_name capture_case_delay_$cell -net_name capture_case_delay_$cell
}
