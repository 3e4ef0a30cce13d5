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

# ---- Clock gate copies -----------------------------------------------------------
# R37's tree reached its registers at 350 to 414 ps at SS on placement estimates,
# against the slice's share of about 300 ps under the top's 600 ps cap. The
# latest groups were the largest gated ones (the remaining counts: 1,024
# registers, the read lanes and beats: 512 and 640, the north outputs: 559):
# each hangs four buffer levels below one ICGx1 whose clock pin the tree reaches
# at about 190 ps, and the free tree was delayed by ten buffers to match them.
# Every gate with more than gate_group registers is therefore copied: its
# registers are split into groups that lie close together (k-means on their
# positions, started from points spread along x), and each group gets its own
# copy of the gate at the group's centre, with the gate's clock, enable and
# test-enable nets. The copies are the same cell with the same inputs, so each
# register sees the same gated clock; the tree builder then gives each copy a
# subtree of one or two levels.
set gate_group 128
proc kmeans {points k} {
  # points: list of {x y}; returns the group index of each point
  set sorted [lsort -integer -index 0 $points]
  set n [llength $points]
  set centres {}
  for {set j 0} {$j < $k} {incr j} {
    lappend centres [lindex $sorted [expr {int(($j + 0.5) * $n / $k)}]]
  }
  set groups {}
  for {set round 0} {$round < 30} {incr round} {
    set groups {}
    foreach p $points {
      lassign $p x y
      set best -1
      set best_d 0
      for {set j 0} {$j < $k} {incr j} {
        lassign [lindex $centres $j] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $d < $best_d} { set best $j; set best_d $d }
      }
      lappend groups $best
    }
    set sums [lrepeat $k {0 0 0}]
    foreach p $points g $groups {
      lassign [lindex $sums $g] sx sy sn
      lset sums $g [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [incr sn]]
    }
    set moved 0
    for {set j 0} {$j < $k} {incr j} {
      lassign [lindex $sums $j] sx sy sn
      if {$sn == 0} continue
      set c [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      if {$c ne [lindex $centres $j]} { set moved 1 }
      lset centres $j $c
    }
    if {!$moved} break
  }
  return [list $groups $centres]
}
set gate_copies {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $sinks]
  if {$count <= $gate_group} continue
  set k [expr {($count + $gate_group - 1) / $gate_group}]
  lassign [kmeans $points $k] groups centres
  set nets [list $gclk]
  for {set j 1} {$j < $k} {incr j} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$j"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gclk getName]_copy$j"]
    $net setSigType [$gclk getSigType]
    [$copy findITerm GCLK] connect $net
    lassign [lindex $centres $j] cx cy
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    lappend nets $net
  }
  lassign [lindex $centres 0] cx cy
  $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
  set sizes [lrepeat $k 0]
  foreach iterm $sinks g $groups {
    lset sizes $g [expr {[lindex $sizes $g] + 1}]
    if {$g == 0} continue
    $iterm disconnect
    $iterm connect [lindex $nets $g]
  }
  lappend gate_copies [format "%s: %d registers in %d groups (%s)" [$gate getName] $count $k [join $sizes " "]]
}
puts "clock gates copied: [llength $gate_copies]"
foreach line $gate_copies { puts "  $line" }

# ---- Tree ---------------------------------------------------------------------
# SLVT buffers: the slice's tree took about 290 ps in LVT (R28), and the top's
# insertion cap of 600 ps leaves it about 250 ps beside the trunk; SLVT stages
# are some 13% faster at the same size. Sinks are clustered so that each leaf
# buffer drives a compact group beside the lane channels. The clock gates (and
# their copies) are clustered in fours within 20 um, and long branches get a
# buffer every 80 um: with the tree builder's defaults the leaf buffers that
# fed the gates took about 100 ps each, driving gates far apart, and the
# registers reached 289 to 397 ps (mean 340 ps); with these settings 278 to
# 369 ps (mean 317 ps), both on placement estimates at SS.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 20 \
  -distance_between_buffers 80 \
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
puts $out [format "clock gates copied         %d" [llength $gate_copies]]
# Register clock arrivals at SS, late, from the slice's clock pin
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
