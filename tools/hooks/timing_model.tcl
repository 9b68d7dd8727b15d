# ==============================================================================
# timing_model.tcl : laypnr plain timing for the block's Liberty
# ==============================================================================

# The database keeps the sign-off aim of the flow, whose factors would be
# written into every arc, so the model is timed on the tables alone.
set_signoff_aim -off
