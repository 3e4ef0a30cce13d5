# ============================================================================
# slice_lib.tcl: timing model of mcr_slice at one corner
# ============================================================================

# One corner a session, because a session with several gives every view the
# slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}

# The fakeram views are typical only, so every corner reads the same model.
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram7_256x32.lib

read_db $::env(VIEWS_SOURCE)

# The SDC has no set_driving_cell, since write_timing_model would count the
# clock driver into every arc.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  # OpenRCX keeps its result in the database, where the timer does not look:
  # the views of R33 to R40 were written with no wire at all (a register
  # mean of 201.0 ps at SS on run M against about 350 ps in sign-off). The
  # extraction is written out and read back, and the model is refused when
  # more than 1% of the drivers stay unannotated.
  source flow/slice/extract.tcl
  file delete $::env(VIEWS_DIR)/mcr_slice_$corner.spef
  extract $::env(VIEWS_DIR)/mcr_slice_$corner.spef
  # A database without wires gives no SPEF (RCX-0134); the count below then
  # refuses it.
  if {[file exists $::env(VIEWS_DIR)/mcr_slice_$corner.spef]} {
    read_spef $::env(VIEWS_DIR)/mcr_slice_$corner.spef
  }
  set annotation_file $::env(VIEWS_DIR)/mcr_slice_${corner}_annotation.txt
  report_parasitic_annotation > $annotation_file
  set channel [open $annotation_file]
  set annotation [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "$annotation_file: no count of unannotated drivers"
  }
  # Sign-off's own extraction of run M leaves 46 drivers unannotated (nets
  # with no wire), so 1% of the nets allows for those and nothing more.
  set nets [llength [[ord::get_db_block] getNets]]
  if {$unannotated > $nets / 100} {
    error "$unannotated of $nets drivers have no parasitics after the extraction of $::env(VIEWS_SOURCE)"
  }
  puts "parasitics: $unannotated of $nets drivers unannotated"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The source latency is the top's, so the model leaves it out.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mcr_slice_$corner -cell_name mcr_slice \
  $::env(VIEWS_DIR)/mcr_slice_$corner.lib

# Clock arrival at the registers, from the clock pin: the model gives only
# the extremes, and the top balances its own registers to the mean.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
}
if {[llength $arrivals] == 0} { error "no register clock arrival in the slice" }
set total 0.0
foreach arrival $arrivals { set total [expr {$total + $arrival}] }
set report [open $::env(VIEWS_DIR)/mcr_slice_${corner}_clock.txt w]
puts $report [format "registers          %d" [llength $arrivals]]
puts $report [format "register_min_ps    %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $report [format "register_mean_ps   %.1f" [expr {$total / [llength $arrivals]}]]
puts $report [format "register_max_ps    %.1f" [tcl::mathfunc::max {*}$arrivals]]
close $report
