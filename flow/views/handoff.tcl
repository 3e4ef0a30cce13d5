# ============================================================================
# handoff.tcl: hand-off views of one level
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set out       $::env(HANDOFF_DIR)
set design    $::env(HANDOFF_DESIGN)
set what      $::env(HANDOFF_WHAT)

# ---- Abstract and netlists -----------------------------------------------------
if {$what eq "abstract"} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} { lappend physical [$master getName] }
  }
  puts "physical-only masters: [lsort $physical]"
  write_verilog $out/${design}_physical.v
  write_verilog -remove_cells $physical $out/$design.v
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# ---- Libraries of one corner ---------------------------------------------------
# One corner a session: with several loaded, every model gets the slow
# clock-to-output, which hides hold at the level above.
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

read_db $::env(HANDOFF_DB)

# ---- Parasitics ----------------------------------------------------------------
# The flow's extraction, with its cut resistances. The platform has one RC
# model, so every corner's SPEF holds the same values.
proc check_annotation {report} {
  report_parasitic_annotation > $report
  set channel [open $report]
  set annotation [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in $report"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$unannotated > $nets / 100} {
    error "$unannotated of $nets drivers have no parasitics in $report"
  }
  puts "parasitics: $unannotated of $nets drivers unannotated"
}

# The constraints come ahead of the parasitics, as in the slice views: read
# after them, set_load puts its 10 fF into every pin of the model (10.998 in
# place of 0.998 fF on a broadcast input of the slice, and 27 ps on an output
# arc).
if {$what eq "lib"} {
  foreach sdc $::env(HANDOFF_SDC) { read_sdc $sdc }
  set_propagated_clock [all_clocks]

  source flow/slice/extract.tcl
  extract $out/${design}_$corner.spef
  # OpenRCX keeps its result in the database, where the timer does not look.
  read_spef $out/${design}_$corner.spef
  check_annotation $out/logs/${design}_${corner}_annotation.txt

  # The source latency is the level above's.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  exit
}

# ---- Constraints of one mode ---------------------------------------------------
# Read as sign-off reads them, so that each budget's reference pin is the
# register at the level's mean clock arrival with its wires.
if {$what eq "sdc"} {
  read_spef $out/${design}_$corner.spef
  check_annotation $out/logs/${design}_sdc_$::env(HANDOFF_MODE)_annotation.txt
  set ::env(SIGNOFF_MODE)   $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   slow
  set ::clock_tree_built    1
  foreach sdc $::env(HANDOFF_SDC) { source $sdc }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  write_sdc -no_timestamp $out/${design}_$::env(HANDOFF_MODE).sdc
  exit
}

error "HANDOFF_WHAT is $what, wanted abstract, lib or sdc"
