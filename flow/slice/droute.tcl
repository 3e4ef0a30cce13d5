# ============================================================================
# droute.tcl: slice detailed routing and fill
# ============================================================================

set here [file dirname [info script]]
set dir $::env(SLICE_DIR)
read_db $dir/10_groute.odb
source $here/corners.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# ---- Detailed route -------------------------------------------------------------
# Iterations 0 to 6: 12,134, 2,092, 1,600, 34, 6, 6 and 0 violations (R28).
# The first two take about 20 minutes each, the rest work only where
# violations remain.
detailed_route \
  -output_drc $dir/reports/11_route_drc.rpt -droute_end_iter 6 -verbose 1

write_db $dir/11_route_unfilled.odb

# ---- Fill -----------------------------------------------------------------------
# Fillers of every Vt: the placer fills beside each cell with its own implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set out [open $dir/reports/11_route.txt w]
puts $out [format "router violations        %d" [detailed_route_num_drvs]]
close $out
write_db $dir/11_route.odb
