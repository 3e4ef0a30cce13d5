# ============================================================================
# final.tcl: slice hand-off database, DEF and netlist
# ============================================================================

set dir $::env(SLICE_DIR)
read_db $dir/12_eco.odb

write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v
