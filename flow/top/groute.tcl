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
set_global_routing_layer_adjustment M3-M5 0.2
# Over the table SRAMs only M6 runs east-west. At 0.2 the strip's buses
# overflowed there by one track a gcell (1,279 in all, R35 run E); at 0.1
# the overflow fell to 291, 180 of it one scan net over slice 3 (R38).
set_global_routing_layer_adjustment M6-M7 0.1
# The clock roots lose the tree builder's double-spacing rule. With overflow
# left after the rounds, the router drops such a rule from one net at a time
# and runs all its rounds again, which took over 20 minutes a net. The trunk
# to the slice pins keeps its own rule: run Z's global routes ended with no
# overflow (R42), and without the rule its stages took 69 to 75 ps each on
# the routes against 53 ps in the plan.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "clock nets without their non-default rule: $relaxed"

# Overflow left after 15 rounds is kept for the detailed router, with a
# report every five rounds.
global_route -congestion_iterations 15 -allow_congestion -congestion_report_iter_step 5 \
  -congestion_report_file $top_dir/reports/9_route_congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $top_dir/9_groute_estimate.spef
# The estimates are written once for each corner, as NAME_CORNER.spef.
set out [open $top_dir/reports/9_groute.txt w]
puts $out "routed"
puts $out [format "  worst setup slack (slow)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  total negative slack       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  worst hold slack           %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
close $out

# ---- Repair on the routes' parasitics ------------------------------------------
# With the router's own parasitics, every repair move reroutes its nets
# incrementally and recounts the overflow of the whole grid: repair_design
# stalled for 25 minutes on its first nets (R30). The routes' parasitics are
# therefore read back from a SPEF over placement estimates, so untouched nets
# keep their routed values and edited ones are estimated from placement. The
# top is then routed again from scratch.
estimate_parasitics -placement
read_spef -corner slow $top_dir/9_groute_estimate_slow.spef
read_spef -corner fast $top_dir/9_groute_estimate_fast.spef
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# Hold only where setup allows, as after the tree (cts.tcl).
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
source flow/top/strips.tcl
move_off_slices
detailed_placement -max_displacement {1000 250}
check_placement -verbose
global_connect
set out [open $top_dir/reports/9_groute.txt a]
puts $out "repaired, before routing again"
puts $out [format "  worst setup slack (slow)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  total negative slack       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  worst hold slack           %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
close $out

global_route -congestion_iterations 15 -allow_congestion -congestion_report_iter_step 5 \
  -congestion_report_file $top_dir/reports/9_route_congestion_repaired.rpt -verbose
write_db $top_dir/9_groute.odb
estimate_parasitics -global_routing

set out [open $top_dir/reports/9_groute.txt a]
puts $out "repaired and routed again"
puts $out [format "  worst setup slack (slow)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  total negative slack       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  worst hold slack           %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
close $out
puts [exec cat $top_dir/reports/9_groute.txt]
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $top_dir/reports/9_groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/9_groute_drv.txt
