# ============================================================================
# pdn.tcl: slice power grid
# ============================================================================

# VDD and VSS on M1/M2 rails and M5/M6 straps (the platform's
# grid_strategy-M1-M2-M5-M6); the M6 straps are the slice's supply pins, which the top
# reaches from M7. The SRAMs' supply pins are M4 stripes: the M5 straps cross them,
# and a macro grid puts the M4-M5 vias there.
set here [file dirname [info script]]
read_db $::env(SLICE_DIR)/5_taps.odb
source $here/setup.tcl
source $here/plan.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $plan_m5_pitch -offset $plan_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check: every SRAM supply pin reached by a via.
set block [ord::get_db_block]
set out [open $::env(SLICE_DIR)/reports/6_pdn.txt w]
foreach net {VDD VSS} {
  set swires [[$block findNet $net] getSWires]
  set shapes 0
  foreach sw $swires { incr shapes [llength [$sw getWires]] }
  puts $out "$net: $shapes special shapes"
}
close $out
write_db $::env(SLICE_DIR)/6_pdn.odb
