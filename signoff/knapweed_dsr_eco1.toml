# ==============================================================================
# knapweed_dsr_eco1.toml : sign-off configuration of release 1.1
# ==============================================================================

include  = "signoff/knapweed_dsr.limits.toml"
name     = "knapweed_dsr-eco1"
design   = "build/eco1/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The patched RTL's netlist is the reference of equivalence, so that the
# check proves the ECO.
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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

# The ECO starts from release 1.0's final layout. Every removed cell and the
# new clock sink are listed, as flow/eco1.tcl reports them in reports/eco1.rpt.
# The decap cells that gave their sites to new cells are not listed: the check
# leaves spacer cells out, and a name that matches no change fails it.
[frozen]
start  = "build/knapweed_dsr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Gates of the old ID read data and status transfer cones, left without
    # loads once their endpoints took the patched cones
    "_20841_", "_20842_", "_20843_", "_20844_", "_20846_", "_20847_", "_20848_",
    "_20850_", "_20851_", "_20852_", "_20853_", "_21738_", "_21739_", "_40142_",
    "rebuffer6014", "rebuffer6015", "rebuffer6032", "rebuffer6033", "hold14386",
    "hold14967",

    # The status send flop, which the pending flop replaces
    "u_density.status_send$_DFF_PN0_",

    # The pending flop, a new sink of the group 0 clock leaf
    # clkbuf_leaf_29__00741_ that the status send flop left
    "u_density.status_pending$_DFFE_PN0P_",
]
reason = "functional ECO of release 1.1: changed cones replaced, the status send flop replaced by the status pending flop on the same clock leaf"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Planned from the patch before the first layout was built. The fan-in cones
# of the changed endpoints in the patched netlist hold 61 gates, 7 of them
# buffers that the copy leaves out, so 54 gates are copied. The pending flop
# adds 1. Moving 45 reset pins from the tie tree to the core reset needs at
# most 6 buffers at a fanout of 8, and up to 10 cells are allowed for timing
# repair: 54 + 1 + 6 + 10 = 71. Gates whose logic the released layout already
# holds are since taken from it, which only lowers the three counts.
[[goal]]
figure = "cells_added"
max    = 71

# With every changed endpoint cut from its old driver, 21 gates of the
# released layout drive nothing, and the status send flop goes: 22. Up to 8
# more are allowed for buffers that a timing repair takes out.
[[goal]]
figure = "cells_removed"
max    = 30

# About 61 new nets (54 gates, the flop and up to 6 buffers), 31 source nets
# that gain loads, 12 reset leaves, 10 tie-tree nets and 15 nets of the old
# cones that lose loads, the clock and scan-enable leaves and 3 chain nets:
# 135, and a quarter more for neighbours that the router rips up.
[[goal]]
figure = "nets_rerouted"
max    = 170
