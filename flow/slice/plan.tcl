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

# M5 power straps (pdn.tcl): VDD and VSS pairs from this offset, every pitch; a
# pair spans this width. Pins keep clear of them. At the platform's 5.4 um a
# lane channel's rows (7.8 um between the macro halos) have one strap pair,
# and their ends run up to 5.3 um of rail from it, which gave R28's worst
# drop (0.82%, a clock buffer at a channel's east end). Half that pitch (R33)
# took the M5 tracks that the channels' vertical wiring needs: the router
# kept 361 violations, all in one lane channel (x = 140 to 180 um), and setup
# fell to -377.5 ps on the routes. The pitch is 5.4 again until the channels'
# drop is fixed without M5 tracks.
set plan_m5_offset 0.300
set plan_m5_pitch  5.4
set plan_m5_span   [expr {0.12 + 0.072 + 0.12}]
