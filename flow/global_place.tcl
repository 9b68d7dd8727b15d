# ==============================================================================
# global_place.tcl : timing-driven global placement around scan stitching
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_power_grid

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The first pass places for wire length alone, because timing-driven passes
# also buffer and merge tie cells, and the stitch finds the clock muxes and the
# scan outputs by the nets of the ports.
global_placement \
    -density     $place(density) \
    -overflow    $place(overflow) \
    -random_seed $place(seed)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched by location, so they need the first placement.
flow_source scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -virtual_cts \
    -density     $place(density) \
    -overflow    $place(overflow) \
    -random_seed $place(seed)

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement

check_supplies 0
check_macros
check_constraints
save_stage 4_global_place
report_stage 4_global_place
append_timing 4_global_place
