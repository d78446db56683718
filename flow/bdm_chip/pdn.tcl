# =====================================================================
#  pdn.tcl            core ring, mesh and SRAM grids
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------
#  Supply nets
# ---------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
#  Core grid
# ---------------------------------------------------------------------

# TopMetal1 runs up and TopMetal2 across. Routing obstructions keep
# every layer below TopMetal2 out of the kept-out corner.
set pitch  75.6
set offset 13.6
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring   -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 6.0 -connect_to_pads
# The rails end at the core's edge. Joined to the ring as well, each
# rail end carried the ring's current to the first via stack inside:
# in the second pass's whole run, a VSS rail end at the core's right
# edge was at 72.2% of the DC limit at 1.25 times the peak power, the
# only segments over 70%. Each rail is fed by the via stacks under the
# TopMetal1 stripes, the outermost 13.6 to 58 um from the edge.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $pitch -offset $offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $pitch -offset $offset \
  -extend_to_core_ring

# The window banks and the lane band draw the most current. The regular
# set alternates VDD and VSS every half pitch, so a second set a quarter
# pitch over halves each net's pitch over that block.
set window {}
foreach name {W0 W1 W2 W3} {
  lappend window [macro $name]
}
lassign [instances_box $window] block_x0 block_y0 block_x1 block_y1
lassign [core_box] core_x0 core_y0
set shift   [expr { $pitch / 4 }]
set first_x [expr { $offset + $shift + $pitch * ceil(($block_x0 - $core_x0 - $offset - $shift) / $pitch) }]
set columns [expr { int(($block_x1 - $core_x0 - $first_x) / $pitch) + 1 }]
set first_y [expr { $offset + $shift }]
set rows    [expr { int(($block_y1 - $core_y0 - $first_y) / $pitch) + 1 }]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $pitch -offset $first_x \
  -number_of_straps $columns -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $pitch -offset $first_y \
  -number_of_straps $rows -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------
#  SRAM grids
# ---------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them
# and reach the TopMetal1 stripes above.
set srams {}
dict for {name element} $::bdm_macros {
  lappend srams [[[macro $name] getMaster] getName]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
