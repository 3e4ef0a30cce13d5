# ============================================================================
# mcr_slice_shift.sdc: slice partition constraints, scan shift
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: clock gates held open
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so the macros get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the tester period on every port
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -max 4000 $inputs

# The south inputs keep the functional mode's 50 ps hold budget, since the
# top's registers and buffers that drive them are the same in shift.
set south_inputs [get_ports {slice_rst_n slice_id* bc_* cr_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 50   $south_inputs
set_input_delay  {*}$outside -max 4000 $south_inputs
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 4000 [all_outputs]
