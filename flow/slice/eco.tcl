# ============================================================================
# eco.tcl: slice post-route timing and slew repair
# ============================================================================

# Stage 12 of the slice flow: reads the routed database and its extraction, repairs
# setup, hold, slew and far clock sinks, routes the whole slice again on its guides and
# extracts once more to report the result. ECO_DIR sends the output elsewhere,
# ECO_LOG names the log that the caller writes.
set here [file dirname [info script]]
set dir $::env(SLICE_DIR)
set out [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : $dir}]
# ECO_SOURCE names another routed database to start from (a second round).
set source_db [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$dir/11_route.odb"}]
set reports $out/reports
file mkdir $reports

read_db $source_db
source $here/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# The routed database's extraction, 12_eco_before.spef, comes from extract.tcl
# in a session of its own, so that no parasitics are stored in the database
# that this stage writes.

# ---- Reports and snapshots ---------------------------------------------------
proc summary {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "  worst setup slack (slow)   %8.1f ps" [sta::worst_slack -max]]
  puts $report [format "  total negative slack       %8.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "  worst hold slack (fast)    %8.1f ps" [sta::worst_slack -min]]
  puts $report [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
  close $report
}
proc placement {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}
proc connections {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

remove_fillers
set before [placement $block]
set wiring [connections $block]

# ---- Clock sinks far from their leaf -----------------------------------------
# Sink clustering left a register on a leaf buffer across the slice
# (u_tx.ftx_data[53], 130 um away, 73 ps of clock slew at TT). Each such register
# moves to the nearest leaf buffer of its own tree, which the tree builder names
# after the gated clock net.
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    lappend leaves [list $inst $tree]
  }
}

set reach [ord::microns_to_dbu 60]
set moved_sinks {}
foreach entry $leaves {
  lassign $entry leaf tree
  set output [$leaf findITerm Y]
  lassign [centre $output] leaf_x leaf_y
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre $iterm] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $reach} continue
    set nearest ""
    set best $distance
    foreach other $leaves {
      lassign $other candidate candidate_tree
      if {$candidate_tree ne $tree} continue
      lassign [centre [$candidate findITerm Y]] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best} {
        set nearest $candidate
        set best $other_distance
      }
    }
    if {$nearest eq ""} continue
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    lappend moved_sinks [format "%s: %s (%.0f um) to %s (%.0f um)" \
      [[$iterm getInst] getName] [$leaf getName] [ord::dbu_to_microns $distance] \
      [$nearest getName] [ord::dbu_to_microns $best]]
  }
}
puts "clock sinks moved to a nearer leaf: [llength $moved_sinks]"
foreach line $moved_sinks { puts "  $line" }

# ---- Parasitics --------------------------------------------------------------
# Placement estimates first, then the extraction over them: untouched nets keep
# the extracted values, and every net that repair edits is estimated again from
# placement. Both go after the edits above, or repair stops with EST-0104.
estimate_parasitics -placement
read_spef -corner slow $out/12_eco_before.spef
read_spef -corner fast $out/12_eco_before.spef

file delete $reports/12_eco.txt
summary $reports/12_eco.txt "extracted, clock sinks moved"

# ---- Clock nets with slow edges -------------------------------------------------
# Run M's routes (R40) left clock nets whose sinks lie far apart:
# clknet_2_3_0_clk_regs drove 13 leaf buffers in a 126 x 69 um box with 338 ps
# of slew at TT, which made its registers 100 ps late (the worst setup path and
# the port register at 122 ps from the mean), and the last level of
# u_queue.state_clk drove 16 registers in 75 x 47 um (174 ps). Every clock net
# whose worst sink slew at the slow corner is over the 60 ps that sign-off
# allows at TT has its sinks split by location, halving the longer side of
# their box until a group spans at most 30 um (half perimeter). Each group that
# does not sit at the driver gets a buffer: at its centre, or for a lone sink
# halfway from the driver, as a repeater. The extraction is read again after
# the edits: the new nets are estimated from placement.
set clock_slew_limit   60.0
set clock_group_span   [ord::microns_to_dbu 30]
set clock_driver_reach [ord::microns_to_dbu 12]

proc clock_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_groups [lrange $sorted $half end] $span]]
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    lappend clock_nets $net
  }
}
set split_nets {}
set split_buffers 0
foreach net $clock_nets {
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} { set driver [list $x $y]; continue }
    set slew [get_property [iterm_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
    lappend sinks [list $iterm $x $y]
  }
  if {$driver eq "" || [llength $sinks] == 0 || $worst <= $clock_slew_limit} continue
  lassign $driver driver_x driver_y
  set groups [clock_groups $sinks $clock_group_span]
  set buffers 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group { incr x [lindex $sink 1]; incr y [lindex $sink 2] }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_driver_reach} continue
    if {[llength $group] == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    incr split_buffers
    incr buffers
    set cell [expr {[llength $group] > 8 ? "BUFx12f_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins [lmap sink $group {iterm_pin [lindex $sink 0]}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    # With one load pin insert_buffer keeps its own names, so the new net is
    # found from the sink.
    [[lindex $group 0 0] getNet] setSigType CLOCK
  }
  if {$buffers} {
    lappend split_nets [format "%s: %.1f ps at the slowest sink, %d sinks, %d groups, %d buffers" \
      [$net getName] $worst [llength $sinks] [llength $groups] $buffers]
  }
}
puts "clock nets split: [llength $split_nets], buffers added: $split_buffers"
foreach line $split_nets { puts "  $line" }
estimate_parasitics -placement
read_spef -corner slow $out/12_eco_before.spef
read_spef -corner fast $out/12_eco_before.spef
summary $reports/12_eco.txt "clock nets split ($split_buffers buffers on [llength $split_nets] nets)"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_setup_before.txt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_hold_before.txt

# ---- Repair ------------------------------------------------------------------
# Hold margin of 10 ps, because hold inside a block reads 4 to 6 ps worse when
# timed flat with the top.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
summary $reports/12_eco.txt "repaired, before legalisation"

# ---- Legalisation ------------------------------------------------------------
# Only new and resized cells may move: every other cell is locked for the
# placer and released after it.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---- Wires of edited nets ----------------------------------------------------
set after [placement $block]
set touched [dict create]
dict for {name entry} $after {
  if {[dict exists $before $name] &&
      [lrange [dict get $before $name] 0 1] eq [lrange $entry 0 1]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
# Cells beside a new or moved one lose pin access on untouched nets, and the
# router then stops with DRT-1231. Their nets are routed again too.
set bins [dict create]
set bin_size [ord::microns_to_dbu 10]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    dict lappend bins $bx,[expr {[$box yMin] / $bin_size}] $inst
  }
}
# Only cells in the same row, within 0.1 um: a margin of 1 um in every
# direction took in 21,873 nets on R37's routes.
set margin [ord::microns_to_dbu 0.1]
set neighbours 0
dict for {name entry} $after {
  if {[dict exists $before $name] &&
      [lrange [dict get $before $name] 0 1] eq [lrange $entry 0 1]} continue
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach other [dict get $bins $bx,$by] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
puts "nets of neighbouring cells: $neighbours"
dict for {name pins} [connections $block] {
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets edited: [dict size $touched], wires removed: $destroyed"

# The global router routes only the nets that have no wires. Its incremental
# mode is not used: on a database read back from detailed routing it ran the
# maze router for over 50 minutes without ending (R38), and repair moves
# inside it stopped with GRT-0703 (R33, R37).
# The routed wires already take their tracks, so no layer is derated, and what
# overflow remains after ten rounds is left to the detailed router, which sees
# the real wires. Not timing driven: the router's slack updates took most of
# its time.
set_global_routing_layer_adjustment M2-M6 0.0
global_route -congestion_iterations 10 -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $reports/12_eco_congestion.rpt

# ---- Every wire off, guides kept -----------------------------------------------
# On the half-edited routes the detailed router stopped with DRT-1231 on
# untouched nets beside edited cells, twice (R38: ECO A3 and run F), and
# after the retry run F's route stalled at 1,530 violations. Every signal
# wire is therefore removed, and the detailed router routes the whole slice
# again on the guides: the global router's new guides for the edited nets,
# the stored ones for the rest, so untouched nets follow their old paths.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "wires removed before the detailed route: $unwired"

# ---- Detailed route and fill -------------------------------------------------
# A pin that still has no access point stops the router (DRT-1231): its net
# loses its wires and the route runs again, at most three times. The error
# that Tcl sees holds only the message's code (R38), so the pin's name is
# read from the stage's log, which the make recipe writes.
set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$dir/logs/12_eco.log"}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/12_eco_drc.rpt -verbose 1} message]} break
  set pins {}
  if {[string match *DRT-1231* $message] && [file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
    }
    close $log
  }
  if {$attempt == 3 || [llength $pins] == 0} { error $message }
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL"} { error "DRT-1231 on $pin, which the database does not hold" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "route attempt $attempt stopped at $pin: its net is routed again"
  }
  global_route -congestion_iterations 10 -allow_congestion -critical_nets_percentage 0
}
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set violations [detailed_route_num_drvs]
set report [open $reports/12_eco.txt a]
puts $report "routed"
puts $report [format "  router violations          %8d" $violations]
puts $report [format "  clock sinks moved          %8d" [llength $moved_sinks]]
puts $report [format "  clock split buffers        %8d" $split_buffers]
puts $report [format "  nets rerouted              %8d" [dict size $touched]]
close $report
write_db $out/12_eco.odb

# ---- Result, extracted again --------------------------------------------------
# After write_db, so the stored database holds no parasitics.
source $here/extract.tcl
extract $out/12_eco_after.spef
read_spef -corner slow $out/12_eco_after.spef
read_spef -corner fast $out/12_eco_after.spef
summary $reports/12_eco.txt "routed and extracted again"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_hold_after.txt
puts [exec cat $reports/12_eco.txt]
