# ============================================================================
# final.tcl: slice hand-off database, DEF and netlist
# ============================================================================

set dir $::env(SLICE_DIR)
# FINAL_SOURCE names the last ECO round's database.
read_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$dir/12_eco.odb"}]

write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v
