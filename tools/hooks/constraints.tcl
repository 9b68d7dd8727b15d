# ==============================================================================
# constraints.tcl : laypnr sign-off aim after the constraints
# ==============================================================================

# Timing, repairs and reports then foretell the sign-off timing on top of the
# derates, coupling included, so placement closes against that reading.
set_signoff_aim
