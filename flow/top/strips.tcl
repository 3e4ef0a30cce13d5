# ============================================================================
# strips.tcl: repair cells off the slice band
# ============================================================================

# Repair puts buffers along a net's Steiner tree, so on nets that run between
# the strips it puts them over a slice, and the legaliser then drops each into
# the nearer strip. A buffer between two north clamp copies went to the south
# strip (R38), and its net crossed slice 3 twice. Each unfixed cell over a
# slice is moved to the strip edge on the side of its connections' mean,
# ahead of legalisation.
proc move_off_slices {} {
  join_fences
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mcr_slice"} { lappend slices [$inst getBBox] }
  }
  set band_bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
  set band_top    [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
  set middle      [expr {($band_bottom + $band_top) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= $band_bottom || $y >= $band_top} continue
    set over 0
    foreach slice $slices {
      if {$x > [$slice xMin] && $x < [$slice xMax]} { set over 1 }
    }
    if {!$over} continue

    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set total [expr {$total + [lindex [[$other getInst] getLocation] 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set total [expr {$total + [[$bterm getBBox] yMin]}]
        incr count
      }
    }
    if {$count == 0} continue
    if {$total / $count > $middle} {
      $inst setLocation [$box xMin] $band_top
    } else {
      $inst setLocation [$box xMin] [expr {$band_bottom - [$box getDY]}]
    }
    incr moved
  }
  puts "repair cells moved off the slices: $moved"
  return $moved
}

# The clamp fences are exclusive, so a repair buffer on a net inside the
# north strip that has not joined the fence is legalised outside it. Over
# slices 2 and 3 the nearest such rows lie in the gaps between the slices,
# and once those filled, the clamp enable buffers of slice 3 went to the
# south strip (R39's T2: wire26156 and four more from y = 167 to 60 um, with
# the enable crossing slice 3 twice). A buffer or inverter outside any group
# joins a clamp fence when every load that it drives, directly or through
# other such buffers, belongs to that fence; its input may come from
# anywhere, so a net that crosses the band crosses it once, at the tree's
# root.
proc fence_of_loads {inst} {
  upvar #0 fence_memo memo
  set name [$inst getName]
  if {[dict exists $memo $name]} { return [dict get $memo $name] }
  dict set memo $name mixed
  set fence ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} { return mixed }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || [$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set group [$load_inst getGroup]
      if {$group ne "NULL"} {
        set found [$group getName]
      } elseif {[fence_free $load_inst]} {
        set found [fence_of_loads $load_inst]
      } else {
        set found mixed
      }
      if {$found eq "mixed" || ($fence ne "" && $found ne $fence)} { return mixed }
      set fence $found
    }
  }
  if {$fence eq ""} { set fence mixed }
  dict set memo $name $fence
  return $fence
}
proc fence_free {inst} {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}
proc join_fences {} {
  global fence_memo
  set fence_memo [dict create]
  set block [ord::get_db_block]
  set joins {}
  foreach inst [$block getInsts] {
    if {![fence_free $inst]} continue
    set fence [fence_of_loads $inst]
    if {$fence eq "mixed" || ![string match clamp_* $fence]} continue
    lappend joins $inst $fence
  }
  foreach {inst fence} $joins { [$block findGroup $fence] addInst $inst }
  puts "buffers joined to a clamp fence: [expr {[llength $joins] / 2}]"
  return [expr {[llength $joins] / 2}]
}
