# =====================================================================
#  place.tcl          scan stitching and checks after global placement
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

# The band fence of the global placement is released first: rows and
# blockages are restored, and the region is taken away.
band_fence_release

# Chains are stitched once the flops have their global placement.
source [file join $::bdm_root scripts scan_stitch.tcl]

set block  [ord::get_db_block]
set errors {}

# ---------------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------------

# The constraints are read again to catch any name that matches nothing.
# They keep global state, and hooks run inside a procedure.
sta::redirect_string_begin
uplevel #0 [list source $::env(BDM_SDC_FILE)]
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [regexp {not found} $line] } {
    lappend errors "constraint matches nothing: $line"
  }
}

# The forwarded clock's port is a clock source and has no output delay
# of its own, so it is left out of the unconstrained endpoints.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
set unconstrained {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if { $name eq "" || [regexp {unconstrained endpoint} $line] || $name in $clock_ports } {
    continue
  }
  lappend unconstrained $name
}
if { [llength $unconstrained] } {
  lappend errors "unconstrained endpoints: [join $unconstrained {, }]"
}

# ---------------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------------

set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [core_box]
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend errors "$name is placed in [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend errors "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend errors "$name is off the manufacturing grid"
  }
  lassign [box_microns $box] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  if { $x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 } {
    lappend errors "$name lies outside the core"
  }
  foreach other $placed {
    if { [boxes_overlap [box_microns $box] [box_microns [$other getBBox]]] } {
      lappend errors "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# ---------------------------------------------------------------------
#  Supplies
# ---------------------------------------------------------------------

# Cells that placement added join the supplies first, as they would at
# the next global_connect.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [$iterm getSigType] } {
      lappend errors "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend errors "$net grid: $message"
  }
}

# A trial run (BDM_TRIAL=1) reports the same faults and goes on, so
# that its timing can be read.
if { [llength $errors] } {
  foreach message $errors {
    puts "Error: $message"
  }
  if { [info exists ::env(BDM_TRIAL)] && $::env(BDM_TRIAL) } {
    utl::warn FLW 902 "placement checks failed: [llength $errors] errors (trial run)"
    return
  }
  error "placement checks failed: [llength $errors] errors"
}
puts "Placement checks passed: constraints, macros and supplies"
