# ============================================================================
# eco.tcl: slice post-route timing and slew repair
# ============================================================================

# Stage 12 of the slice flow: reads the routed database and its extraction, repairs
# setup, hold, slew and far clock sinks, routes the whole slice again on its guides and
# extracts once more to report the result.
set here [file dirname [info script]]
set dir $::env(SLICE_DIR)
set reports $dir/reports
file mkdir $reports

read_db $dir/11_route.odb
source $here/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# The routed database's extraction, 12_eco_before.spef, comes from extract.tcl
# in a session of its own, so that no parasitics are stored in the database
# that this stage writes.

source [file join $here .. eco_lib.tcl]

remove_fillers
set before [eco_placement $block]
set wiring [eco_connections $block]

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
# the extracted values, and every net that the edits below create or change is
# estimated again from placement. Both go after the sink moves above, or repair
# stops with EST-0104. The extraction is read this once: read again after the
# clock split, as rounds up to R42 did, it gives each split net, which keeps
# its name, the wire of the whole net before the split.
estimate_parasitics -placement
read_spef -corner slow $dir/12_eco_before.spef
read_spef -corner fast $dir/12_eco_before.spef

file delete $reports/12_eco.txt
eco_summary $reports/12_eco.txt "extracted, clock sinks moved"

# ---- Clock nets with slow edges -------------------------------------------------
# Run M's routes (R40) left clock nets whose sinks lie far apart:
# clknet_2_3_0_clk_regs drove 13 leaf buffers in a 126 x 69 um box with 338 ps
# of slew at TT, which made its registers 100 ps late (the worst setup path and
# the port register at 122 ps from the mean), and the last level of
# u_queue.state_clk drove 16 registers in 75 x 47 um (174 ps). Every clock net
# whose worst sink slew at the slow corner is over the 60 ps that sign-off
# allows at TT has its sinks split by location, halving the longer side of
# their box until a group spans at most 30 um (half perimeter); see
# eco_split_clock_nets for where the buffers go.
set split_nets [eco_split_clock_nets $block 60.0 30 12 eco_split_before]
set split_buffers $::eco_split_buffers
puts "clock nets split: [llength $split_nets], buffers added: $split_buffers"
foreach line $split_nets { puts "  $line" }
eco_summary $reports/12_eco.txt "clock nets split ($split_buffers buffers on [llength $split_nets] nets)"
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
eco_summary $reports/12_eco.txt "repaired, before legalisation"

# ---- Legalisation ------------------------------------------------------------
# Only new and resized cells may move.
eco_legalise $block $before
check_placement -verbose

# ---- Wires of edited nets ----------------------------------------------------
# The nets of new, moved and resized cells, of their row neighbours (pin
# access) and every net whose pins changed lose their wires.
set touched [eco_touched_nets $block $before $wiring]
puts "nets edited: [llength $touched], wires removed: [eco_unwire $block $touched]"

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
puts "wires removed before the detailed route: [eco_unwire $block all]"

# ---- Detailed route and fill -------------------------------------------------
# A pin left without an access point (DRT-1231) has its net routed again, at
# most three times (eco_detailed_route).
set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$dir/logs/12_eco.log"}]
eco_detailed_route $block $log_file -output_drc $reports/12_eco_drc.rpt -verbose 1
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set violations [detailed_route_num_drvs]
set report [open $reports/12_eco.txt a]
puts $report "routed"
puts $report [format "  router violations          %8d" $violations]
puts $report [format "  clock sinks moved          %8d" [llength $moved_sinks]]
puts $report [format "  clock split buffers        %8d" $split_buffers]
puts $report [format "  nets rerouted              %8d" [llength $touched]]
close $report
write_db $dir/12_eco.odb

# ---- Result, extracted again --------------------------------------------------
# After write_db, so the stored database holds no parasitics.
source $here/extract.tcl
extract $dir/12_eco_after.spef
read_spef -corner slow $dir/12_eco_after.spef
read_spef -corner fast $dir/12_eco_after.spef
eco_summary $reports/12_eco.txt "routed and extracted again"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/12_eco_hold_after.txt
puts [exec cat $reports/12_eco.txt]
