# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Each scan group shifts on its own tester clock, 5 ns after the group before it
create_clock -name scan_clk_0 -period 20.0 -waveform {0.0 10.0}  [get_ports {scan_clk[0]}]
create_clock -name scan_clk_1 -period 20.0 -waveform {5.0 15.0}  [get_ports {scan_clk[1]}]
create_clock -name scan_clk_2 -period 20.0 -waveform {10.0 20.0} [get_ports {scan_clk[2]}]
create_clock -name scan_clk_3 -period 20.0 -waveform {15.0 25.0} [get_ports {scan_clk[3]}]

set shift_clocks [get_clocks {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3}]
set_clock_uncertainty -setup 0.60 $shift_clocks
set_clock_uncertainty -hold  0.05 $shift_clocks

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode on: the group and fabric clock muxes pass the test clocks
set_case_analysis 1 [get_ports scan_mode]

# Shift on: scan flops load their chain input, clock gates are open and group g takes scan_clk[g]
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Functional ports on scan_clk_0
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set group_0_reference [at_mean_arrival scan_clk_0]

set_input_delay  {*}$group_0_reference -max 3.5  $west_inputs
set_input_delay  {*}$group_0_reference -min 0.0  $west_inputs
set_output_delay {*}$group_0_reference -max 3.5  $west_outputs
set_output_delay {*}$group_0_reference -min 0.0  $west_outputs

set_input_delay  {*}$group_0_reference -max 4.3  $east_inputs
set_input_delay  {*}$group_0_reference -min 0.0  $east_inputs
set_output_delay {*}$group_0_reference -max 4.3  $east_outputs
set_output_delay {*}$group_0_reference -min 0.0  $east_outputs

set_input_delay  {*}$group_0_reference -max 11.0 $fabric_inputs
set_input_delay  {*}$group_0_reference -min 0.0  $fabric_inputs
set_output_delay {*}$group_0_reference -max 11.0 $fabric_outputs
set_output_delay {*}$group_0_reference -min 0.0  $fabric_outputs

# ------------------------------------------------------------------------------
# Chain ports on their own group clock
# ------------------------------------------------------------------------------

#                  group  chains
set group_chains {
                   0      {0  1  2  3}
                   1      {4  5  6  7}
                   2      {8  9  10 11}
                   3      {12 13 14 15}
}

foreach {group chains} $group_chains {
    set group_inputs    [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set group_outputs   [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set group_reference [at_mean_arrival scan_clk_$group]

    set_input_delay  {*}$group_reference -max 8.0 $group_inputs
    set_input_delay  {*}$group_reference -min 0.0 $group_inputs
    set_output_delay {*}$group_reference -max 8.0 $group_outputs
    set_output_delay {*}$group_reference -min 0.0 $group_outputs
}

# ------------------------------------------------------------------------------
# Paths between scan groups
# ------------------------------------------------------------------------------

foreach {group chains} $group_chains {
    set group_clock  [get_clocks scan_clk_$group]
    set other_clocks [get_clocks -filter "name != scan_clk_$group" {scan_clk_*}]

    # Every flop loads its chain input and chains stay inside their group, so paths into a group from another carry no data while shifting; bound them to one shift period
    set_max_delay 20.0 -ignore_clock_latency -from $other_clocks -to $group_clock
    # The groups shift 5 ns apart on purpose and nothing that crosses between them is captured, so these hold checks are void
    set_false_path -hold -from $other_clocks -to $group_clock
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In scan mode the resets reach every register straight from their ports, asynchronous to the scan clocks; bound their spread to one shift period
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# No clock launches the resets
set_false_path -hold -from $reset_inputs
