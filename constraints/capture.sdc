# ==============================================================================
# capture.sdc : scan capture mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every scan group and the fabric registers capture on scan_clk[0]
create_clock -name scan_clk_0 -period 20.0 [get_ports {scan_clk[0]}]

set_clock_uncertainty -setup 0.60 [get_clocks scan_clk_0]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk_0]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode on: the group and fabric clock muxes pass the test clocks
set_case_analysis 1 [get_ports scan_mode]

# Shift off: scan flops load their functional input and every group takes scan_clk[0]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# All ports on scan_clk_0
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set capture_reference [at_mean_arrival scan_clk_0]

set_input_delay  {*}$capture_reference -max 3.5  $west_inputs
set_input_delay  {*}$capture_reference -min 0.0  $west_inputs
set_output_delay {*}$capture_reference -max 3.5  $west_outputs
set_output_delay {*}$capture_reference -min 0.0  $west_outputs

set_input_delay  {*}$capture_reference -max 4.3  $east_inputs
set_input_delay  {*}$capture_reference -min 0.0  $east_inputs
set_output_delay {*}$capture_reference -max 4.3  $east_outputs
set_output_delay {*}$capture_reference -min 0.0  $east_outputs

set_input_delay  {*}$capture_reference -max 11.0 $fabric_inputs
set_input_delay  {*}$capture_reference -min 0.0  $fabric_inputs
set_output_delay {*}$capture_reference -max 11.0 $fabric_outputs
set_output_delay {*}$capture_reference -min 0.0  $fabric_outputs

set_input_delay  {*}$capture_reference -max 8.0  $chain_inputs
set_input_delay  {*}$capture_reference -min 0.0  $chain_inputs
set_output_delay {*}$capture_reference -max 8.0  $chain_outputs
set_output_delay {*}$capture_reference -min 0.0  $chain_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In scan mode the resets reach every register straight from their ports, asynchronous to the scan clock; bound their spread to one capture period
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# No clock launches the resets
set_false_path -hold -from $reset_inputs
