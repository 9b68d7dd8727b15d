# ==============================================================================
# ports.sdc : port groups, drivers and loads of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set west_inputs       [get_ports {cur_tdata* cur_tvalid cur_tlast cur_tuser*
                                  bwd_tdata* bwd_tvalid bwd_tlast bwd_tuser*
                                  fwd_tdata* fwd_tvalid fwd_tlast fwd_tuser*}]
set west_outputs      [get_ports {cur_tready bwd_tready fwd_tready}]
set east_inputs       [get_ports {out_tready}]
set east_outputs      [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]
set fabric_inputs     [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set fabric_outputs    [get_ports {hrdata* hreadyout hresp}]
set scan_controls     [get_ports {scan_en scan_mode}]
set scan_clocks       [get_ports {scan_clk*}]
set functional_clocks [get_ports {core_clk fabric_clk}]
set reset_inputs      [get_ports {core_rst_n fabric_rst_n}]
set chain_inputs      [get_ports {scan_in*}]
set chain_outputs     [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $east_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $fabric_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $chain_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_controls
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_clocks
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $functional_clocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

set_load 0.010 $west_outputs
set_load 0.040 $east_outputs
set_load 0.020 $fabric_outputs
set_load 0.020 $chain_outputs

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set_max_fanout 8 [current_design]
