# ============================================================================
# check_clock_leaves.tcl: the top's port registers and their clock leaves
# ============================================================================
# Reads the top after its clock-tree stage (CLOCK_LEAVES_DB, an .odb, or a
# .def read with the platform's cell LEFs; the default is
# build/mcr_top/8_cts.odb) and holds it to the placement rule of
# that stage: every leaf buffer that clocks a port register (flow/top/
# clock_nets.tcl, port_registers) stands within LEAF_REACH um of the centre
# of its sinks. A leaf left away from its sinks drives them over a long wire
# that the routes make slower than the tree's estimate: on run AI the credit
# edge registers' leaf stood 45 um from them and they were clocked 140 ps
# after the other port registers at sign-off. Prints one line per rule and
# exits 1 on a failure.

set db_file [expr {[info exists ::env(CLOCK_LEAVES_DB)] ? $::env(CLOCK_LEAVES_DB) : "build/mcr_top/8_cts.odb"}]
set leaf_reach 20.0
# Nearly all of the top's registers are on port or slice-pin paths (9,981
# on run AI); far fewer means that the query found no paths. A test
# case sets its own count (CLOCK_LEAVES_LEAST).
set least_port_registers [expr {[info exists ::env(CLOCK_LEAVES_LEAST)] ? $::env(CLOCK_LEAVES_LEAST) : 5000}]

set failures 0
proc result {rule ok detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "CLOCK LEAVES FAIL ($failures rules)"
    exit 1
  }
  puts "CLOCK LEAVES PASS"
  exit 0
}

if {![file exists $db_file]} {
  result database 0 "$db_file does not exist"
  finish
}
if {[file extension $db_file] eq ".def"} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set platform  $flow_home/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_def $db_file
} else {
  read_db $db_file
}
source flow/eco_lib.tcl
source flow/top/clock_nets.tcl

set registers [port_registers]
result port_registers [expr {[llength $registers] >= $least_port_registers}] \
  "[llength $registers] registers on port and slice-pin paths (at least $least_port_registers)"

set leaves [register_leaf_buffers $registers]
set unplaced 0
set far {}
set worst 0.0
foreach entry $leaves {
  lassign $entry leaf sinks
  if {![$leaf isPlaced]} { incr unplaced; continue }
  lassign [leaf_offset $leaf $sinks] distance
  set worst [expr {max($worst, $distance)}]
  if {$distance > $leaf_reach} {
    lappend far [format "%s %.1f um from its %d sinks" [$leaf getName] $distance [llength $sinks]]
  }
}
result leaves [expr {[llength $leaves] > 0 && $unplaced == 0}] \
  "[llength $leaves] leaf buffers clock them, $unplaced unplaced"
result leaf_reach [expr {[llength $far] == 0}] \
  [expr {[llength $far] ? "[llength $far] leaves beyond $leaf_reach um: [join [lrange $far 0 9] {; }]" \
    : [format "every leaf within %.0f um of its sinks' centre (farthest %.1f um)" $leaf_reach $worst]}]
finish
