# ==============================================================================
# changed_endpoints.txt : points whose function the grade ID patch changes
# ==============================================================================

# Written by make eco2-endpoints from release 1.2's synthesized netlist,
# which release 1.3 lays out, and the netlist of the patched RTL. The change
# list of the metal-only stage changes this point alone, and make
# eco2-endpoints fails where a new comparison gives another list.
kind	name
output	hrdata[12]
