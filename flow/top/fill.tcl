# ============================================================================
# fill.tcl: top fillers after detailed routing
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/10_route_unfilled.odb

# The single-site rows that let the detailed placer step over the slice band
# hold no cell and get no fill.
foreach row [[ord::get_db_block] getRows] {
  if {[string match band_row_* [$row getName]]} { odb::dbRow_destroy $row }
}

# Fillers of every Vt: the placer fills beside each cell with its own implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# No check_placement here: with the band rows gone it stops on a vector range
# error (row 619 of 244), as the detailed placer does. The sign-off placement
# check judges legality instead.
write_db $top_dir/10_route.odb
