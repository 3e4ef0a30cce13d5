# ============================================================================
# cts.tcl: top clock trees, then setup and hold repair
# ============================================================================

set top_dir $::env(TOP_DIR)
read_db $top_dir/7_place.odb
source flow/top/corners.tcl
source flow/eco_lib.tcl
source flow/top/clock_nets.tcl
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

# The clamp enable copies in the north strip get a branch of their own from
# the trunk. On the register tree their leaves sat in the south strip and
# drove across the slices: 266.8 ps of clock slew and arrivals up to 881.6 ps
# against a port-register mean of 555.4 ps (R31).
set north_copies {}
foreach group [$block getGroups] {
  if {![string match clamp_north* [$group getName]]} { continue }
  foreach inst [$group getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    lappend north_copies [list $inst [$group getName]]
    $clock disconnect
  }
}
puts "north clamp enable copies off the register tree: [llength $north_copies]"

# ---- Trunk stages ---------------------------------------------------------------------
# SLVT stages: with the wire estimate alone, the slice pins saw the clock at
# 305 ps through LVT BUFx16f and 266 ps through SLVT (2 ps apart between the
# pins); without the repeaters 280 ps, and BUFx24 was slower. Trunk buffers
# are FIRM once legalized, so that later repair leaves them where they are.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_nets {}
proc trunk_stage {name x y feed} {
  global block trunk_buffer trunk_nets
  set buffer [odb::dbInst_create $block $trunk_buffer $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

# ---- North branch ------------------------------------------------------------------
# A riser up the channel between slices 2 and 3 to the clamp strip, one
# buffer every half slice height, drives the copies. It hangs on the port
# net while the tree builder gives the copies a tree of their own below it,
# and joins the trunk's east half once the trunk stands.
set pins_by_x [lsort -real -index 0 [lmap slice $slices {
  list [ord::dbu_to_microns [[$slice getBBox] xMin]] $slice}]]
set slice2 [lindex $pins_by_x 2 1]
set slice3 [lindex $pins_by_x 3 1]
set channel_x [expr {([ord::dbu_to_microns [[$slice2 getBBox] xMax]] + [ord::dbu_to_microns [[$slice3 getBBox] xMin]]) / 2.0}]
set slice_top [ord::dbu_to_microns [[$slice3 getBBox] yMax]]
set slice_bottom [ord::dbu_to_microns [[$slice3 getBBox] yMin]]
set feed [$block findNet clk]
foreach y [list [expr {$slice_bottom - 4.0}] [expr {($slice_bottom + $slice_top) / 2.0}] [expr {$slice_top + 0.6}]] \
        index {0 1 2} {
  set feed [trunk_stage clkbuf_north_riser_$index $channel_x $y $feed]
}
set north_net $feed
foreach entry $north_copies {
  [[lindex $entry 0] findITerm CLK] connect $north_net
}
# The riser stays off the clock while the register trees are built. On the
# port net its input was a sink with the whole north branch as insertion
# delay, and the builder delayed every other branch to it: 19 delay buffers
# ahead of the free registers and 7 ahead of the gated ones, a register mean
# of 543.7 ps (R35).
[[$block findInst clkbuf_north_riser_0] findITerm A] disconnect

set before_tree [dict create]
foreach inst [$block getInsts] { dict set before_tree [$inst getName] 1 }

# ---- Clock gates upsized -------------------------------------------------------
# As in the slice: the wrapper's ICGx1 (RVT) took 92 ps to drive its subtree's
# first buffer there, and ICGx4 in SLVT 34 ps, which brought the slice's
# latest register from 414.3 to 375.2 ps at its tree (R43). The equivalence
# check proves clock gates as enables, so the cell may change.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_SL
  }
}

# ---- Clock gates beside their registers ----------------------------------------
# The placer puts each clock gate by its enable logic, up to 130 um from the
# registers that it clocks, and the gated leaves then came 616 to 665 ps after
# the pin, against a register mean of 553 (R34). The builder balances the free
# registers against those branches with delay buffers, so the slow gated
# branches set every top register's insertion. Each gate more than 10 um
# from the mean of its sinks moves there, or half way where its enable comes
# from far away (below).
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[$inst getGroup] ne "NULL"} { continue }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
  set sum_x 0; set sum_y 0; set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [centre $iterm] x y
    incr sum_x $x; incr sum_y $y; incr sinks
  }
  if {$sinks == 0} { continue }
  set mean_x [expr {$sum_x / $sinks}]
  set mean_y [expr {$sum_y / $sinks}]
  # A gate whose enable comes from over 100 um away stops half way, since
  # the enable wire counts against the gate's early clock: moved all the way,
  # u_regs.u_holding_gate took 450 um of enable wire and missed its check by
  # 180 ps (R35).
  set enable [[$inst findITerm ENA] getNet]
  set source ""
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] { if {[$iterm isOutputSignal]} { set source [centre $iterm] } }
    foreach bterm [$enable getBTerms] { set source [centre $bterm] }
  }
  if {$source ne ""} {
    lassign $source source_x source_y
    if {abs($source_x - $mean_x) + abs($source_y - $mean_y) > [ord::microns_to_dbu 100]} {
      set mean_x [expr {($mean_x + $source_x) / 2}]
      set mean_y [expr {($mean_y + $source_y) / 2}]
    }
  }
  lassign [centre $inst] gate_x gate_y
  if {abs($mean_x - $gate_x) + abs($mean_y - $gate_y) <= [ord::microns_to_dbu 10]} { continue }
  set master [$inst getMaster]
  $inst setLocation [expr {$mean_x - [$master getWidth] / 2}] [expr {$mean_y - [$master getHeight] / 2}]
  incr moved_gates
}
puts "clock gates moved beside their registers: $moved_gates"
detailed_placement -max_displacement {1000 250}

# ---- Register trees ---------------------------------------------------------------
# SLVT buffers: on the same placement the LVT tree's register mean was 614
# ps from the port buffer against 553 in SLVT, and hold after repair was
# -194 and -195.7 ps, so the hold misses do not come from the buffer type
# (R34).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

# The north copies' tree, drawn by hand below the riser: a second run of the
# tree builder in this OpenROAD process stops with CTS-0065 (R35). The copies, sorted
# by x, go to eight leaves of equal count, and the leaves pair up twice to
# the riser, each buffer at the middle of the two that it drives, so every
# copy sees four stages. A leaf drives 18 registers over about 50 um.
[[$block findInst clkbuf_north_riser_0] findITerm A] connect [$block findNet clk]
proc north_stage {name master x y feed loads} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads { $iterm disconnect; $iterm connect $net }
  return $buffer
}
set copies [lsort -real -index 1 [lmap entry $north_copies {
  set pin [[lindex $entry 0] findITerm CLK]
  concat [list $pin] [centre $pin]
}]]
set per_leaf [expr {int(ceil([llength $copies] / 8.0))}]
set level {}
for {set k 0} {$k < 8} {incr k} {
  set group [lrange $copies [expr {$k * $per_leaf}] [expr {($k + 1) * $per_leaf - 1}]]
  if {[llength $group] == 0} { continue }
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
  set leaf [north_stage clkbuf_north_leaf_$k BUFx8_ASAP7_75t_SL $x $y $north_net [lmap entry $group {lindex $entry 0}]]
  lappend level [list [$leaf findITerm A] $x $y]
}
set depth 0
while {[llength $level] > 2} {
  set upper {}
  foreach {left right} $level {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    set y [expr {([lindex $left 2] + [lindex $right 2]) / 2.0}]
    set stage [north_stage clkbuf_north_${depth}_[llength $upper] BUFx12f_ASAP7_75t_SL $x $y $north_net \
      [list [lindex $left 0] [lindex $right 0]]]
    lappend upper [list [$stage findITerm A] $x $y]
  }
  set level $upper
  incr depth
}
set_propagated_clock [all_clocks]

# ---- Registers far from their leaf ---------------------------------------------
# Sink clustering and the builder's wire repair left registers on a leaf or a
# wire buffer across the strip: u_egress.read_macro (x = 78 um) hung behind a
# wire buffer from a leaf at x = 219 um and was clocked at 818 ps against a
# mean of 590 (R35). Each register more than 60 um from its driver moves to
# the nearest leaf of its own tree, the one that the builder names after the
# clock net, if that leaf is within 40 um; otherwise the registers that share
# a nearest leaf get a new leaf beside them, fed from that leaf's input net,
# so that they see the same number of stages as its own registers.
set tree_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    dict lappend tree_leaves $tree [list $inst {*}[centre [$inst findITerm Y]]]
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
# The tree of a clock buffer: the name of the first leaf at or above it
proc tree_of {inst} {
  for {set depth 0} {$depth < 8 && $inst ne ""} {incr depth} {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} { return $tree }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set inst [driver_of [$input getNet]]
  }
  return ""
}
set reach [ord::microns_to_dbu 60]
set near  [ord::microns_to_dbu 40]
set moved_sinks 0
set far_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match *DF* [[$inst getMaster] getName]]} { continue }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
  set driver [driver_of [$clock getNet]]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} { continue }
  lassign [centre $clock] x y
  lassign [centre [$driver findITerm Y]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} { continue }
  set tree [tree_of $driver]
  if {$tree eq "" || ![dict exists $tree_leaves $tree]} { continue }
  set nearest ""
  foreach entry [dict get $tree_leaves $tree] {
    lassign $entry candidate leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $candidate; set best $distance }
  }
  if {$best <= $near} {
    $clock disconnect
    $clock connect [[$nearest findITerm Y] getNet]
  } else {
    dict lappend far_groups [$nearest getName] $clock
  }
  incr moved_sinks
}
set new_leaves 0
dict for {leaf_name clocks} $far_groups {
  set leaf [$block findInst $leaf_name]
  set sum_x 0; set sum_y 0
  foreach clock $clocks { lassign [centre $clock] x y; incr sum_x $x; incr sum_y $y }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_far_$new_leaves]
  $buffer setLocation [expr {$sum_x / [llength $clocks]}] [expr {$sum_y / [llength $clocks]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block clkbuf_far_${new_leaves}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach clock $clocks { $clock disconnect; $clock connect $net }
  incr new_leaves
}
# Buffers left without a load go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match wire* [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
puts "registers moved from a far driver: $moved_sinks, new leaves beside them: $new_leaves"

# ---- SRAM clock pins back on the tree ------------------------------------------
# Each table's SRAMs share one buffer at their middle, fed from the net that
# clocks the nearest clock gate: that net is above every gate, so it is never
# gated, and it reaches every part of the strip. The nearest leaf of the free
# registers served before, but the free registers are few in the west, and
# the port table's SRAMs hung on a wire of 270 um, clocked at 822.8 ps (R35).
# A chain at each table buffer balances the table to the registers below.
# Of the gates within 150 um, the one clocked latest but still 40 ps before
# the registers' mean serves, so that the chain that balances the table has
# room to work and stays short: the nearest gate to the group table was
# clocked late, and the table came 105 ps after the target with no chain,
# and the earliest gate left chains of 19 and 20 stages (R35).
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { continue }
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set feed_limit [expr {$register_sum / $register_count - 40.0}]
set gate_feeds {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} { continue }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend gate_feeds [list [$clock getNet] {*}[centre $clock] $arrival]
}
if {[llength $gate_feeds] == 0} { error "no clock gate to feed the SRAMs from" }
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tables [dict create]
foreach sram $srams { dict lappend tables [[$sram getMaster] getName] $sram }
set table_buffers {}
dict for {master members} $tables {
  set sum_x 0; set sum_y 0
  foreach sram $members { lassign [centre [$sram findITerm clk]] x y; incr sum_x $x; incr sum_y $y }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set nearest ""
  foreach entry $gate_feeds {
    lassign $entry net feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $net; set best $distance }
  }
  set chosen ""
  foreach entry $gate_feeds {
    lassign $entry net feed_x feed_y arrival
    if {abs($feed_x - $x) + abs($feed_y - $y) > [ord::microns_to_dbu 150]} { continue }
    if {$arrival > $feed_limit} { continue }
    if {$chosen eq "" || $arrival > $latest} { set chosen $net; set latest $arrival }
  }
  if {$chosen ne ""} { set nearest $chosen }
  set name clkbuf_sram_$master
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sram $members { [$sram findITerm clk] connect $net }
  lappend table_buffers [list $buffer $nearest $members]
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
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_port_$port]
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
# The trunk nets take twice the minimum width and spacing.
set trunk_source [$block findNet clk_port_buffered]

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
  set trunk_half($side) $half
}

# The riser joins the east half of the trunk
[[$block findInst clkbuf_north_riser_0] findITerm A] disconnect
[[$block findInst clkbuf_north_riser_0] findITerm A] connect $trunk_half(east)

# Three times the minimum width and twice the minimum spacing on the trunk's
# layers. The kit forbids widths of an even multiple of the minimum on M4 to
# M7 (rules M4.W.3 to M7.W.3): with twice the width, kept through global
# routing since 1c7f6c0, run AC's sign-off found ten such markers on M4 and
# M5 in the windows that it checked (R43). Not yet run with this rule.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *3}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# The copies' tree buffers join the fence that they stand in, or they are
# legalized outside the strip.
proc behind_riser {inst} {
  global north_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq $north_net} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  return 0
}
set fences [dict create]
foreach group [$block getGroups] {
  if {![string match clamp_north* [$group getName]]} { continue }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  dict set fences [$group getName] [list $group [$box xMin] [$box xMax]]
}
set north_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_tree [$inst getName]]} { continue }
  if {![behind_riser $inst]} { continue }
  set x [lindex [$inst getLocation] 0]
  dict for {name entry} $fences {
    lassign $entry group x0 x1
    if {$x >= $x0 && $x < $x1} { $group addInst $inst; incr north_buffers; break }
  }
}
puts "north tree buffers placed in the clamp fences: $north_buffers"

# ---- Leaves beside their registers ------------------------------------------------
# Every leaf buffer that clocks a port register (clock_nets.tcl: nearly every
# top register, since the strip's logic feeds the slices) moves to the
# centre of its sinks when it stands over 10 um away. On run AI the credit
# edge registers' leaf stood 50 um east of them at x = 55 um, and they were
# clocked 140 ps after the port registers' mean at sign-off (R47). The clock
# leaf check (scripts/check_clock_leaves.tcl) holds the stage's database to
# 20 um.
proc leaves_to_sinks {} {
  set moved 0
  foreach entry [register_leaf_buffers [port_registers]] {
    lassign $entry leaf sinks
    if {[$leaf getPlacementStatus] ni {PLACED}} continue
    lassign [leaf_offset $leaf $sinks] distance x y
    if {$distance <= 10.0} continue
    set master [$leaf getMaster]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
  return $moved
}
set leaves_moved [leaves_to_sinks]
puts "port register leaves moved to their sinks: $leaves_moved"

# ---- Slow clock nets split at the tree ---------------------------------------------
# The post-route ECO splits every clock net over 60 ps of slew at SS, and on
# run AI it added 318 buffers on 83 nets, 5 of them on the path to the credit
# edge leaf (+124 ps there against +35 ps on the port registers' mean from
# this stage's estimate to sign-off, R47). Each split added a stage to some
# leaves and not to others after the leaves had been trimmed. The nets that
# the routes make slow read from 16 to 157 ps here, with a median of 63 ps,
# so they are split here first, on this stage's estimates, at 45 ps: every
# group of sinks gets a buffer of its own (none is left on the driver), so
# that the sinks of a net keep one depth, and the trim below then balances
# the leaves with these stages in place. They are made ahead of the
# balancing chains below, which then count them. A net split here is left
# alone by the ECO, which reads the split buffers' names.
set ::eco_name_prefix cts_
set cts_split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[trunk_net $net]} continue
  lappend cts_split_nets $net
}
estimate_parasitics -placement
set cts_split [eco_split_nets $cts_split_nets 45.0 30 -1 clock BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
set cts_split_buffers $::eco_split_buffers
set ::eco_name_prefix ""
puts "clock nets split at the tree: [llength $cts_split], buffers added: $cts_split_buffers"
foreach line $cts_split { puts "  $line" }
# The split puts a lone sink's buffer half way from the driver; as a leaf it
# goes to its sink too.
set leaves_moved [expr {$leaves_moved + [leaves_to_sinks]}]

global_connect
estimate_parasitics -placement

# ---- Top registers balanced to the slices' registers ---------------------------------
# Target: the slices' register mean, that is the mean slice pin arrival plus
# the mean register arrival inside the slice from its pin (the views step
# writes it beside the model, which gives only the extremes). Each top branch
# (the register tree, the north copies) is delayed to it by a chain of
# buffers at its own root, shared with no other branch. The register tree
# moves from the port buffer to the trunk root's output first where the
# root's delay fits within the delay that it needs.
proc clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
  }
  return $arrivals
}
proc mean {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [expr {$total / [llength $values]}]
}
# Registers of the register tree: not the hclk ones (the AHB slave and its
# reset synchronizer), nor the north copies
proc top_register_pins {} {
  global north_copies
  set north [dict create]
  foreach entry $north_copies { dict set north [[lindex $entry 0] getName] 1 }
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    if {[string match u_ahb_* [$inst getName]]} { continue }
    if {[dict exists $north [$inst getName]]} { continue }
    lappend pins $pin
  }
  return $pins
}
proc north_copy_pins {} {
  global north_copies
  return [lmap entry $north_copies {get_pins [[lindex $entry 0] getName]/CLK}]
}
# A chain of delay buffers from feed to the loads; an earlier chain of the
# same name goes first.
proc chain {name feed loads stages anchor} {
  global block delay_buffer
  foreach iterm $loads { $iterm disconnect }
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ${name}_* [$inst getName]]} { continue }
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets { if {$net ne "NULL"} { odb::dbNet_destroy $net } }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_buffer ${name}_$stage]
    $buffer setLocation {*}$anchor
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_${stage}_clk]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  foreach iterm $loads { $iterm connect $feed }
  estimate_parasitics -placement
}
# Chain length from a first guess of the stage delay, then once more from the
# delay that the first chain gave
proc balance {name feed loads anchor pins target} {
  set before [mean [clock_arrivals $pins]]
  set stages [expr {max(0, round(($target - $before) / 20.0))}]
  chain $name $feed $loads $stages $anchor
  if {$stages > 0} {
    set stage_delay [expr {([mean [clock_arrivals $pins]] - $before) / $stages}]
    set better [expr {max(0, round(($target - $before) / $stage_delay))}]
    if {$better != $stages} {
      set stages $better
      chain $name $feed $loads $stages $anchor
    }
  }
  return [list $before $stages]
}

set clock_file [open $views_dir/mcr_slice_SS_clock.txt]
regexp {register_mean_ps\s+([0-9.]+)} [read $clock_file] -> slice_register_mean
close $clock_file
set slice_pins [lmap slice $slices {get_pins [$slice getName]/clk}]
set target [expr {[mean [clock_arrivals $slice_pins]] + $slice_register_mean}]
set delay_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Where the register tree comes out later than the slices' registers, the
# slices wait instead: a chain ahead of the slice pin buffers of each half,
# which the insertion limit leaves room for. The register tree is fed from
# the port buffer, its earliest point.
set top_mean [mean [clock_arrivals [top_register_pins]]]
set trunk_stages 0
if {$top_mean > $target + 10.0} {
  set pin_mean [mean [clock_arrivals $slice_pins]]
  set stages [expr {round(($top_mean - $target) / 20.0)}]
  foreach round {first second} {
    foreach side {west east} pair {{0 1} {2 3}} {
      set loads [lmap k $pair {[$block findInst clkbuf_trunk_[[lindex $pin_x $k 2] getName]] findITerm A}]
      chain clkbuf_trunk_${side}_delay $trunk_half($side) $loads $stages \
        [[$block findInst clkbuf_trunk_$side] getLocation]
    }
    if {$round eq "second"} { break }
    set stage_delay [expr {([mean [clock_arrivals $slice_pins]] - $pin_mean) / $stages}]
    set better [expr {round(($top_mean - $target) / $stage_delay)}]
    if {$better == $stages} { break }
    set stages $better
  }
  set trunk_stages $stages
  set target [expr {[mean [clock_arrivals $slice_pins]] + $slice_register_mean}]
}

# Otherwise the register tree waits, by a chain at its root
set loads {}
foreach iterm [$trunk_source getITerms] {
  if {[$iterm isInputSignal] && ![string match clkbuf_trunk_* [[$iterm getInst] getName]]} { lappend loads $iterm }
}
lassign [balance clkbuf_top_delay $trunk_source $loads [[[lindex $loads 0] getInst] getLocation] \
  [top_register_pins] $target] top_before top_stages

set north_loads {}
foreach iterm [$north_net getITerms] { if {[$iterm isInputSignal]} { lappend north_loads $iterm } }
lassign [balance clkbuf_north_delay $north_net $north_loads \
  [[$block findInst clkbuf_north_riser_2] getLocation] [north_copy_pins] $target] north_mean north_stages

set table_report {}
foreach entry $table_buffers {
  lassign $entry buffer feed members
  set pins [lmap sram $members {get_pins [$sram getName]/clk}]
  lassign [balance [$buffer getName]_delay $feed [list [$buffer findITerm A]] [$buffer getLocation] $pins $target] \
    table_mean table_stages
  set arrivals [clock_arrivals $pins]
  lappend table_report [format "%s: mean %.1f ps before, %d delay stages, after %.1f to %.1f ps" \
    [$buffer getName] $table_mean $table_stages [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set report [open $top_dir/reports/8_cts_balance.txt w]
foreach line $table_report { puts $report $line }
puts $report [format "slice registers: %.1f ps after the slice pin on average" $slice_register_mean]
puts $report [format "target (slice register mean)   %.1f ps" $target]
puts $report [format "trunk delay stages ahead of the slice pins: %d" $trunk_stages]
puts $report [format "register tree: mean %.1f ps, %d delay stages" $top_before $top_stages]
puts $report [format "north copies: mean %.1f ps before, %d delay stages" $north_mean $north_stages]
set arrivals [clock_arrivals [top_register_pins]]
puts $report [format "top registers after: %.1f to %.1f ps, mean %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
set arrivals [clock_arrivals [north_copy_pins]]
puts $report [format "north copies after: %.1f to %.1f ps, mean %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
foreach pin $slice_pins {
  puts $report [format "%-14s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
puts [exec cat $top_dir/reports/8_cts_balance.txt]

# ---- Leaves trimmed to the target ------------------------------------------------
# The builder balances its branches on its own estimate, and after the chains
# above the top's registers still spread from 527 to 706 ps on this stage's
# estimates (run AC): 65 of 485 register leaves came over 25 ps after the
# target and 13 before it. The late ones hang behind a long single stage (a
# BUFx12f driving 140 um of wire to u_cfg_west's leaf) or a far leaf; the
# credit lanes' card pipes on such leaves were the port registers 149.6 ps
# from their mean at sign-off (R43). Each leaf whose registers' mean lies
# more than 15 ps from the target is moved: a late leaf to an earlier net of
# its own branch (never above its clock gate), through BUFx12f repeaters
# spread from that net's driver towards the leaf; an early leaf behind a
# chain of BUFx2 at its own input, whose small input keeps the shared net
# above as it was (BUFx12f there loaded the gated branches' nets and made
# every leaf on them 30 to 50 ps later, in a first trial). The chains are
# sized from a first guess and sized again twice from what they gave.
set trim_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trim_delay    [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set trim_window 15.0
set repeater_reach [ord::microns_to_dbu 60]
set untrimmable {}
set top_registers [dict create]
foreach pin [top_register_pins] {
  dict set top_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { return "" }
  return $arrival
}
# Leaves: buffers whose output net clocks top registers and nothing else
proc register_leaves {} {
  global block top_registers
  set leaves {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} { continue }
    if {[string match clkbuf_trunk* [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set pins {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set name [[$iterm getInst] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $top_registers $name]} {
        lappend pins [dict get $top_registers $name]
      } else {
        set only_registers 0
      }
    }
    if {$only_registers && [llength $pins] > 0} { lappend leaves [list $inst $pins] }
  }
  return $leaves
}
# The nets above a leaf, earliest last, up to its clock gate's output or the
# port buffer's net: {net driver arrival x y}
proc branch_above {inst} {
  set above {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { break }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { break }
    set output [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
    lassign [centre [$driver findITerm $output]] x y
    lappend above [list $net $driver [pin_arrival $driver $output] $x $y]
    if {$output eq "GCLK" || [$net getName] eq "clk_port_buffered" || [$driver findITerm A] eq "NULL"} { break }
    set inst $driver
  }
  return $above
}
# A chain of count buffers from feed to the leaf's input, the k-th at k/count
# of the way from (x0, y0) to the leaf; an earlier chain of the same name
# goes first. With no stage the leaf hangs on feed directly.
proc trim_chain {name master feed leaf count x0 y0} {
  global block
  set input [$leaf findITerm A]
  $input disconnect
  set k 0
  while {[set old [$block findInst ${name}_$k]] ne "NULL"} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr k
  }
  lassign [centre $input] x1 y1
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set fraction [expr {double($k) / $count}]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_${k}_clk]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  $input connect $feed
}

# Measured on legal positions: on run AC the gated leaves' registers read
# about 50 ps earlier before the tree's buffers were legalized than after.
# Every leaf is measured before any is moved: a net whose loads change loses
# its estimated wire until the next estimate, and the leaves still on it
# then read 40 to 50 ps early (a first trial trimmed them from such readings).
# A second pass measures the leaves left untrimmed once the first pass's
# chains stand: the repeaters load the nets above, and on run AI the credit
# edge leaf, inside the window when measured, came 82 ps late after the
# first pass and was never trimmed (R47).
set trims {}
set trimmed [dict create]
set index 0
foreach pass {first second} {
  detailed_placement -max_displacement {1000 250}
  estimate_parasitics -placement
  set measured {}
  foreach entry [register_leaves] {
    lassign $entry leaf pins
    if {[dict exists $trimmed [$leaf getName]]} continue
    lappend measured [list $leaf $pins [mean [clock_arrivals $pins]] [pin_arrival $leaf A] [branch_above $leaf]]
  }
  set pass_trims {}
  foreach entry $measured {
    lassign $entry leaf pins mean_before input_arrival above
    set error [expr {$mean_before - $target}]
    if {abs($error) <= $trim_window} { continue }
    if {$input_arrival eq ""} { continue }
    lassign [centre [$leaf findITerm A]] leaf_x leaf_y
    if {$error < 0} {
      # Early: a chain at the leaf's own input
      set master $trim_delay
      set stage 15.0
      set feed [[$leaf findITerm A] getNet]
      set count [expr {max(1, round(-$error / $stage))}]
      set x0 $leaf_x; set y0 $leaf_y
      set minimum 0
    } else {
      # Late: the latest net above that leaves room for the repeaters
      set master $trim_repeater
      set stage 18.0
      set wanted [expr {$input_arrival - $error}]
      set chosen ""
      foreach candidate [lrange $above 1 end] {
        lassign $candidate net driver arrival x y
        if {$arrival eq ""} { continue }
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        set minimum [expr {max(1, int(ceil(double($distance) / $repeater_reach)))}]
        if {$arrival + $stage * $minimum <= $wanted} { set chosen $candidate; break }
      }
      if {$chosen eq ""} { lappend untrimmable [$leaf getName]; continue }
      lassign $chosen feed driver arrival x0 y0
      set count [expr {max($minimum, round(($wanted - $arrival) / $stage))}]
    }
    set name clkbuf_trim_$index
    incr index
    trim_chain $name $master $feed $leaf $count $x0 $y0
    dict set trimmed [$leaf getName] 1
    lappend pass_trims [list $name $master $stage $leaf $pins $feed $count $minimum $x0 $y0 $mean_before]
  }
  # Sized again from the delay that the first chains gave, twice
  foreach round {second third} {
    detailed_placement -max_displacement {1000 250}
    estimate_parasitics -placement
    set errors [lmap trim $pass_trims {expr {[mean [clock_arrivals [lindex $trim 4]]] - $target}}]
    set resized {}
    foreach trim $pass_trims error $errors {
      lassign $trim name master stage leaf pins feed count minimum x0 y0 mean_before
      set better [expr {max($minimum, $count - round($error / $stage))}]
      if {abs($error) > 8.0 && $better != $count} {
        trim_chain $name $master $feed $leaf $better $x0 $y0
        set trim [lreplace $trim 6 6 $better]
      }
      lappend resized $trim
    }
    set pass_trims $resized
  }
  puts "trim pass $pass: [llength $pass_trims] leaves moved"
  set trims [concat $trims $pass_trims]
}
# A buffer that fed only moved leaves is left without a load, and goes
set unloaded 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]] \
        && ![string match wire* [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
    set removed 1
  }
}
detailed_placement -max_displacement {1000 250}
estimate_parasitics -placement
set report [open $top_dir/reports/8_cts_trim.txt w]
puts $report "buffers left without a load and removed: $unloaded"
puts $report [format "target %.1f ps, window %.1f ps, leaves moved %d" $target $trim_window [llength $trims]]
puts $report "port register leaves moved to their sinks: $leaves_moved"
puts $report "clock nets split at the tree: [llength $cts_split], buffers added: $cts_split_buffers"
puts $report "late leaves with no net above to move to: [llength $untrimmable] [lrange $untrimmable 0 9]"
set outside {}
foreach entry [register_leaves] {
  lassign $entry leaf pins
  set error [expr {[mean [clock_arrivals $pins]] - $target}]
  if {abs($error) > $trim_window} { lappend outside [format "%s %+.1f" [$leaf getName] $error] }
}
puts $report "leaves outside the window after trimming: [llength $outside] [lrange $outside 0 19]"
foreach trim $trims {
  lassign $trim name master stage leaf pins feed count minimum x0 y0 mean_before
  puts $report [format "%-18s %-46s %3d registers %2d x %-20s from %-44s mean %.1f -> %.1f ps" \
    $name [$leaf getName] [llength $pins] $count [$master getName] [$feed getName] $mean_before [mean [clock_arrivals $pins]]]
}
set arrivals [clock_arrivals [top_register_pins]]
puts $report [format "top registers after trimming: %.1f to %.1f ps, mean %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
close $report
puts [exec cat $top_dir/reports/8_cts_trim.txt]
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
# tree, more than the default buffer allowance (RSZ-0060 at 9,556). Hold is
# repaired only where setup allows: allowed to break setup, the repair put
# the scan link's hold buffers on the launching register's output, which the
# functional path shares (u_ingress.slot_cards[56] to bc_cards[3]: eight
# buffers, -252.6 ps at global routing in R40's run U1).
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
repair_design
source flow/top/strips.tcl
move_off_slices
detailed_placement -max_displacement {1000 250}
check_placement -verbose
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}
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
set arrivals [clock_arrivals [north_copy_pins]]
puts $out [format "north copy clock arrivals  %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
puts [exec cat $reports/8_cts.txt]

write_db $top_dir/8_cts.odb
