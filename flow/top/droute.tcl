# ============================================================================
# droute.tcl: top detailed routing
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/9_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ---- Detailed route -------------------------------------------------------------
# Iterations 0 and 1 only, as in the slice: the global routes keep overflow
# at the strip's top rows and between the table SRAMs, which more iterations
# cannot remove in the time of a first pass.
detailed_route \
  -output_drc $top_dir/reports/10_route_drc.rpt -droute_end_iter 1 -verbose 1

set out [open $top_dir/reports/10_route.txt w]
puts $out [format "router violations        %d" [detailed_route_num_drvs]]
close $out
write_db $top_dir/10_route_unfilled.odb
