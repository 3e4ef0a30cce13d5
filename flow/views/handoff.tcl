# ============================================================================
# handoff.tcl: extracted SPEF, timing model or abstract of a level
# ============================================================================

# One corner a session: with several loaded, every model gets the slow
# clock-to-output, which hides hold at the level above.
set platform  $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set out       $::env(HANDOFF_DIR)
set design    $::env(HANDOFF_DESIGN)
set what      $::env(HANDOFF_WHAT)

read_db $::env(HANDOFF_DB)

# ---- Abstract ------------------------------------------------------------------
if {$what eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# ---- Libraries of the corner -------------------------------------------------------
set corner $::env(HANDOFF_CORNER)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
  }
  read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*]] 0]
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $libraries/$sram.lib
}
if {[info exists ::env(HANDOFF_BLOCK_LIB)] && $::env(HANDOFF_BLOCK_LIB) ne ""} {
  read_liberty $::env(HANDOFF_BLOCK_LIB)
}

# ---- Parasitics ----------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$what eq "spef"} {
  write_spef $out/$design.spef
  exit
}
# OpenRCX keeps its result in the database, where the timer does not look:
# the extraction is written out and read back for the model, and the model is
# refused when more than 1% of the drivers stay unannotated.
write_spef $out/logs/${design}_$corner.spef
read_spef $out/logs/${design}_$corner.spef
report_parasitic_annotation > $out/logs/${design}_${corner}_annotation.txt
set channel [open $out/logs/${design}_${corner}_annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in $out/logs/${design}_${corner}_annotation.txt"
}
set nets [llength [[ord::get_db_block] getNets]]
if {$unannotated > $nets / 100} {
  error "$unannotated of $nets drivers have no parasitics after the extraction of $::env(HANDOFF_DB)"
}

# ---- Timing model ------------------------------------------------------------------
# The SDC has no set_driving_cell, since write_timing_model would count the
# clock driver into every arc. The source latency is the level above's.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
