# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is that of the speed grade, 115 MHz unless CORE_PERIOD_NS names another
set core_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}

create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 20.0  [get_ports fabric_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode off: every group clock mux passes core_clk and the fabric mux fabric_clk
set_case_analysis 0 [get_ports scan_mode]

# Shift off: scan flops load their functional input and clock gates follow their enables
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
# Stream ports on core_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set_input_delay  {*}$core_reference -max 3.5 $west_inputs
set_input_delay  {*}$core_reference -min 0.0 $west_inputs
set_output_delay {*}$core_reference -max 3.5 $west_outputs
set_output_delay {*}$core_reference -min 0.0 $west_outputs

set_input_delay  {*}$core_reference -max 4.3 $east_inputs
set_input_delay  {*}$core_reference -min 0.0 $east_inputs
set_output_delay {*}$core_reference -max 4.3 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# ------------------------------------------------------------------------------
# Register port on fabric_clk
# ------------------------------------------------------------------------------

set fabric_reference [at_mean_arrival fabric_clk]

set_input_delay  {*}$fabric_reference -max 11.0 $fabric_inputs
set_input_delay  {*}$fabric_reference -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_reference -max 11.0 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0.0  $fabric_outputs

# The chip asserts the fabric reset at any time but must release it on fabric_clk with the budget of the other fabric inputs, because the AHB address phase registers take it directly
set_input_delay  {*}$fabric_reference -max 11.0 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_reference -min 0.0  [get_ports fabric_rst_n]

# ------------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ------------------------------------------------------------------------------

# Configuration words cross under a request and acknowledge handshake and are held for two core cycles or more, so bound them to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Status words cross under a request and acknowledge handshake and are held for two fabric cycles or more, so bound them to one fabric period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ------------------------------------------------------------------------------
# Resets and test inputs
# ------------------------------------------------------------------------------

# The core reset asserts asynchronously and is released through its synchronizer, so bound its spread to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No clock launches the core reset
set_false_path -hold -from [get_ports core_rst_n]

# Scan flops ignore scan_in while scan_en is 0, so its value never matters here
set_case_analysis 0 $chain_inputs
