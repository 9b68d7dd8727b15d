# ==============================================================================
# knapweed_dsr_spares_eco_trial.toml : metal-only trial change on release 1.3
# ==============================================================================

include  = "signoff/knapweed_dsr_135.limits.toml"
name     = "knapweed_dsr-spares-eco-trial"
design   = "build/knapweed_dsr_135/design.json"
patience = 3

# The release's results folder and the trial's own, given with -D by make
[vars]
release = "build/knapweed_dsr_spares"
trial   = "build/eco_metal_trial"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The trial changes ID without a patch of the RTL, so equivalence with the
# release's netlist cannot hold, and only the frozen check judges it.
[files]
synth = "build/knapweed_dsr_135/1_synth.v"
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

# A metal-only change keeps every cell of the release in its place, fill and
# spares included, and the chip sees the same block.
[frozen]
start  = "$release/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the trial rewires spare cells of release 1.3 in metal alone, so its base layers and its place in the chip stay"
