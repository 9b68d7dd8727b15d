# ==============================================================================
# knapweed_dsr_eco2.toml : sign-off configuration of release 1.4
# ==============================================================================

include  = "signoff/knapweed_dsr_135.limits.toml"
name     = "knapweed_dsr-eco2"
design   = "build/eco2/design.json"
patience = 3

# The layout's folder, which a run may point at another layout with -D
[vars]
layout = "build/knapweed_dsr_eco2"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The patched RTL's netlist is the reference of equivalence, so that the
# check proves the metal-only change.
[files]
synth = "build/eco2/1_synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the grade's core period from CORE_PERIOD_NS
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
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift", "capture"]
reason = "in scan mode each domain takes its reset straight from the port through the bypass mux"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset port, released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
reason = "fabric reset port, released through its synchronizer; it also clears the AHB address phase at once, whose input is IDLE while the master is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "request and acknowledge of the configuration loop and the status transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.config_holding", "u_config_sync.status_holding"]
reason = "holding registers stay stable while their request and acknowledge cross"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds each rail at six TopMetal1 taps, three on the north edge and
# three on the south edge, at one sixth, one half and five sixths of the width.
[power]
workload    = "test=workload"
sources.VDD = [["TopMetal1", 404.8, 2.0], ["TopMetal1", 1230.4, 2.0], ["TopMetal1", 2056.0, 2.0],
               ["TopMetal1", 404.8, 1593.16], ["TopMetal1", 1230.4, 1593.16], ["TopMetal1", 2056.0, 1593.16]]
sources.VSS = [["TopMetal1", 420.8, 2.0], ["TopMetal1", 1246.4, 2.0], ["TopMetal1", 2072.0, 2.0],
               ["TopMetal1", 420.8, 1593.16], ["TopMetal1", 1246.4, 1593.16], ["TopMetal1", 2072.0, 1593.16]]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hresp", "hrdata[31]", "out_tdata[31]"]
reason = "every transfer is OKAY, no register has bit 31 set, and bit 31 of an output beat is zero by the beat format"

[[allow]]
what   = "unread_input"
names  = ["cur_tdata[30]", "cur_tdata[31]", "haddr[0]", "haddr[1]", "hburst", "hprot", "hmastlock", "hsize", "htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "the current frame's bits 31:30 are ignored; registers are word accesses, so byte address, size, burst, protection and lock are ignored, SEQ is taken as NONSEQ, and no register field uses bits 31:30"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.4 is release 1.3 with spare cells rewired in metal alone. Its
# cells, fill included, keep their places, and the routing layers above the
# change are held too. The per-layer comparison finds the Metal1 mask
# unchanged as well, since each new Via1's Metal1 pad lies inside a cell pin,
# but this check counts such a pad as a Metal1 change, so Metal1 is not held.
[frozen]
start  = "build/knapweed_dsr_spares/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 rewires spare cells of release 1.3 in metal alone, so its base layers, upper metal and place in the chip stay"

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

# The four nets that the change list touches: the new net, the two signal
# nets that gain or lose a pin and the island's tie net
[[goal]]
figure = "nets_rerouted"
max    = 4
