# ============================================================================
# mcr_top.toml: sign-off configuration of the top level
# ============================================================================

# The bump feed points are written by flow/top/pdn.tcl (make top-sources).
include = ["signoff/mcr_top.limits.toml", "signoff/mcr_top.sources.toml"]
design  = "design.json"

# About 126,000 placed cells and 44 SRAMs over the four slices
patience = 3

[files]
synth = "build/mcr_top/1_synth.v"
odb   = "build/mcr_top/final.odb"
gds   = "build/mcr_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mcr_top_func.sdc", "constraints/mcr_top_crossings.sdc"]

[[mode]]
name = "sw_off"
sdc  = ["constraints/mcr_top_func.sdc", "constraints/mcr_top_sw_off.sdc", "constraints/mcr_top_crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_top_shift.sdc", "constraints/mcr_top_crossings.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Placed inside every slice, so named here too
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mcr_slice"
lef  = "build/mcr_slice_views/mcr_slice.lef"
gds  = "build/mcr_slice/final.gds"
lib  = { slow = "build/mcr_slice_views/mcr_slice_SS.lib", typical = "build/mcr_slice_views/mcr_slice_TT.lib", fast = "build/mcr_slice_views/mcr_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Mode shift only shifts the chains and is not searched for crossings, so the
# resets have no entry for it: one that matched nothing failed the check (R22).
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func", "sw_off"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request"]
reason = "request flag of the four-phase handshake from the AHB slave to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
reason = "acknowledge flag of the four-phase handshake from the core to the AHB slave"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.u_sync.data_out"]
reason = "the core's synchronized reset, passed to hclk to turn transfers into ERROR responses"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "held while the request is high; the core loads them on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data", "u_regs.response_error"]
reason = "held while the acknowledge is high, with no reset, so a core reset does not change them; the AHB slave reads them only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the AHB slave starts a transfer on NONSEQ and SEQ alike, so only htrans[1] is read"
