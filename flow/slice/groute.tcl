# ============================================================================
# groute.tcl: slice global routing and repair
# ============================================================================

set here [file dirname [info script]]
set dir $::env(SLICE_DIR)
read_db $dir/9_cts.odb
source $here/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---- Global route -------------------------------------------------------------
# M5 and M6 pass over the SRAMs; M2 to M4 carry the channel fan-out.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M5 0.2
# Over the SRAMs, which block M1 to M4, M6 is the only layer that runs
# east-west. Derated by 0.2 it filled there, and the clock nets between the
# lane channels went round the SRAMs through the bands: clknet_1_1__leaf_clk
# took 150 um of M4 and 195 um of M5 guides for a 69 x 49 um box, 115.7 ps
# of wire, and the registers' clocks spread from 341.4 to 646.0 ps at the
# first route (R40, run J). With M6 not derated the same nets cross on M6,
# the spread is 346.6 to 488.6 ps and the first route reads -159.3 ps in
# place of -580.4 ps, with no overflow.
set_global_routing_layer_adjustment M6 0.0
# The clock nets lose the tree builder's double-spacing rule. With overflow
# left after the rounds, the router drops such a rule from one net at a time
# and runs all its rounds again (R38).
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "clock nets without their non-default rule: $relaxed"

# Overflow left after 15 rounds is left to the detailed router: run C's 50
# rounds took 25 minutes and still ended with overflow (R38).
global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $dir/reports/10_route_congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $dir/10_groute_estimate.spef
# The estimates are written once for each corner, as NAME_CORNER.spef.
proc summary {file mode title} {
  set report [open $file $mode]
  puts $report $title
  puts $report [format "  worst setup slack (slow)   %8.1f ps" [sta::worst_slack -max]]
  puts $report [format "  total negative slack       %8.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "  worst hold slack (fast)    %8.1f ps" [sta::worst_slack -min]]
  puts $report [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
  close $report
}
summary $dir/reports/10_groute.txt w "routed"

# ---- Repair on the routes' parasitics ------------------------------------------
# With the router's own parasitics each repair move reroutes its nets
# incrementally, and that stopped the stage with GRT-0183 (heap underflow in the
# maze router) on a signal net. The routes' parasitics are read back from a
# SPEF over placement estimates instead, so untouched nets keep their routed
# values and edited ones are estimated from placement, and the slice is routed
# again from scratch (about six minutes).
estimate_parasitics -placement
read_spef -corner slow $dir/10_groute_estimate_slow.spef
read_spef -corner fast $dir/10_groute_estimate_fast.spef
repair_design
repair_timing -setup -setup_margin 5
# Hold is repaired only where setup allows: with -allow_setup_violations the
# hold pass took setup from +5.6 to -279.7 ps with 5,215 buffers (R38, B2).
# What remains is left to the ECO stage, on extracted parasitics.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
summary $dir/reports/10_groute.txt a "repaired, before routing again"

global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $dir/reports/10_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
summary $dir/reports/10_groute.txt a "routed again"
puts [exec cat $dir/reports/10_groute.txt]
write_db $dir/10_groute.odb
