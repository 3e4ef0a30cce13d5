# ============================================================================
# cts.tcl: top clock trees, then setup and hold repair
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/7_place.odb
source flow/top/corners.tcl
read_top_sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ---- SRAM and slice clock pins off the tree --------------------------------------
# Left on the net, the table SRAMs join the slices on the macro tree and are
# clocked well before the registers that they feed, and the tool delays the
# whole register tree by the slices' insertion (over 400 ps of delay chain).
# The SRAMs are hung on the register tree after it is built, and the slices
# get a trunk of their own.
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set pin [$inst findITerm clk]
  if {[string match fakeram* [$master getName]]} {
    lappend srams $inst
  } else {
    lappend slices $inst
  }
  $pin disconnect
}

# ---- Register trees ---------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ---- SRAM clock pins back on the tree ------------------------------------------
# Only leaves of the free clk tree qualify: a leaf behind a clock gate would
# gate the SRAM's clock with it, and hclk leaves are another clock.
proc leaf_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return gated }
    if {[$driver findITerm A] eq "NULL"} { return "" }
    set inst $driver
  }
  error "clock path above [$inst getName] is deeper than 64 buffers"
}
proc clocks_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set leaves {}
foreach leaf [get_cells -hierarchical clkbuf_leaf_*] {
  set inst [sta::sta_to_db_inst $leaf]
  if {[leaf_source $inst] eq "clk" && [clocks_registers $inst]} { lappend leaves $inst }
}
if {[llength $leaves] == 0} { error "no leaf buffer of the free clk tree" }

set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach inst $leaves {
    set loc [$inst getLocation]
    set distance [expr {abs([lindex $loc 0] - $pin_x) + abs([lindex $loc 1] - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_sram_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
}

# ---- Buffers at the clock pins ------------------------------------------------------
# The root buffers stand near the middle of their sinks, so each port's
# driver would charge the whole wire to them. A BUFx12f beside each pin takes it.
foreach port {clk hclk} {
  set port_net [$block findNet $port]
  set port_pin [$block findBTerm $port]
  set port_box [$port_pin getBBox]
  set die [$block getDieArea]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  # One row inside the die from the pin's edge
  set x [expr {min(max($x, [$die xMin] + 1080), [$die xMax] - 2160)}]
  set y [expr {min(max($y, [$die yMin] + 1080), [$die yMax] - 1080)}]
  set port_buffer [odb::dbInst_create $block $clock_buffer clkbuf_port_$port]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${port}_port_buffered]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $root_net
}

# ---- Slice trunk --------------------------------------------------------------------
# An H-tree from the buffered clock pin to the four slice clock pins: a root
# at the top of the south strip, one buffer at each half, a repeater half way,
# and one buffer under each slice pin. Each slice pin gets the same wire length.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_source [$block findNet clk_port_buffered]
proc trunk_stage {name x y feed} {
  global block trunk_buffer
  set buffer [odb::dbInst_create $block $trunk_buffer $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}
set pin_x {}
foreach slice $slices {
  set box [[$slice findITerm clk] getBBox]
  lappend pin_x [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [$box yMin]] $slice]
}
set pin_x [lsort -real -index 0 $pin_x]
set strip_y [expr {[lindex $pin_x 0 1] - 4.0}]
set middle  [expr {([lindex $pin_x 1 0] + [lindex $pin_x 2 0]) / 2}]
set root [trunk_stage clkbuf_trunk_root $middle $strip_y $trunk_source]
foreach side {west east} pair {{0 1} {2 3}} {
  set half_x [expr {([lindex $pin_x [lindex $pair 0] 0] + [lindex $pin_x [lindex $pair 1] 0]) / 2}]
  set repeat [trunk_stage clkbuf_trunk_${side}_repeat [expr {($middle + $half_x) / 2}] $strip_y $root]
  set half [trunk_stage clkbuf_trunk_${side} $half_x $strip_y $repeat]
  foreach k $pair {
    lassign [lindex $pin_x $k] x y slice
    set net [trunk_stage clkbuf_trunk_[$slice getName] $x [expr {$y - 2.5}] $half]
    [$slice findITerm clk] connect $net
  }
}

global_connect
estimate_parasitics -placement

# ---- Top registers balanced to the slices' registers ---------------------------------
# The slices' registers see the clock at their pin plus the model's own
# insertion (max_clock_tree_path). The top's tree is then delayed by a chain
# of buffers at its root, so that its latest register matches theirs.
proc clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
  }
  return $arrivals
}
proc top_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    # hclk registers: the AHB slave and its reset synchronizer
    if {[string match u_ahb_* [$inst getName]]} { continue }
    lappend pins $pin
  }
  return $pins
}
set library [open $views_dir/mcr_slice_SS.lib]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} [read $library] -> slice_insertion
close $library
set slice_pins [lmap slice $slices {get_pins [$slice getName]/clk}]
set slice_registers [expr {[tcl::mathfunc::max {*}[clock_arrivals $slice_pins]] + $slice_insertion}]
set top_registers [tcl::mathfunc::max {*}[clock_arrivals [top_register_pins]]]
set delay_stages [expr {max(0, round(($slice_registers - $top_registers) / 17.0))}]
puts [format "slice registers %.1f ps, top registers %.1f ps: %d delay stages" \
  $slice_registers $top_registers $delay_stages]

set delay_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set loads {}
foreach iterm [$trunk_source getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_trunk_root"} { lappend loads $iterm }
}
set anchor [[lindex $loads 0] getInst]
set feed $trunk_source
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $delay_buffer clkbuf_top_delay_$stage]
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set feed [odb::dbNet_create $block clkbuf_top_delay_${stage}_clk]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}
estimate_parasitics -placement
puts [format "after the chain: top registers %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[clock_arrivals [top_register_pins]]] \
  [tcl::mathfunc::max {*}[clock_arrivals [top_register_pins]]]]
detailed_placement -max_displacement {1000 250}

# ---- Port budgets from the built tree -------------------------------------
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -format full_clock_expanded -corner slow > $top_dir/reports/8_cts_tree_paths.txt
report_clock_latency -include_internal_latency > $top_dir/reports/8_cts_tree_latency.txt

write_db $top_dir/8_cts_tree.odb

# ---- Repair -------------------------------------------------------------------
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# About 2,000 scan-shift and 1,300 functional endpoints miss hold after the
# tree, more than the default buffer allowance (RSZ-0060 at 9,556).
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
repair_design
detailed_placement -max_displacement {1000 250}
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Reports -------------------------------------------------------------------
set reports $top_dir/reports
report_clock_skew > $reports/8_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/8_cts_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -corner slow > $reports/8_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/8_cts_hold_paths.txt

# Clock arrival at each slice pin and the range over the top's registers, at SS
set out [open $reports/8_cts.txt w]
puts $out [format "worst setup slack (slow)   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative slack       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold slack (both)    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "clock buffers              %d" [llength [get_cells -hierarchical clkbuf*]]]
foreach k {0 1 2 3} {
  set arrival [get_property [get_pins u_slice$k/clk] arrival_max_rise]
  puts $out [format "clock at u_slice%d/clk       %.1f ps" $k $arrival]
}
set arrivals [clock_arrivals [top_register_pins]]
set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts $out [format "top flop clock arrivals    %.1f to %.1f ps" $low $high]
close $out
puts [exec cat $reports/8_cts.txt]

write_db $top_dir/8_cts.odb
