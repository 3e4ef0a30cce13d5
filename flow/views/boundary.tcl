# ============================================================================
# boundary.tcl: slice boundary paths, flat against the slice's model
# ============================================================================

set slice_view $::env(BOUNDARY_SLICE)
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}

# ---- Session ---------------------------------------------------------------------
# Flat: the sign-off's flat session. Model: the same libraries, top netlist,
# top SPEF, SDC and derates, with every slice as the hand-off Liberty cell.
if {$slice_view eq "netlist"} {
  source scripts/flat_session.tcl
} elseif {$slice_view eq "model"} {
  set root      [pwd]
  set mode      $::env(FLAT_MODE)
  set corner    $::env(FLAT_CORNER)
  set out_dir   $::env(FLAT_OUT)
  set label     "$mode $corner"
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set srams     {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
  set mode_sdc {
    func   {constraints/mcr_top_func.sdc constraints/mcr_top_crossings.sdc}
    sw_off {constraints/mcr_top_func.sdc constraints/mcr_top_sw_off.sdc constraints/mcr_top_crossings.sdc}
    shift  {constraints/mcr_top_shift.sdc constraints/mcr_top_crossings.sdc}
  }
  proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
  }
  proc note {text} { puts $text }
  file mkdir $out_dir
  foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(BOUNDARY_SLICE_LIB)] {
    if {![file isfile $path]} { fail "input file '$path' does not exist" }
  }

  # Clock gate views without the condition on their falling arc, as in the
  # flat session, or shift leaves the gated registers untimed.
  file mkdir $out_dir/liberty
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set path [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
      if {$group eq "SEQ"} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regsub -all {(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          fail "$path: no clock-gate arc to mend"
        }
        set path $out_dir/liberty/[file tail $path]
        set handle [open $path w]
        puts -nonewline $handle $text
        close $handle
      }
      read_liberty $path
    }
  }
  foreach sram $srams { read_liberty $libraries/$sram.lib }
  read_liberty $::env(BOUNDARY_SLICE_LIB)

  read_verilog $::env(FLAT_TOP_NETLIST)
  if {[catch {link_design -no_black_boxes mcr_top} message]} { fail "mcr_top does not link: $message" }
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell] || [get_property $cell is_hierarchical]} { fail "$slice is not the slice's Liberty cell" }
  }

  set handle [open $::env(FLAT_TOP_SPEF)]
  set divider /
  while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  sta::set_path_divider $divider
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { fail "$::env(FLAT_TOP_SPEF): $message" }
  sta::set_path_divider /

  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  foreach sdc [dict get $mode_sdc $mode] {
    if {[catch {uplevel #0 [list source [file join $root $sdc]]} message]} { fail "$sdc: $message" }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $srams]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells $srams]
} else {
  puts "FAIL: BOUNDARY_SLICE is $slice_view, wanted netlist or model"
  exit 1
}

# ---- Boundary classes ----------------------------------------------------------
# The classes of the flat timing check
proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

set boundaries {broadcast bc_* admission adm_* transmit ftx_* credit cr_* configuration cfg_*}
set report [open $::env(FLAT_OUT)/boundary.txt w]
foreach {check side} {setup max hold min} {
  foreach {name pattern} $boundaries {
    set pins [get_pins -quiet [lmap slice $slices {string cat $slice/$pattern}]]
    if {![llength $pins]} { fail "no pin $pattern on the slices" }
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      set line [format "%-6s %-14s no timed path" $check $name]
    } else {
      set worst [lindex $paths 0]
      set line [format "%-6s %-14s slack %8s ps arrival %8s ps required %8s ps  %s -> %s" $check $name \
                  [ps [$worst slack]] [ps [$worst data_arrival_time]] [ps [$worst data_required_time]] \
                  [get_full_name [[[$worst path] start_path] pin]] [get_full_name [[$worst vertex] pin]]]
    }
    puts $report $line
    puts "boundary $line"
  }
}
close $report
puts "BOUNDARY DONE $slice_view $::env(FLAT_MODE) $::env(FLAT_CORNER)"
