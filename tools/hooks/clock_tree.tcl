# ==============================================================================
# clock_tree.tcl : laypnr options of the tree builder
# ==============================================================================

# laypnr's builder spends skew on timing unless a limit bounds it, and it
# copies gates of the clock network, the mode muxes included. The latency set
# on the macro clock pins becomes skew of the tree only on request.
lappend tree_options -max_skew $cts(max_skew) -no_gate_clones -latency_as_skew
