# ============================================================================
# mcr_slice.sdc: slice partition constraints, functional mode
# ============================================================================
# Units are ps and fF. The slice flow reads this file on its own, and sign-off
# reads it as mode func.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free (no SIGNOFF_MODE there), so that
# placement and repair see the shift paths too. Sign-off holds them as below.
if {![info exists ::env(SIGNOFF_MODE)]} {
    # Flow only: the enables are static in operation and switch at the 100 MHz
    # shift rate in test, so their trees get ten clock periods, not one.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    # Flow only: hold stays at the launch edge, as for one period
    set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]
} else {
    # Functional operation: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: clock gates' test enables released
    set_case_analysis 0 [get_ports test_mode]
}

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
# Port budgets
# ----------------------------------------------------------------------------
# Every south port meets a register in the top's south strip, one cycle away.
# Bobwhite-MCR plan, section 6.2, leaves 1000 - 92 (clock offset with OCV) - 30
# (uncertainty) = 877 ps on that hop for clock-to-output, wire and setup, and
# the budgets share it as follows (ps):
#
#   port             slice's own path        output or input delay   top's share
#   bc_ cr_ cfg_     pin to register  320    1000 - 320 - 30 = 650   877 - 320 = 557
#   adm_ cfg_r       register to pin  420    1000 - 420 - 30 = 550   877 - 420 = 457
#
# The top's 557 ps carry 215 um of strip wire from the half register, and its
# 457 ps carry 130 um and, under slices 2 and 3, the south clamp (79 ps).
#
# ftx_* leave the top with 400 ps of output delay, so the slice's transmit
# register has 1000 - 400 - 30 = 570 ps to the top's pin. The slice keeps 420
# (output delay 550), and the top has 150 for the clamp (79 derated), the port
# buffer and strip wire (39), the slices' clock offset (20) and trunk OCV (12).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set south_inputs  [get_ports {slice_rst_n slice_id* bc_* cr_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set south_outputs [get_ports {adm_* cfg_rvalid cfg_rdata*}]
set north_outputs [get_ports ftx_*]
set scan_inputs   [get_ports {scan_in* scan_en test_mode}]
set scan_outputs  [get_ports scan_out*]

# broadcast, credit and configuration inputs
# The top holds these inputs 50 ps past the mean clock arrival, so that their
# hold padding sits in the top's south strip (16% of its rows used) and not in
# the slice's south band. With -min 0, hold repair put 563 buffer chains on
# these inputs and the band's router violations followed (R16, R26).
set_input_delay  {*}$outside -min 50  $south_inputs
set_input_delay  {*}$outside -max 650 $south_inputs

# admission flags and configuration read data
set_output_delay {*}$outside -min 0   $south_outputs
set_output_delay {*}$outside -max 550 $south_outputs

# fabric transmit
set_output_delay {*}$outside -min 0   $north_outputs
set_output_delay {*}$outside -max 550 $north_outputs

# scan, 40% of the period
set_input_delay  {*}$outside -min 0   $scan_inputs
set_input_delay  {*}$outside -max 400 $scan_inputs
set_output_delay {*}$outside -min 0   $scan_outputs
set_output_delay {*}$outside -max 400 $scan_outputs
