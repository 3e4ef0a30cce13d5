# ============================================================================
# place.tcl: global placement and design repair of mcr_top
# ============================================================================

source flow/top/setup.tcl
read_db $top_dir/6_pdn.odb
load_constraints

set block     [ord::get_db_block]
set south_top [[odb::dbDoubleProperty_find $block mcr_south_top] getValue]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/top/scan.tcl

# Clamps are left free to resize. Marked dont_touch, they stop repair_design
# from buffering the clamp enable (RSZ-3006), and a resize keeps the instance
# name that the UPF maps the isolation onto.
set clamps [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { dict set clamps [$inst getName] 1 }
}

# Switched slice outputs
# Each output of slices 2 and 3 runs straight into its clamp. A repair cell
# on such a net would sit on VDD with its input floating while VDD_SW is off:
# run Z's hold repair at global routing put eight hold buffers between
# u_slice3's admission outputs and their clamps. The nets are marked
# dont_touch in the database, so every later stage leaves them alone.
set switched_nets 0
foreach name {u_slice2 u_slice3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    [$iterm getNet] setDoNotTouch 1
    incr switched_nets
  }
}
puts "switched slice output nets kept from repair: $switched_nets"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives each constant one tie cell, and a constant slice input then
# ran from it to all four slices: a TIELO drove four lane buffers over 680 um,
# at a slew of 3.1 ns after global routing (R24). Each load gets a tie cell of
# its own, which the placer puts beside it.
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} { continue }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm [lrange $loads 1 end] {
    set tie [odb::dbInst_create $block $master tie_[incr tie_cells]]
    set tie_net [odb::dbNet_create $block tie_[set tie_cells]_net]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
  }
}
puts "tie cells added: $tie_cells"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The south strip is mostly wiring for the 512-bit buses, so the cells are
# spread at a low target density. At 0.35 the egress packed into bands at
# x = 160 to 190 um, whose own wiring overflowed global routing there (17,269
# after five rounds, R23); the strip's cells take 16% of its rows, so 0.25
# costs no room. Routability mode is left out: its estimate counts the slice
# band, where the top has no horizontal layer, as overflow, and it inflated
# cells for 15 rounds without gain.
# The configuration stages sit in their own half of the strip, between the
# two slices whose read data they merge, as the plan's register stage in each
# half has it. Left free, both were pulled east to the register file: slice
# 0's read data then ran about 450 um to u_cfg_west (setup -397.9 ps, R31),
# and through the crowded strip west of x = 130 um.
set slice_pitch [[odb::dbDoubleProperty_find $block mcr_slice_pitch] getValue]
set margin      [[odb::dbDoubleProperty_find $block mcr_margin] getValue]
set slice_width [ord::dbu_to_microns [[[$block findInst u_slice0] getMaster] getWidth]]
foreach {stage first} {u_cfg_west 0 u_cfg_east 2} {
  set middle [expr {$margin + ($first + 1) * $slice_pitch - ($slice_pitch - $slice_width) / 2.0}]
  set region [odb::dbRegion_create $block ${stage}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list [expr {$middle - 40.0}] [expr {$south_top - 15.0}] \
    [expr {$middle + 40.0}] [expr {$south_top - 1.0}]] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region ${stage}_region]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match ${stage}.* [$inst getName]]} { $group addInst $inst; incr members }
  }
  puts "$stage: $members cells fenced around x = [format %.1f $middle] um"
}

# The credit return lanes are registered at the west edge, as the plan has
# it, beside their pins. Left free, the placer pulled each lane's edge
# register east to its strip registers, since the pin is one net and the
# register's loads are several: lane 2's sat at x = 478.6 um, and its input
# ran 470 um from fcr_valid[2] through six buffers (setup -96.8 ps at SS
# against the 450 ps budget, run AE). The registers that capture an fcr_*
# pin, with the gates between, are fenced in a box beside the pins.
set credit_loads {}
foreach cell [get_fanout -from [get_ports {fcr_*}] -flat -only_cells] {
  # The list also holds the top itself, as the ports' owner.
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} { continue }
  if {[[$inst getMaster] isBlock]} { error "credit pin reaches the slice [$inst getName] unregistered" }
  lappend credit_loads $inst
}
set credit_registers [llength [lmap inst $credit_loads {expr {[string match *DF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {$credit_registers != 16} {
  error "credit pins reach $credit_registers registers, not the 16 of four lanes' valid and card bits"
}
set credit_y {}
foreach bterm [$block getBTerms] {
  if {[string match fcr_* [$bterm getName]]} { lappend credit_y [[$bterm getBBox] yCenter] }
}
set credit_y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$credit_y] / [llength $credit_y]}]]
set core_x   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
# A fence of NAME over the box X0 Y0 X1 Y1 (um) for INSTS; no macro may lie in it
proc fence_cells {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set macro [$inst getBBox]
    if {[$macro xMin] < [lindex $box 2] && [$macro xMax] > [lindex $box 0] &&
        [$macro yMin] < [lindex $box 3] && [$macro yMax] > [lindex $box 1]} {
      error "fence $name ($x0 $y0 $x1 $y1 um) overlaps [$inst getName]"
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no pin $name" }
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
fence_cells u_credit_edge_region [expr {$core_x + 1.0}] [expr {$credit_y - 4.0}] \
  [expr {$core_x + 11.0}] [expr {min($credit_y + 4.0, $south_top - 1.0)}] $credit_loads
puts "u_credit_route: [llength $credit_loads] cells ($credit_registers registers) fenced at the west edge, y = [format %.1f $credit_y] um"

# The egress occupancy count and its ready register (ready_hold, which with
# the core reset makes frx_ready) are updated from frx_valid (west
# edge) and tm_ready (south edge) in the same cycle. Left beside the receive
# stage at x = 320 um, frx_valid ran 320 um to them, and the count missed
# setup by 61.6 ps at SS after run AF's second ECO round, against the 450 ps
# budget. They are fenced halfway between the two pins.
set occupancy_registers [lmap inst [$block getInsts] \
  {expr {[string match {u_egress.occupancy*} [$inst getName]] || [string match {u_egress.ready_hold*} [$inst getName]] ? $inst : [continue]}}]
if {[llength $occupancy_registers] != 5} {
  error "[llength $occupancy_registers] occupancy and ready registers in u_egress, not 5"
}
lassign [pin_centre frx_valid] frx_x frx_y
lassign [pin_centre tm_ready] tm_x tm_y
set occupancy_x [expr {($frx_x + $tm_x) / 2.0}]
set occupancy_y [expr {max(($frx_y + $tm_y) / 2.0, 5.0)}]
fence_cells u_egress_occupancy_region [expr {$occupancy_x - 4.0}] [expr {$occupancy_y - 3.0}] \
  [expr {$occupancy_x + 4.0}] [expr {$occupancy_y + 3.0}] $occupancy_registers
puts "u_egress: 5 occupancy and ready registers fenced at ([format %.1f $occupancy_x], [format %.1f $occupancy_y]) um"


global_placement -timing_driven -density 0.25 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Bus lanes
# ----------------------------------------------------------------------------
# A net that feeds two or more slices gets a buffer under each slice pin, so
# that the run between the slices is routed between buffers in the strip. The
# buffers of successive nets step down through the upper strip, one row a net
# over 48 rows, so that the runs start spread over 13 um of height. They are
# added after global placement, which diverged with them held in place. With the
# slice pins as the ends, every run sat at the slices' edge, where the top has
# no horizontal layer, and global routing overflowed there.
set site_width  0.054
set row_height  0.27
set lane_rows   48
set lane_top    [expr {floor($south_top / $row_height - 2) * $row_height}]
set lane_buffer BUFx4f_ASAP7_75t_R
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] eq "mcr_slice" && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] >= 2} { lappend shared [list [$net getName] $loads] }
}
set lane_buffers {}
set index 0
foreach entry [lsort -index 0 -dictionary $shared] {
  set y [expr {$lane_top - ($index % $lane_rows) * $row_height}]
  foreach iterm [lindex $entry 1] {
    set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    set x [expr {round($x / $site_width) * $site_width}]
    set name lane_buffer_[llength $lane_buffers]
    insert_buffer -buffer_cell $lane_buffer \
      -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out
    # insert_buffer appends a number to the name, so the buffer is found as
    # the new driver of the slice pin.
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { lappend lane_buffers [list [$driver getInst] $y] }
    }
  }
  incr index
}

# The repair buffers, inverter and register ahead of each lane follow it
# down, since the placer had pulled them to the slices' edge with the pins.
set followers [dict create]
foreach entry $lane_buffers {
  lassign $entry inst y
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver getGroup] ne "NULL"} { break }
    if {[$driver getPlacementStatus] ne "PLACED" || [dict exists $followers [$driver getName]]} { break }
    $driver setLocation [lindex [$driver getLocation] 0] [ord::microns_to_dbu $y]
    dict set followers [$driver getName] 1
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[string match *DF* [[$driver getMaster] getName]] || [llength $inputs] != 1} { break }
    set net [[lindex $inputs 0] getNet]
  }
}
puts "bus lanes: [llength $shared] nets, [llength $lane_buffers] buffers, [dict size $followers] cells moved down"

# Chains by location, once the flops have places
source flow/top/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# An output buffer that a clamp drives joins the clamp's fence, since the
# fence keeps every other cell out of the strip over slices 2 and 3.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs
set fenced_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr fenced_buffers
    }
  }
}
puts "port buffers in clamp fences: $fenced_buffers"

estimate_parasitics -placement
repair_design

# The detailed placer indexes rows by height and stops on the gap of the
# slice band (a vector range error). Rows of a single site, which no cell
# fits, fill the gap.
set core      [$block getCoreArea]
set reference [lindex [$block getRows] 0]
set site      [$reference getSite]
set height    [$site getHeight]
set first_row [expr {([[$reference getBBox] yMin] - [$core yMin]) / $height}]
set occupied  [dict create]
foreach row [$block getRows] { dict set occupied [[$row getBBox] yMin] 1 }
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
  if {[dict exists $occupied $y]} { continue }
  set flipped [expr {(($y - [$core yMin]) / $height - $first_row) % 2}]
  set orient  [expr {$flipped ? ([$reference getOrient] eq "R0" ? "MX" : "R0") : [$reference getOrient]}]
  odb::dbRow_create $block band_row_$y $site [$core xMin] $y $orient HORIZONTAL 1 [$site getWidth]
}

# Repair buffers of nets that cross the band, the clamp enable above all, can
# land over a slice, up to 54 um (200 rows) from the nearest strip.
source flow/top/strips.tcl
move_off_slices
detailed_placement -max_displacement {1000 250}

# ----------------------------------------------------------------------------
# Repair after legalization
# ----------------------------------------------------------------------------
# Legalization moves the first repair's buffers far enough to break slew on
# the clamp enables, so slew and setup are repaired on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
move_off_slices
detailed_placement -max_displacement {1000 250}
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set row_area(south) 0.0
set row_area(clamp) 0.0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  set strip [expr {[ord::dbu_to_microns [$box yMin]] < $south_top ? "south" : "clamp"}]
  set row_area($strip) [expr {$row_area($strip) + $area}]
}
set cell_area(south) 0.0
set cell_area(clamp) 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  incr cells
  set box  [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set strip [expr {[ord::dbu_to_microns [$box yMin]] < $south_top ? "south" : "clamp"}]
  set cell_area($strip) [expr {$cell_area($strip) + $area}]
}

set report [open $top_dir/reports/7_place.txt w]
puts $report [format "%-36s %d" "placed standard cells, taps included" $cells]
foreach strip {south clamp} {
  puts $report [format "%-36s %9.1f um2 of %9.1f um2 rows, %5.1f%%" "$strip strip cells" \
    $cell_area($strip) $row_area($strip) [expr {100.0 * $cell_area($strip) / $row_area($strip)}]]
}
puts $report [format "%-36s %s" "timing model of mcr_slice" [expr {$slice_timing ? "SS view" : "none, slice paths untimed"}]]
puts $report [format "%-36s %.1f ps" "worst setup slack at SS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-36s %.1f ps" "total negative slack at SS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $top_dir/reports/7_place.txt]

report_checks -path_delay max -group_path_count 5 -format end > $top_dir/reports/7_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/7_place_drv.txt

write_db $top_dir/7_place.odb

# ----------------------------------------------------------------------------
# Shapes for the picture
# ----------------------------------------------------------------------------
set boxes [open $top_dir/reports/placed_boxes.txt w]
proc put_box {stream kind box} {
  puts $stream "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
put_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mcr_slice"} {
    set kind slice
  } elseif {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[dict exists $clamps [$inst getName]]} {
    set kind clamp
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    set kind flop
  } else {
    set kind cell
  }
  put_box $boxes $kind [$inst getBBox]
}
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { put_box $boxes switched $box }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] { put_box $boxes pin [$bpin getBBox] }
}
close $boxes
