# ============================================================================
# fill.tcl: top fillers after detailed routing
# ============================================================================

set top_dir $::env(TOP_DIR)
# FILL_SOURCE names the ECO stage's database.
read_db [expr {[info exists ::env(FILL_SOURCE)] ? $::env(FILL_SOURCE) : "$top_dir/10_route_unfilled.odb"}]

# The single-site rows that let the detailed placer step over the slice band
# hold no cell and get no fill: they are taken out for the filler placement
# and put back after it, since a row gap over the band stops check_placement
# with a vector range error (row 619 of 244).
set band_rows {}
foreach row [[ord::get_db_block] getRows] {
  if {[string match band_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend band_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
puts "band rows taken out for fill: [llength $band_rows]"

# Fillers of every Vt: the placer fills beside each cell with its own implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

foreach entry $band_rows {
  lassign $entry name site x y orient
  odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient HORIZONTAL 1 [$site getWidth]
}
puts "band rows restored: [llength $band_rows]"

# A full legality check of the filled top; it stops the stage on a failure.
check_placement -verbose

write_db $top_dir/10_route.odb
