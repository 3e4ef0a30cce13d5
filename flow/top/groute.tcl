# ============================================================================
# groute.tcl: top global routing and repair
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/8_cts.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]

# ---- Global route -------------------------------------------------------------
# Signals to M7, which alone crosses the slices. M8 and M9 carry the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.2
# The clock roots lose the tree builder's double-spacing rule. With overflow
# left after the rounds, the router drops such a rule from one net at a time
# and runs all its rounds again, which took over 20 minutes a net.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "clock nets without their non-default rule: $relaxed"

# Overflow left after 15 rounds is kept for the detailed router, with a
# report every five rounds.
global_route -congestion_iterations 15 -allow_congestion -congestion_report_iter_step 5 \
  -congestion_report_file $top_dir/reports/9_route_congestion.rpt -verbose
write_db $top_dir/9_groute.odb
estimate_parasitics -global_routing

# No repair here. After this routing, repair_design stalled for 25 minutes on
# its first nets, each new repeater rerouting incrementally and recounting the
# overflow of the whole grid. Timing was repaired after the clock trees, and
# what the routed parasitics show is left to a post-route ECO.
set out [open $top_dir/reports/9_groute.txt w]
puts $out [format "worst setup slack (slow, global route)  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative slack (slow)             %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold slack (global route)         %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
puts [exec cat $top_dir/reports/9_groute.txt]
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $top_dir/reports/9_groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/9_groute_drv.txt
