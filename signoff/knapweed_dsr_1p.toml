# ==============================================================================
# knapweed_dsr_1p.toml : sign-off configuration of release 2.0
# ==============================================================================

include  = "signoff/knapweed_dsr_1p.limits.toml"
name     = "knapweed_dsr-1p"
design   = "build/knapweed_dsr_1p/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/knapweed_dsr_1p/1_synth.v"
def   = "build/knapweed_dsr_1p/final.def"
gds   = "build/knapweed_dsr_1p/final.gds"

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
# Port budgets
# ------------------------------------------------------------------------------

# The chip releases the fabric reset on fabric_clk, so in the func mode it has
# the register port's budget
[[timing.port]]
name     = ["fabric_rst_n"]
modes    = ["func"]
input_ns = [0.0, 11.0]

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
reason = "fabric reset port, asserted asynchronously and released synchronously to fabric_clk, whose recovery and removal are timed at the AHB address phase registers and at the two-stage synchronizer that resets the register file"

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
sources.VDD = [["TopMetal1", 346.56, 2.0], ["TopMetal1", 1055.68, 2.0], ["TopMetal1", 1764.8, 2.0],
               ["TopMetal1", 346.56, 1434.4], ["TopMetal1", 1055.68, 1434.4], ["TopMetal1", 1764.8, 1434.4]]
sources.VSS = [["TopMetal1", 362.56, 2.0], ["TopMetal1", 1071.68, 2.0], ["TopMetal1", 1780.8, 2.0],
               ["TopMetal1", 362.56, 1434.4], ["TopMetal1", 1071.68, 1434.4], ["TopMetal1", 1780.8, 1434.4]]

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
