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
