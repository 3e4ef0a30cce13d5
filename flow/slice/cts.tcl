# ============================================================================
# cts.tcl: slice clock tree, then setup and hold repair
# ============================================================================

set here [file dirname [info script]]
set dir $::env(SLICE_DIR)
read_db $dir/8_place.odb
source $here/corners.tcl
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# ---- SRAM clock pins off the tree ------------------------------------------------
# Left on the net, the SRAMs get a tree of their own, and the register tree is
# delayed by a chain of buffers to match it. They are hung on the register
# tree's last levels after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# ---- Clock gates upsized -------------------------------------------------------
# The wrapper instantiates ICGx1 (RVT), which drove its subtree's first buffer,
# about 39 um away, in 92 ps at SS: u_read.u_lane_gate's output came 92.4 ps
# after its clock pin, and every gated branch was that much late, so the free
# registers were delayed to match (R43). ICGx4 in SLVT takes 34 ps there; on
# the same placement the registers' clocks came to 290.5 to 375.2 ps in place
# of 323.3 to 414.3 ps, and global routing read -114.0 ps and hold -13.8 ps in
# place of -240.6 ps and -63.0 ps after its second route (R43, trial t5). The
# equivalence check proves clock gates as enables, so the cell may change.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_SL
  }
}

# ---- Tree ---------------------------------------------------------------------
# SLVT buffers: the slice's tree took about 290 ps in LVT (R28), and the top's
# insertion cap of 600 ps leaves it about 250 ps beside the trunk; SLVT stages
# are some 13% faster at the same size. Sinks are clustered so that each leaf
# buffer drives a compact group beside the lane channels.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ---- SRAM clock pins back on the tree ------------------------------------------
# Each SRAM gets its own buffer beside its clock pin, fed from the input net of
# the nearest leaf buffer, so it is clocked about one buffer stage before the
# flops that it drives.
# Only leaves of the free tree that clock registers qualify: a leaf behind a
# clock gate would gate the SRAM's clock with it.
proc behind_clock_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    if {[$driver findITerm A] eq "NULL"} { return 0 }
    set inst $driver
  }
  error "clock path above [$inst getName] is deeper than 64 buffers"
}
# A leaf that clocks registers, not one that feeds the clock gates early
proc clocks_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set free_leaves {}
foreach leaf [get_cells -hierarchical clkbuf_leaf_*] {
  set inst [$block findInst [get_full_name $leaf]]
  if {![behind_clock_gate $inst] && [clocks_registers $inst]} { lappend free_leaves $inst }
}
if {[llength $free_leaves] == 0} { error "no leaf buffer of the free clock tree" }

# BUFx6f, since each drives one clock pin: the BUFx12f of R37 stood at the
# lane channels' row ends and drew the worst static drop (35 to 50 uW each).
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach entry $srams {
  set sram [lindex $entry 0]
  set pin  [$sram findITerm clk]
  set box  [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach inst $free_leaves {
    set loc [$inst getLocation]
    set distance [expr {abs([lindex $loc 0] - $pin_x) + abs([lindex $loc 1] - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_sram_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
# ---- Buffer at the clock pin -------------------------------------------------
# The tree's root buffer stands near the middle of the sinks, so the port's
# driver (the SDC's BUFx2) would charge the whole wire to it: 132 ps in the
# first tree. A BUFx12f beside the pin takes that wire; the port then sees one
# input pin.
set port_net [$block findNet clk]
set port_pin [$block findBTerm clk]
set port_box [$port_pin getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_port]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[$port_box yMax] + 540}]
$port_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_port_buffered]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net

global_connect
estimate_parasitics -placement
detailed_placement

# ---- Port budgets from the built tree -------------------------------------
# The SDC's at_mean_arrival takes the mean latency once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Repair -------------------------------------------------------------------
# Hold margin of 10 ps, because hold inside a block read 4 to 6 ps worse when
# timed flat with the top.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -allow_setup_violations
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Reports -------------------------------------------------------------------
set reports $dir/reports
report_clock_skew > $reports/9_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/9_cts_latency.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  -corner slow > $reports/9_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast > $reports/9_cts_hold_paths.txt
set out [open $reports/9_cts.txt w]
puts $out [format "worst setup slack (slow)   %.1f ps" [sta::worst_slack -max]]
puts $out [format "total negative slack       %.1f ps" [sta::total_negative_slack -max]]
puts $out [format "worst hold slack (both)    %.1f ps" [sta::worst_slack -min]]
puts $out [format "clock buffers              %d" [llength [get_cells -hierarchical clkbuf*]]]
# Register clock arrivals at SS, late, from the clock's edge
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match *DF* [[$inst getMaster] getName]]} continue
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $out [format "register clock arrival     min %.1f mean %.1f max %.1f ps (%d registers)" \
  [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [lindex $arrivals end] [llength $arrivals]]
close $out
puts [exec cat $reports/9_cts.txt $reports/9_cts_skew.txt]

write_db $dir/9_cts.odb
