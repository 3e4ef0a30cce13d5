# ============================================================================
# droute.tcl: top detailed routing
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/9_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ---- Detailed route -------------------------------------------------------------
# Iterations 0 to 6, as in the slice, where the later ones took 2,092
# violations to 0 in 20 minutes (R28). At the top, two iterations kept 4,114
# (R27); the later ones have not yet run here.
detailed_route \
  -output_drc $top_dir/reports/10_route_drc.rpt -droute_end_iter 6 -verbose 1

set out [open $top_dir/reports/10_route.txt w]
puts $out [format "router violations        %d" [detailed_route_num_drvs]]
close $out
write_db $top_dir/10_route_unfilled.odb
