# =====================================================================
#  keepout_box.tcl    die and kept-out corner of a database
# =====================================================================

# ODB=6_final.odb openroad -no_init -no_splash -exit scripts/keepout_box.tcl
# The corner is the Metal1 routing obstruction that the floorplan puts
# over it. Only the final database keeps it: the final DEF drops it.
read_db $::env(ODB)
set block [ord::get_db_block]

set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "Metal1" } {
    lappend boxes [format "%.3f %.3f %.3f %.3f" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if { [llength $boxes] != 1 } {
  error "expected one Metal1 obstruction over the kept-out corner, found [llength $boxes]"
}
puts "keepout [lindex $boxes 0]"

set die [$block getDieArea]
puts [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
