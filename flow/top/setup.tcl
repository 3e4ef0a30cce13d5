# ============================================================================
# setup.tcl: libraries, views and constraints of mcr_top
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set top_dir   $::env(TOP_DIR)
set views_dir $::env(VIEWS_DIR)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $views_dir/mcr_slice.lef

# Timing views at the slow corner
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $libraries/fakeram7_256x32.lib
read_liberty $libraries/fakeram_256x64.lib

# Until the slice is placed it has no timing model, and paths through it stay
# untimed.
set slice_timing [file exists $views_dir/mcr_slice_SS.lib]
if {$slice_timing} {
  read_liberty $views_dir/mcr_slice_SS.lib
} else {
  puts "WARNING: no timing model of mcr_slice; paths through the slices are untimed"
}

# Called by each stage after its database is read
# The same cells are barred as in synthesis and in the later stages. Without
# this, repair at placement used the HB delay cells as wire buffers, at up to
# 224 ps a stage.
proc load_constraints {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}]
  read_sdc $::env(TOP_SDC)
  read_sdc constraints/mcr_top_crossings.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}
