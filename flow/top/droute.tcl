# ============================================================================
# droute.tcl: top detailed routing and fill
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

write_db $top_dir/10_route_unfilled.odb

# ---- Fill -----------------------------------------------------------------------
# The single-site rows that let the detailed placer step over the slice band
# hold no cell and get no fill.
foreach row [[ord::get_db_block] getRows] {
  if {[string match band_row_* [$row getName]]} { odb::dbRow_destroy $row }
}
# Fillers of every Vt: the placer fills beside each cell with its own implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set out [open $top_dir/reports/10_route.txt w]
puts $out [format "router violations        %d" [detailed_route_num_drvs]]
close $out
write_db $top_dir/10_route.odb
