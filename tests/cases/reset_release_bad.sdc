# ==============================================================================
# reset_release_bad.sdc : fabric reset bounded as an unclocked input
# ==============================================================================

# Read after the func constraints. The former lines of the fabric reset take
# its release off fabric_clk: a max delay replaces the recovery requirement
# and the removal checks become false paths.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
