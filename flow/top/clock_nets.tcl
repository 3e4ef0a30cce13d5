# ============================================================================
# clock_nets.tcl: clock nets and port registers of mcr_top
# ============================================================================
# Sourced by the clock-tree stage (cts.tcl), the post-route ECO (eco.tcl) and
# the clock-leaf check (scripts/check_clock_leaves.tcl). Database queries
# only, so that the check runs without timing views.

# 1 for a net that the clock splits leave alone: the trunk from the clock pin
# to the four slice pins and the north riser keep their drawn, balanced
# stages, so a net that reaches a port, a slice or one of their buffers is
# left alone, as is a net that an earlier split buffered.
proc trunk_net {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  if {[eco_split_before $net]} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {[regexp {^clkbuf_(trunk|north)_} [$inst getName]]} { return 1 }
  }
  return 0
}

# Registers on the top's port and slice-pin paths, by name: those that
# capture from a top input port or a slice output pin, and those that launch
# into a top output port or a slice input pin, through combinational cells
# only. Sign-off's port-register figure takes the first kind from the ports;
# the slice pins' registers are timed against the slices' registers, so they
# belong to the same kind. Clock and supply nets are not traced.
proc port_registers {} {
  set block [ord::get_db_block]
  set ::port_registers_found [dict create]
  set ::port_registers_seen  [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        port_registers_back $net
      } elseif {[$iterm isOutputSignal]} {
        port_registers_forward $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      port_registers_forward $net
    } else {
      port_registers_back $net
    }
  }
  return [dict keys $::port_registers_found]
}
proc port_register_cell {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
# Registers that drive NET, through combinational cells
proc port_registers_back {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::port_registers_seen back,$name]} continue
    dict set ::port_registers_seen back,$name 1
    if {[[$inst getMaster] isBlock]} continue
    if {[port_register_cell $inst]} { dict set ::port_registers_found $name 1; continue }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] ne "SIGNAL"} continue
      port_registers_back [$input getNet]
    }
  }
}
# Registers whose data NET reaches, through combinational cells
proc port_registers_forward {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[port_register_cell $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} { dict set ::port_registers_found [$inst getName] 1 }
      continue
    }
    set name [$inst getName]
    if {[dict exists $::port_registers_seen forward,$name]} continue
    dict set ::port_registers_seen forward,$name 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      port_registers_forward [$output getNet]
    }
  }
}

# The leaf buffers of the given registers: {leaf {sink iterms}} for each
# buffer that drives the clock pin of one of them, with every sink of its net
proc register_leaf_buffers {names} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm A] eq "NULL"} continue
      dict set leaves [$driver getName] [$clock getNet]
    }
  }
  set result {}
  dict for {leaf net} $leaves {
    lappend result [list [$block findInst $leaf] \
      [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
  }
  return $result
}

# Distance (um, Manhattan) from a leaf buffer's output to the centre of its
# sinks, and that centre in database units: {distance x y}
proc leaf_offset {leaf sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
  list [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] $x $y
}
