# ============================================================================
# mcr_top_crossings.sdc: clock-domain crossings and reset pins
# ============================================================================
# Units are ps. Read last in every mode, after the clocks. clk and hclk are
# asynchronous, so every path between them and from a reset pin is bounded by
# a maximum delay that ignores clock latency, and has no hold check. Each
# bound is 1000 ps, one core period, which keeps the synchronizer's settling
# time and the skew of a held word well inside one hclk period.

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and reaches only the first stage of its
# synchronizer in the clk domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check, the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports rst_n]

# hresetn is asynchronous at the pin and reaches only the first stage of its
# synchronizer in the hclk domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn: no hold check, the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# hclk to clk: AHB request
# ----------------------------------------------------------------------------
# The request flag enters the core through the two-flop synchronizer in
# mcr_regs.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_regs.u_request_sync.first_stage*/D]
# request synchronizer: no hold check on an asynchronous capture
set_false_path -hold -to [get_pins u_regs.u_request_sync.first_stage*/D]

# Address, direction and write data are held stable while the request is
# high, and the core registers them only on the synchronized rising request.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ahb_slave.request_*] -to [get_clocks clk]
# request holding registers: stable whenever the core samples them
set_false_path -hold -from [get_cells u_ahb_slave.request_*] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# clk to hclk: acknowledge, response and core reset
# ----------------------------------------------------------------------------
# The acknowledge flag enters the AHB side through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_ahb_slave.u_acknowledge_sync.first_stage*/D]
# acknowledge synchronizer: no hold check on an asynchronous capture
set_false_path -hold -to [get_pins u_ahb_slave.u_acknowledge_sync.first_stage*/D]

# Read data and the error flag are held stable while the acknowledge is
# high (they have no reset, so a core reset leaves them too), and the AHB
# side samples them only on the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]
# response holding registers: stable whenever the AHB side samples them
set_false_path -hold -from [get_cells {u_regs.response_data* u_regs.response_error*}] -to [get_clocks hclk]

# The core's synchronized reset is passed to hclk, where it turns transfers
# into ERROR responses.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_ahb_slave.u_core_reset_sync.first_stage*/D]
# core reset synchronizer: no hold check on an asynchronous capture
set_false_path -hold -to [get_pins u_ahb_slave.u_core_reset_sync.first_stage*/D]
