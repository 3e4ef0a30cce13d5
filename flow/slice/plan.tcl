# ============================================================================
# plan.tcl: slice floorplan figures
# ============================================================================

# The slice plan: numbers shared by floorplan.tcl, pins.tcl and macros.tcl.
#
#   north band   queues, card select, CRC combine, transmit registers (under the ftx pins)
#   macro row    4 lanes: [bank0 MY | channel | bank1 R0], then the residue header macro
#                at the east end with its pins facing a channel; 84 um high
#   south band   broadcast registers and write control (over the bc pins)

set plan_util        0.54   ;# standard cells, taps and scan over the core less the macros
set plan_growth      1.096  ;# cell area that placement's repairs and port buffers add:
                             # R28 routed 4,728.2 um2 of cells against 4,314.2 um2
                             # synthesized with scan (1.05 until R28 left 56.6%)
set plan_channel     11.88  ;# a lane's channel between its two macros (220 sites, at most 12 um)
set plan_south_rows  32     ;# south band, 32 rows = 8.64 um
set plan_north_rows  45     ;# north band, at most 45 rows = 12.15 um ...
set plan_north_min_rows 20  ;# ... at least this many (5.4 um): the north band gives up rows
                             # while the utilization is under target (floorplan.tcl)
set plan_margin_y    0.54   ;# die edge to core on the north and south edges (the M5 pins stand there)
set plan_min_column  14.0   ;# rows narrower than this beside a macro get no taps: no such columns
set plan_halo        2.0    ;# keep-out around each macro: rows are cut this far away (taps.tcl)
set plan_site        0.054  ;# placement site width
set plan_row         0.27   ;# row height
set plan_m4_pitch    0.048  ;# the macros' pins are M4 stubs on this pitch: macro y stays on it

proc plan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}
proc plan_um {dbu} { return [ord::dbu_to_microns $dbu] }
proc plan_snap_up {x grid} { return [expr {ceil($x / $grid - 1e-6) * $grid}] }
proc plan_snap_down {x grid} { return [expr {floor($x / $grid + 1e-6) * $grid}] }

# The macro row from west to east, starting at x0, with a free column of width gap
# between lanes 1 and 2. Returns a dict: lane k -> {bank0_x bank1_x}, and end -> the
# east edge of lane 3's bank1 macro. x is kept on the site grid; lane channels come
# out at most plan_channel wide.
proc plan_macro_row {x0 gap} {
  global plan_channel plan_site
  set w [plan_um [[plan_master fakeram_256x128] getWidth]]
  set row {}
  set x $x0
  for {set k 0} {$k < 4} {incr k} {
    set bank0_x $x
    set bank1_x [plan_snap_down [expr {$bank0_x + $w + $plan_channel}] $plan_site]
    dict set row $k [list $bank0_x $bank1_x]
    set x [plan_snap_up [expr {$bank1_x + $w}] $plan_site]
    if {$k == 1} { set x [expr {$x + $gap}] }
  }
  dict set row end [expr {[lindex [dict get $row 3] 1] + $w}]
  return $row
}

# M5 power straps (pdn.tcl): VDD and VSS pairs, a pair spans this width. Pins
# keep clear of them. R28's worst drop (0.82%) and the 1.18% on the R37
# outline sit at the ends of the lane channels' rows, where the clock tree
# puts its BUFx12f buffers up to 5.3 um of rail from the only strap pair.
# Half the pitch (R33) took the M5 tracks that the channels' vertical wiring
# needs (361 router violations in one channel), so each channel keeps two
# pairs and has them at the ends of its rows, where the rails need them.
set plan_m5_offset 0.300
set plan_m5_pitch  5.4
set plan_m5_span   [expr {0.12 + 0.072 + 0.12}]
set plan_m5_inset  0.108   ;# channel pairs stand two sites in from the row ends

# Left edges of the strap pairs: one at each end of a lane channel's rows,
# three over each bank, and the platform pitch in the columns east of the row.
proc plan_m5_pairs {x0 x1 gap} {
  global plan_halo plan_site plan_m5_offset plan_m5_pitch plan_m5_span plan_m5_inset
  set w [plan_um [[plan_master fakeram_256x128] getWidth]]
  set row [plan_macro_row $x0 $gap]
  set pairs {}
  for {set k 0} {$k < 4} {incr k} {
    lassign [dict get $row $k] bank0_x bank1_x
    foreach bank_x [list $bank0_x $bank1_x] {
      for {set i 0} {$i < 3} {incr i} {
        lappend pairs [expr {$bank_x + (2 * $i + 1) * $w / 6.0 - $plan_m5_span / 2}]
      }
    }
    lappend pairs [expr {[plan_snap_up [expr {$bank0_x + $w + $plan_halo}] $plan_site] + $plan_m5_inset}]
    lappend pairs [expr {[plan_snap_down [expr {$bank1_x - $plan_halo}] $plan_site] - $plan_m5_inset - $plan_m5_span}]
    if {$k == 1 && $gap > $plan_m5_pitch} {
      set end [plan_snap_up [expr {$bank1_x + $w}] $plan_site]
      for {set x [expr {$end + $plan_halo}]} {$x < $end + $gap - $plan_halo - $plan_m5_span} {set x [expr {$x + $plan_m5_pitch}]} { lappend pairs $x }
    }
  }
  set x [expr {$x0 + $plan_m5_offset - 0.06}]
  while {$x < [dict get $row end] + $plan_halo + $plan_m5_inset} { set x [expr {$x + $plan_m5_pitch}] }
  for {} {$x < $x1 - $plan_m5_span} {set x [expr {$x + $plan_m5_pitch}]} { lappend pairs $x }
  return [lsort -real $pairs]
}
