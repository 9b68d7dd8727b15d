# ==============================================================================
# stagger_bad.tcl : group 2 tree delayed towards group 3
# ==============================================================================

# Delay cells between the group 2 mode mux and its tree
set mux_output [get_pins {u_clocks.g_group[2].u_mode.u_cell/X}]
for {set cell 0} {$cell < 8} {incr cell} {
    set loads [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -buffer_name stagger_case_delay_$cell -net_name stagger_case_delay_$cell
}
