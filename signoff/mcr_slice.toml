# ============================================================================
# mcr_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = "signoff/mcr_slice.limits.toml"
design  = "designs/mcr_slice.json"

# CI judges the placed database with -D stage=8_place.
[vars]
stage = "final"

[files]
synth = "build/mcr_slice/1_synth.v"
odb   = "build/mcr_slice/$stage.odb"
gds   = "build/mcr_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mcr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The slice's own share of the top's boundary hops. Scan ports have 40% of
# the clock period in every mode, and every port 40% in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Broadcast, credit and configuration inputs, from the top's south strip.
# The top holds them 50 ps past the mean clock arrival, and adds the hold
# buffers that this takes in its own strip.
[[timing.port]]
name     = ["slice_rst_n", "slice_id*", "bc_*", "cr_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes    = ["func"]
input_ns = [0.050, 0.650]

# Admission flags and configuration read data, to the top's south strip
[[timing.port]]
name      = ["adm_*", "cfg_rvalid", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

# Fabric transmit, through the clamp strip to the top's north pins
[[timing.port]]
name      = "ftx_*"
modes     = ["func"]
output_ns = [0.0, 0.550]

# In shift every port has 40% of the tester period. The south inputs keep
# the 50 ps hold budget of the functional mode.
[[timing.port]]
name      = ["slice_rst_n", "slice_id*", "bc_*", "cr_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes     = ["shift"]
input_pct = [0.5, 40.0]

[[timing.port]]
name       = ["adm_*", "cfg_rvalid", "cfg_rdata*", "ftx_*"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The top's port bitmap table, met only in the top-level testbench
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ftx_header[0]"]
reason = "the reserved header bit is 0 on transmit"

# The slice's registers are at most 8 bits wide, and the bus carries the
# top's 32-bit word.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "slice registers hold bits 7:0 of the configuration word"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
