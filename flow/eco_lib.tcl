# ============================================================================
# eco_lib.tcl: procedures of a post-route ECO stage
# ============================================================================

# The post-route ECO stages of both levels (flow/slice/eco.tcl and
# flow/top/eco.tcl) source these. ::eco_name_prefix, empty unless the caller
# sets it, starts the name of every cell and net that a split adds, so that a
# second round's names do not collide with the first's.
if {![info exists ::eco_name_prefix]} { set ::eco_name_prefix "" }

# Slack, negative slack and slew count, appended to a report
proc eco_summary {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "  worst setup slack (slow)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "  total negative slack       %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "  worst hold slack (fast)    %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "  pins over the slew limit   %8d" [sta::max_slew_violation_count]]
  close $report
}

# Master, location and status of every cell, by name
proc eco_placement {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# The pins of every signal net, by name
proc eco_connections {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

proc eco_iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks {iterm x y} split by halving the longer side of their box until a
# group spans at most SPAN (half perimeter, database units)
proc eco_clock_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [eco_clock_groups [lrange $sorted $half end] $span]]
}

# Every clock net whose slowest sink at the slow corner is over LIMIT (ps)
# gets its sinks split by location into groups of at most SPAN um; each group
# that does not sit within REACH um of the driver gets a buffer at its centre,
# or for a lone sink half way from the driver. A net whose sinks are all
# clock buffers or inverters (a level above the leaves) gets a buffer for
# every group, near the driver too, so that every leaf below it stays at one
# depth: on slice run Q a split that buffered four of five groups of
# clknet_2_0_0_clk_regs put port registers 53.8 ps from their mean (R42).
# KEEP names a procedure that returns 1 for a net to leave alone. Returns one
# line for each net split and leaves the number of buffers in
# ::eco_split_buffers.
proc eco_split_clock_nets {block limit span reach keep} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      if {![$keep $net]} { lappend nets $net }
    }
  }
  return [eco_split_nets $nets $limit $span $reach clock \
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
}

# The same split for signal nets whose slowest sink is over LIMIT (ps), with
# SMALL or LARGE cells for groups of up to eight sinks or more; a net whose
# sinks all lie within REACH of the driver gets one buffer for all of them.
# Clock nets are left out.
proc eco_split_signal_nets {block limit span reach small large} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[string match clknet* [$net getName]]} continue
    lappend nets $net
  }
  return [eco_split_nets $nets $limit $span $reach slew $small $large]
}

# 1 if every sink of NET is a clock buffer or inverter
proc eco_drives_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# 1 if a split of an earlier round left a buffer at NET's driver or sinks:
# such a net is not split again (R42: the slice's second round split
# clknet_2_0_0_clk_regs a second time). insert_buffer names a lone sink's
# buffer itself, so the sinks' masters are not enough, and the names are read.
proc eco_split_before {net} {
  foreach iterm [$net getITerms] {
    if {[string match *_split_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

proc eco_split_nets {nets limit span reach kind small large} {
  set span  [ord::microns_to_dbu $span]
  set reach [ord::microns_to_dbu $reach]
  set lines {}
  set ::eco_split_buffers 0
  foreach net $nets {
    if {[$net isDoNotTouch]} continue
    set driver ""
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} { set driver [list $x $y]; continue }
      set slew [get_property [eco_iterm_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
      lappend sinks [list $iterm $x $y]
    }
    if {$driver eq "" || [llength $sinks] == 0 || $worst <= $limit} continue
    if {[llength [$net getBTerms]] > 0} continue
    lassign $driver driver_x driver_y
    set groups [eco_clock_groups $sinks $span]
    set buffers 0
    set net_reach $reach
    if {$kind eq "clock" && [eco_drives_clock_buffers $net]} { set net_reach -1 }
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group { incr x [lindex $sink 1]; incr y [lindex $sink 2] }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $net_reach} continue
      if {[llength $group] == 1} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      incr buffers
      incr ::eco_split_buffers
      set name $::eco_name_prefix${kind}_split_$::eco_split_buffers
      set cell [expr {[llength $group] > 8 ? $large : $small}]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -load_pins [lmap sink $group {eco_iterm_pin [lindex $sink 0]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      # With one load pin insert_buffer keeps its own names, so the new net is
      # found from the sink.
      if {$kind eq "clock"} { [[lindex $group 0 0] getNet] setSigType CLOCK }
    }
    # A signal net whose sinks all lie near its driver is over the limit
    # because the driver is too weak for its load: one buffer, between the
    # driver and the sinks' centre, takes every sink.
    if {$buffers == 0 && $kind ne "clock"} {
      set x 0
      set y 0
      foreach sink $sinks { incr x [lindex $sink 1]; incr y [lindex $sink 2] }
      set x [expr {($x / [llength $sinks] + $driver_x) / 2}]
      set y [expr {($y / [llength $sinks] + $driver_y) / 2}]
      incr buffers
      incr ::eco_split_buffers
      set name $::eco_name_prefix${kind}_split_$::eco_split_buffers
      insert_buffer -buffer_cell [expr {[llength $sinks] > 8 ? $large : $small}] \
        -net [get_nets [$net getName]] \
        -load_pins [lmap sink $sinks {eco_iterm_pin [lindex $sink 0]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    }
    if {$buffers} {
      lappend lines [format "%s: %.1f ps at the slowest sink, %d sinks, %d groups, %d buffers" \
        [$net getName] $worst [llength $sinks] [llength $groups] $buffers]
    }
  }
  return $lines
}

# Legalisation in which only new and resized cells move: every other placed
# cell is locked for the placer and released after it. ARGS go to
# detailed_placement.
proc eco_legalise {block before args} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$status ne "PLACED" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {$master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement {*}$args
  foreach inst $held { $inst setPlacementStatus PLACED }
  return [llength $held]
}

# Names of the nets to route again: those of every new, moved or resized cell,
# those of cells in the same row within 0.1 um of one (they lose pin access on
# untouched nets, and the router then stops with DRT-1231; a margin of 1 um
# in every direction took in 21,873 nets on R37's slice), and every net whose
# pins changed.
proc eco_touched_nets {block before wiring} {
  set after [eco_placement $block]
  set touched [dict create]
  set changed {}
  dict for {name entry} $after {
    if {[dict exists $before $name] &&
        [lrange [dict get $before $name] 0 1] eq [lrange $entry 0 1]} continue
    lappend changed $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  set bins [dict create]
  set bin_size [ord::microns_to_dbu 10]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
      dict lappend bins $bx,[expr {[$box yMin] / $bin_size}] $inst
    }
  }
  set margin [ord::microns_to_dbu 0.1]
  set neighbours 0
  foreach name $changed {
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
  puts "cells new, moved or resized: [llength $changed], nets of neighbouring cells: $neighbours"
  dict for {name pins} [eco_connections $block] {
    if {![dict exists $wiring $name] || [dict get $wiring $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Removes the wires of the named nets, or of every signal net if NAMES is
# "all", and returns how many went
proc eco_unwire {block names} {
  set nets [expr {$names eq "all" ? [$block getNets] : [lmap name $names {$block findNet $name}]}]
  set destroyed 0
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Detailed route. A pin that still has no access point stops the router
# (DRT-1231): its net loses its wires and the route runs again, at most three
# times. The error that Tcl sees holds only the message's code (R38), so the
# pin's name is read from the stage's log, which the make recipe writes.
# ARGS go to detailed_route.
proc eco_detailed_route {block log_file args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} return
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
}
