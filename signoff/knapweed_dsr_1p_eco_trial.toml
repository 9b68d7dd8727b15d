# ==============================================================================
# knapweed_dsr_1p_eco_trial.toml : metal-only trial change on release 2.0
# ==============================================================================

include  = "signoff/knapweed_dsr_1p.limits.toml"
name     = "knapweed_dsr-1p-eco-trial"
design   = "build/knapweed_dsr_1p/design.json"
patience = 3

# The release's results folder and the trial's own, given with -D by make
[vars]
release = "build/knapweed_dsr_1p"
trial   = "build/eco_metal_trial_1p"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The trial changes ID without a patch of the RTL, so equivalence with the
# release's netlist cannot hold, and only the frozen check judges it.
[files]
synth = "$release/1_synth.v"
def   = "$trial/final.def"
gds   = "$trial/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout flow after synthesis"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The trial's nets are routed up to Metal4, so the layers above are held as
# well. Metal1 is not held, because each new Via1 draws a Metal1 pad inside a
# cell pin, which this check counts as a change.
[frozen]
start  = "$release/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the trial rewires spare cells of release 2.0 in metal alone, so its base layers, upper metal and place in the chip stay"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The new net, the two signal nets that gain or lose a pin and the island's
# tie net
[[goal]]
figure = "nets_rerouted"
max    = 4
