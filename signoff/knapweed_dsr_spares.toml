# ==============================================================================
# knapweed_dsr_spares.toml : sign-off configuration of release 1.3
# ==============================================================================

include  = "signoff/knapweed_dsr_135.limits.toml"
name     = "knapweed_dsr-spares"
design   = "build/knapweed_dsr_135/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/knapweed_dsr_spares/1_synth.v"
def   = "build/knapweed_dsr_spares/final.def"
gds   = "build/knapweed_dsr_spares/final.gds"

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

# Release 1.3 replaces release 1.2 in the chip, so its outline, pins and pin
# order are those of release 1.2's final layout. Its cells, spares included,
# are a new layout.
[frozen]
start  = "build/knapweed_dsr_135/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is release 1.2 laid out again with spare cells, and drops into its place in the chip"
