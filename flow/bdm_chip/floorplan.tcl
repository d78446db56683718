# =====================================================================
#  floorplan.tcl      die, pad ring, macros and keep-out
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
#  Scan flops
# ---------------------------------------------------------------------

# Scan flops go in before the core is sized, and before the power grid,
# after which scan replacement crashes on this kit.
source [file join $::bdm_root scripts scan_replace.tcl]

# Synthesis buffers go before the core is sized, since the flow would
# remove them only afterwards (REMOVE_ABC_BUFFERS).
remove_buffers

# ---------------------------------------------------------------------
#  Core and die size
# ---------------------------------------------------------------------

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set cells  {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    lappend cells $inst
  } elseif { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set std_area   [cell_area $cells]
set macro_area [cell_area $macros]
set core_side  [expr { sqrt(($std_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)) }]
# From RTL freeze on, config.mk fixes the core and die; the size that
# the utilization gives is printed beside it.
if { [info exists ::env(BDM_CORE_WIDTH)] } {
  set core_width  $::env(BDM_CORE_WIDTH)
  set core_height $::env(BDM_CORE_HEIGHT)
} else {
  set core_width  [expr { round($core_side / $site_width) * $site_width }]
  set core_height [expr { round($core_side / $row_height) * $row_height }]
}
puts [format "Core: %.0f um2 cells, %.0f um2 macros, %.2f x %.2f um (%.0f um at %s%%)" \
  $std_area $macro_area $core_width $core_height $core_side $::env(CORE_UTILIZATION)]

# The longest edge sets the die: its pads with a 2 um filler between
# each pair, so that no supply pad abuts another pad.
set edges       [pad_edges [file join $::bdm_root rtl bdm_chip.sv]]
set pad_gap     2.0
set io_offset   [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set ring_depth  [expr { $io_offset + $::env(IO_LENGTH) }]
set most_pads   0
dict for {edge pads} $edges {
  set most_pads [expr { max($most_pads, [llength $pads]) }]
}
set pad_span [expr { $most_pads * $::env(IO_WIDTH) + ($most_pads + 1) * $pad_gap }]

# The core ring and the pads' supply connections need room between the
# core and the pad cells.
set ring_room 60.0
set die_side  [expr { 2 * $ring_depth + max($pad_span, max($core_width, $core_height) + 2 * $ring_room) }]
set die_side  [expr { ceil($die_side / 10.0) * 10.0 }]
if { [info exists ::env(BDM_DIE_SIDE)] } {
  if { $::env(BDM_DIE_SIDE) < $die_side } {
    error [format "fixed die of %s um is smaller than the %.0f um that the pad ring and core need" \
      $::env(BDM_DIE_SIDE) $die_side]
  }
  set die_side $::env(BDM_DIE_SIDE)
}

set core_x0 [expr { round(($die_side - $core_width) / 2 / $site_width) * $site_width }]
set core_y0 [expr { round(($die_side - $core_height) / 2 / $row_height) * $row_height }]
puts [format "Die: %.0f um square, %d pads on the longest edge" $die_side $most_pads]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 [expr { $core_x0 + $core_width }] [expr { $core_y0 + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------------
#  Pad ring
# ---------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pads of each edge are spread evenly between the corners, left to
# right and bottom to top.
set rows [dict create left IO_WEST right IO_EAST top IO_NORTH bottom IO_SOUTH]
set edge_length [expr { $die_side - 2 * $ring_depth }]
dict for {edge pads} $edges {
  set pitch [expr { $edge_length / [llength $pads] }]
  set index 0
  foreach pad $pads {
    set start [expr { $ring_depth + ($index + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0 }]
    place_pad -row [dict get $rows $edge] -location [expr { round($start) }] $pad
    incr index
  }
}

place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat {*}[dict values $edges]] \
  -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]
remove_io_rows

# ---------------------------------------------------------------------
#  Macro placement
# ---------------------------------------------------------------------

# Positions count from the core's lower-left corner. Channels between
# macros are two halos wide.
lassign $::env(MACRO_PLACE_HALO) halo
set channel [expr { 2 * $halo }]

proc place_sram { name x y facing } {
  set inst   [macro $name]
  set orient [facing_orientation [$inst getMaster] $facing]
  lassign [core_box] core_x0 core_y0
  set grid   [microns [[ord::get_db_tech] getManufacturingGrid]]
  set x      [expr { round(($core_x0 + $x) / $grid) * $grid }]
  set y      [expr { round(($core_y0 + $y) / $grid) * $grid }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-3s %-40s %-4s %9.3f %9.3f" $name [$inst getName] $orient $x $y]
}

proc macro_size { name } {
  set master [[macro $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Window block: W0 and W1 on the bottom edge, W2 and W3 above them,
# flush with the right edge. The band between the rows holds the search
# engine, its LANES correlator lanes included (band_fence.tcl keeps it
# there in global placement), and is sized for its cells at 62% fill,
# so that the repair buffers of placement bring it to about 65%, as far
# as the left column above the block leaves room.
lassign [macro_size W0] window_width window_height
lassign [macro_size H0] history_width history_height
set keepout        [expr { sqrt(0.06 * $core_width * $core_height) }]
set keepout_width  [expr { round($keepout / $site_width) * $site_width }]
set keepout_height [expr { round($keepout / $row_height) * $row_height }]
set block_width  [expr { 2 * $window_width + $channel }]
set lanes        [unit_cells u_search]
set lane_area    [cell_area $lanes]
set band_height  [expr { $lane_area / (0.62 * $block_width) }]
set band_limit   [expr { $core_height - $keepout_height - $halo - 2 * $history_height \
                           - 2 * $window_height - 3 * $channel }]
if { $band_height > $band_limit } {
  utl::warn FLW 901 [format "Lane band capped at %.1f um: the lanes fill it to %.0f%%" \
    $band_limit [expr { 100 * $lane_area / ($band_limit * $block_width) }]]
  set band_height [expr { floor($band_limit / $row_height) * $row_height }]
} else {
  set band_height [expr { ceil($band_height / $row_height) * $row_height }]
}
set window_x1    [expr { $core_width - $window_width }]
set window_x0    [expr { $window_x1 - $channel - $window_width }]
set upper_row_y  [expr { $window_height + $band_height + $channel }]
set block_top    [expr { $upper_row_y + $window_height }]
puts [format "Lane band: %d search engine cells, %.0f um2, %.1f um high" [llength $lanes] $lane_area $band_height]

place_sram W0 $window_x0 0            up
place_sram W1 $window_x1 0            up
place_sram W2 $window_x0 $upper_row_y down
place_sram W3 $window_x1 $upper_row_y down

# Left column: channelizer banks facing each other under the kept-out
# corner, which takes 6% of the core. The channel between the window
# block and the banks above it is a halo wider than the others: with the
# search engine fenced in the band, the burst allocator fills it, and
# the third pass's global route overflowed at the lower corners of C1
# and M1, and again in the repair after it (GRT-0232).
# With the wider channel sums the overflow came back at those corners,
# so the channel also takes what the left column leaves above the
# channel between H0 and H1, up to one more halo.
set history_high [expr { $core_height - $keepout_height - $halo - $history_height }]
set column_spare [expr { $history_high - $block_top - $channel - $halo - $history_height - $channel }]
set upper_channel [expr { $channel + $halo + min($halo, floor($column_spare / $row_height) * $row_height) }]
set history_low  [expr { $block_top + $upper_channel }]
puts [format "Upper channel: %.2f um" $upper_channel]
if { $history_high - $history_low - $history_height < $channel } {
  error "channelizer banks do not fit under the kept-out corner"
}
place_sram H0 0 $history_low  up
place_sram H1 0 $history_high down

# Context banks face the demodulator from above and below, and the
# message buffers face the message unit at the right edge.
set column_right [expr { $history_width + $halo }]
lassign [macro_size C0] context_width context_height
lassign [macro_size M0] buffer_width buffer_height
set buffer_x  [expr { $core_width - $buffer_width }]
set context_x [expr { $column_right + ($buffer_x - $halo - $column_right - $context_width) / 2 }]
place_sram C1 $context_x $history_low                             up
place_sram C0 $context_x [expr { $core_height - $context_height }] down
place_sram M1 $buffer_x  $history_low                             up
place_sram M0 $buffer_x  [expr { $core_height - $buffer_height }]  down

# ---------------------------------------------------------------------
#  Blockages
# ---------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Kept-out corner: no cell, and no wire below TopMetal2
set keepout_box [list $core_x0 [expr { $core_y1 - $keepout_height }] \
                      [expr { $core_x0 + $keepout_width }] $core_y1]
# Cells drawn next to the box reach into it with their rails and wells,
# so the placement blockage extends one row below and five sites right.
create_blockage -region [list $core_x0 [expr { $core_y1 - $keepout_height - $row_height }] \
                              [expr { $core_x0 + $keepout_width + 5 * $site_width }] $core_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout_box { dbu $value }]
}
puts [format "Kept-out corner: %.2f x %.2f um" $keepout_width $keepout_height]

# The side channel between the banks of each row carries only routing.
set channel_x0 [expr { $core_x0 + $window_x0 + $window_width }]
set channel_x1 [expr { $core_x0 + $window_x1 }]
create_blockage -region [list $channel_x0 $core_y0 $channel_x1 [expr { $core_y0 + $window_height }]]
create_blockage -region [list $channel_x0 [expr { $core_y0 + $upper_row_y }] \
                              $channel_x1 [expr { $core_y0 + $block_top }]]

# ---------------------------------------------------------------------
#  Rows beside SRAM edges
# ---------------------------------------------------------------------

# Rows abut the SRAMs (cut_rows leaves no halo). Where the first row
# beside an SRAM's top or bottom edge turns its VDD rail, and with it
# the NWell, to the SRAM, the PWell between the two NWells is narrower
# than rule NW.b1 (1.8 um): the base run's DRC marked 782 places along
# the top edges of W2 and W3 and the bottom edges of H0, C1 and M1. That
# row is kept free of cells over the SRAM's width and 2 um beyond each
# end. A row that turns its VSS rail to the SRAM is kept.
proc row_vdd_side { row } {
  # Cells in R0 have VDD at the top; MX rows flip them.
  return [expr { [$row getOrient] eq "R0" ? "top" : "bottom" }]
}
set row_blockages 0
foreach name [lsort [dict keys $::bdm_macros]] {
  lassign [box_microns [[macro $name] getBBox]] mx0 my0 mx1 my1
  set bx0 [expr { max($core_x0, $mx0 - 2.0) }]
  set bx1 [expr { min($core_x1, $mx1 + 2.0) }]
  set above ""
  set below ""
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    if { $rx1 <= $mx0 || $rx0 >= $mx1 } {
      continue
    }
    if { $ry0 >= $my1 - 0.001 && ($above eq "" || $ry0 < [lindex $above 1]) } {
      set above [list $row $ry0 $ry1]
    }
    if { $ry1 <= $my0 + 0.001 && ($below eq "" || $ry1 > [lindex $below 2]) } {
      set below [list $row $ry0 $ry1]
    }
  }
  if { $above ne "" && [row_vdd_side [lindex $above 0]] eq "bottom" } {
    create_blockage -region [list $bx0 $my1 $bx1 [lindex $above 2]]
    puts [format "NWell keep-away: row above %s, y %.2f to %.2f um" $name $my1 [lindex $above 2]]
    incr row_blockages
  }
  if { $below ne "" && [row_vdd_side [lindex $below 0]] eq "top" } {
    create_blockage -region [list $bx0 [lindex $below 1] $bx1 $my0]
    puts [format "NWell keep-away: row below %s, y %.2f to %.2f um" $name [lindex $below 1] $my0]
    incr row_blockages
  }
}
puts "NWell keep-away: $row_blockages rows beside SRAM edges"
