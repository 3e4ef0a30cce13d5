# ============================================================================
# pins.tcl: slice pins by side
# ============================================================================

# All pins are on M5.
# South: bc_*, adm_*, cr_*, cfg_*, slice_id*, slice_rst_n, scan_en, test_mode, and clk
# at the middle. North: ftx_*, scan_in*, scan_out*.
# Each pin gets a wanted x from the data flow, then the nearest free slot:
#   bc_data / ftx_data bit i   over lane i/128 (bank 0 macro, channel, bank 1 macro)
#   ftx_header                 over the residue header macro at the east end
#   scan_in[i], scan_out[i]    over the i-th eighth of the width (chains by location)
#   the rest                   in a cluster at the middle, beside clk
set here [file dirname [info script]]
read_db $::env(SLICE_DIR)/2_floorplan.odb
source $here/setup.tcl
source $here/plan.tcl
set block [ord::get_db_block]

set die_w [plan_um [[$block getDieArea] dx]]
set die_h [plan_um [[$block getDieArea] dy]]
set core_x0 [plan_um [[$block getCoreArea] xMin]]
set middle [expr {$die_w / 2}]

# Lane spans, as macros.tcl will place them.
set gap [[odb::dbDoubleProperty_find $block slice_column_gap] getValue]
set row [plan_macro_row $core_x0 $gap]
set ram_w [plan_um [[plan_master fakeram_256x128] getWidth]]
proc lane_x {bit} {
  global row ram_w
  set lane [expr {$bit / 128}]
  lassign [dict get $row $lane] x0 x1
  set x1 [expr {$x1 + $ram_w}]
  return [expr {$x0 + ($bit % 128 + 0.5) * ($x1 - $x0) / 128}]
}

# Slots: every second M5 track (0.096 um), clear of the M5 straps by 0.1 um.
set m5_offset 0.012
set m5_pitch 0.048
set slots {}
for {set x [expr {$m5_offset + 2 * $m5_pitch}]} {$x < $die_w - 0.2} {set x [expr {$x + 2 * $m5_pitch}]} {
  set phase [expr {fmod($x - $core_x0 - $plan_m5_offset + 0.1, $plan_m5_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $plan_m5_pitch}] }
  if {$phase > $plan_m5_span + 0.2} { lappend slots $x }
}
set count(south) 0
set count(north) 0

# The nearest free slot to x on a side.
proc take_slot {side x} {
  global slots taken count
  set best ""
  foreach s $slots {
    if {[info exists taken($side,$s)]} continue
    if {$best eq "" || abs($s - $x) < abs($best - $x)} { set best $s }
  }
  set taken($side,$best) 1
  incr count($side)
  return $best
}

# Ports by name; a bus bit's index from its name.
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]

# Wanted side and x of each port.
set south_cluster {}
set north_cluster {}
foreach name $ports {
  switch -glob -- $name {
    clk           { set want($name) [list south $middle] }
    bc_data*      { set want($name) [list south [lane_x [bit_of $name]]] }
    ftx_data*     { set want($name) [list north [lane_x [bit_of $name]]] }
    ftx_header*   { set want($name) [list north [expr {[dict get $row end] + ($die_w - [dict get $row end]) * ([bit_of $name] + 0.5) / 16}]] }
    scan_in* -
    scan_out*     {
      set step [expr {$die_w / 8}]
      set offset [expr {[string match scan_in* $name] ? -1.0 : 1.0}]
      set want($name) [list north [expr {([bit_of $name] + 0.5) * $step + $offset}]]
    }
    ftx_*         { lappend north_cluster $name }
    bc_* - adm_* - cr_* - cfg_* - slice_id* - slice_rst_n - scan_en - test_mode {
      lappend south_cluster $name
    }
    default       { puts "WARNING: port $name has no rule, placed in the south cluster"; lappend south_cluster $name }
  }
}
# Clusters: spread at three slots per pin, centred on the middle.
foreach side {south north} {
  set cluster [set ${side}_cluster]
  set n [llength $cluster]
  set i 0
  foreach name $cluster {
    set want($name) [list $side [expr {$middle + ($i - $n / 2.0) * 6 * $m5_pitch}]]
    incr i
  }
}

# clk first, then the buses (evenly spread), then the rest.
set order [concat clk [lsearch -all -inline -glob $ports bc_data*] [lsearch -all -inline -glob $ports ftx_data*]]
foreach name $ports { if {$name ni $order} { lappend order $name } }

set pin_len 0.192
foreach name $order {
  lassign $want($name) side x
  set x [take_slot $side $x]
  set y [expr {$side eq "south" ? $pin_len / 2 : $die_h - $pin_len / 2}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_len]
}

set out [open $::env(SLICE_DIR)/reports/3_pins.txt w]
foreach side {south north} { puts $out "$side: $count($side) pins" }
close $out
write_db $::env(SLICE_DIR)/3_pins.odb
