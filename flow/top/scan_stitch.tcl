# ============================================================================
# scan_stitch.tcl: top scan chains by location and clock domain
# ============================================================================

# Sourced by place.tcl after global placement. Chains 0 to 3 take the clk
# flops, cut west to east into equal runs; chain 4 takes the hclk flops. Each
# SI takes the previous flop's QN, so each stage inverts.
set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc scan_sync_first_stage {inst} {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL" && [llength [$d_net getBTerms]] > 0} { return 1 }
  return [regexp -nocase {sync.*(\[0\]|_0|1st|first|meta)} [$inst getName]]
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# ---- Flops by domain ------------------------------------------------------------
set domain_flops(clk)  {}
set domain_flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![info exists domain_flops($port)]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  lappend domain_flops($port) [list {*}[scan_centre $inst] $inst]
}

# ---- Order of a chain ------------------------------------------------------------
# Only M7, which runs north-south, crosses a slice, and no buffer can stand
# over one: a link between the strips that also runs east-west over a slice
# has no layer there. One such scan link held 180 of the 291 overflow of
# R39's G1. Each chain therefore visits its flops in the strip above the
# slices (the north clamp enable copies) as one run, east to west: it goes up
# at the gap between the slices (or the die edge) nearest their east end,
# after the south flops east of that gap, and comes down at their west end to
# the remaining south flops. The south flops are visited in a snake of 20 um
# columns, so that consecutive flops stand close together: sorted by y
# alone within each half chain, as before, they were up to half the run's
# width apart (36.6 mm of links on chain 0 of R39's placement, 14.7 mm in
# the snake).
set scan_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_slice"} {
    set box [$inst getBBox]
    lappend scan_slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {[llength $scan_slices] == 0} { error "scan stitching found no slice instance" }
set scan_slices [lsort -integer -index 0 $scan_slices]
set scan_band_middle [expr {([lindex $scan_slices 0 2] + [lindex $scan_slices 0 3]) / 2}]
# Centres of the gaps beside and between the slices, where the strips meet
set scan_gaps {}
set edge [[$block getDieArea] xMin]
foreach slice $scan_slices {
  lappend scan_gaps [expr {($edge + [lindex $slice 0]) / 2}]
  set edge [lindex $slice 1]
}
lappend scan_gaps [expr {($edge + [[$block getDieArea] xMax]) / 2}]

# Flops {x y inst} in columns of 20 um, taken east-going or west-going. The
# first column goes up (north) when first_up is 1, and the columns alternate.
proc scan_snake {flops direction first_up} {
  if {[llength $flops] == 0} { return {} }
  set width [ord::microns_to_dbu 20]
  set columns [dict create]
  foreach flop $flops { dict lappend columns [expr {[lindex $flop 0] / $width}] $flop }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} { set keys [lreverse $keys] }
  set order {}
  set up $first_up
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$up} { set column [lreverse $column] }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

# The scan ports stand at the die's east edge beside the south strip.
proc scan_order {run} {
  global scan_band_middle scan_gaps
  set south {}
  set north {}
  foreach flop $run {
    if {[lindex $flop 1] > $scan_band_middle} { lappend north $flop } else { lappend south $flop }
  }
  if {[llength $north] == 0} {
    set sequence [scan_snake $south east 1]
  } else {
    set north [lsort -integer -decreasing -index 0 $north]
    set north_east [lindex $north 0 0]
    set gap [lindex $scan_gaps 0]
    foreach candidate $scan_gaps {
      if {abs($candidate - $north_east) < abs($gap - $north_east)} { set gap $candidate }
    }
    set east {}
    set rest {}
    foreach flop $south {
      if {[lindex $flop 0] >= $gap} { lappend east $flop } else { lappend rest $flop }
    }
    # West-going, the east part's last column must go up: its first goes
    # up when the column count is odd.
    set east_columns [llength [lsort -unique [lmap flop $east {expr {[lindex $flop 0] / [ord::microns_to_dbu 20]}}]]]
    set sequence [concat [scan_snake $east west [expr {$east_columns % 2}]] $north [scan_snake $rest east 0]]
  }
  return [lmap flop $sequence {lindex $flop 2}]
}

# ---- Chain ends beside the scan ports ----------------------------------------------
# The scan ports stand at the east edge, and chains 0 to 2 cover the west of
# the die, so a chain's last flop drove its scan_out pin over up to 840 um: on
# run AE, scan_out[0] missed its 400 ps output budget by 31.3 ps through 13
# repeaters. Each clk chain therefore begins on the flop nearest its scan_in
# pin and ends on the one nearest its scan_out pin, both taken out of the
# runs below, and the long links lie between flops, which have the whole
# cycle. The ends are neither synchronizer first stages, flops that drive a
# port, nor fenced flops.
proc scan_end_candidate {flop} {
  set inst [lindex $flop 2]
  # Not a clamp enable copy: a repair buffer whose loads all lie in a clamp
  # fence joins it, and on a first placement the link into the copy nearest
  # scan_out[0] read 1,677 ps with its buffers drawn into the fence.
  if {[$inst getGroup] ne "NULL"} { return 0 }
  set qn [[$inst findITerm QN] getNet]
  if {$qn ne "NULL" && [llength [$qn getBTerms]] > 0} { return 0 }
  return [expr {![scan_sync_first_stage $inst]}]
}
proc scan_port_centre {name} {
  set box [[ord::get_db_block] findBTerm $name]
  if {$box eq "NULL"} { error "no scan port $name" }
  set box [$box getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set scan_ends [dict create]
set taken [dict create]
for {set i 0} {$i < 4} {incr i} {
  foreach {end port} [list first "scan_in\[$i\]" last "scan_out\[$i\]"] {
    lassign [scan_port_centre $port] port_x port_y
    set best ""
    set best_distance 0
    foreach flop $domain_flops(clk) {
      set inst [lindex $flop 2]
      if {[dict exists $taken [$inst getName]] || ![scan_end_candidate $flop]} { continue }
      set distance [expr {abs([lindex $flop 0] - $port_x) + abs([lindex $flop 1] - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no flop can begin or end scan chain $i" }
    dict set taken [[lindex $best 2] getName] 1
    dict set scan_ends $i $end [lindex $best 2]
    puts [format "scan chain %d %s: %s, %.1f um from %s" $i $end [[lindex $best 2] getName] \
      [ord::dbu_to_microns $best_distance] $port]
  }
}
set scan_clk_count [llength $domain_flops(clk)]
set domain_flops(clk) [lmap flop $domain_flops(clk) \
  {expr {[dict exists $taken [[lindex $flop 2] getName]] ? [continue] : $flop}}]

# ---- Runs ---------------------------------------------------------------------------
# Each run: list of flops. clk flops sorted west to east and cut into four.
set runs {}
set clk_flops [lsort -integer -index 0 $domain_flops(clk)]
set total [llength $clk_flops]
set start 0
for {set i 0} {$i < 4} {incr i} {
  set length [expr {$total / 4 + ($i < $total % 4 ? 1 : 0)}]
  lappend runs [lrange $clk_flops $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend runs [lsort -integer -index 0 $domain_flops(hclk)]

# ---- Stitching ------------------------------------------------------------------------
set listing [open $::env(TOP_DIR)/scan_chains.txt w]
puts $listing "# mcr_top scan chains, stitched by location after global placement (flow/top/scan_stitch.tcl)."
puts $listing "# Flops are SDFH (QN only): each stage inverts the shifted bit."
puts $listing "# 'chain <i> <scan-in port> <scan-out port> <length>', then its flops from scan-in to scan-out,"
puts $listing "# by flat instance name (no Verilog escapes). Chains 0 to 3 are clocked by clk, chain 4 by hclk."

set moved_ends 0
for {set i 0} {$i < 5} {incr i} {
  set run [lindex $runs $i]
  if {[llength $run] == 0} { error "scan chain $i has no flops" }

  set order [scan_order $run]
  if {$i < 4} {
    set order [concat [list [dict get $scan_ends $i first]] $order [list [dict get $scan_ends $i last]]]
  }
  # The last flop drives the port: not a synchronizer's first stage
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $order $k]
    set qn [[$inst findITerm QN] getNet]
    if {($qn eq "NULL" || [llength [$qn getBTerms]] == 0) && ![scan_sync_first_stage $inst]} break
  }
  if {$k < 0} { error "scan chain $i has no flop that can end it" }
  if {$k < [llength $order] - 1} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    incr moved_ends
  }

  set si_net [scan_net_of [$block findBTerm "scan_in\[$i\]"] "scan_in\[$i\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $si_net
    set si_net [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # scan_out off the RTL's tie
  set port [$block findBTerm "scan_out\[$i\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $si_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }

  puts $listing "chain $i scan_in\[$i\] scan_out\[$i\] [llength $order]"
  foreach inst $order { puts $listing "  [string map {\\ {}} [$inst getName]]" }
}
close $listing
puts "scan: $scan_clk_count clk flops on 4 chains, [llength $domain_flops(hclk)] hclk flops on 1;\
 $moved_ends chain ends moved off a port-driving or synchronizer flop"
