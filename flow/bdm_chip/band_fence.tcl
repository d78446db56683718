# =====================================================================
#  band_fence.tcl     the search engine held in the lane band during
#                     global placement
# =====================================================================
# Sourced ahead of the global placement after pin placement
# (PRE_GLOBAL_PLACE_TCL); place.tcl, the hook after it, calls
# band_fence_release.
#
# Without a fence the placer spreads every cell to about the free
# area's average fill, and a fifth of the lane cells landed above the
# upper window banks W2 and W3. The nets between them and the band
# then ran round those banks, about 1 mm for a 250 um span (the lane
# sum nets of the first and second passes). A region holds the search
# engine, lanes included, in the band between the window rows' halos.
#
# The global placer counts every hard placement blockage of the die as
# fixed area inside each region (GPL-0301: 416% utilization for a band
# 65% full, with the 316,159 um2 of the kept-out corner, the channel
# caps and the NWell keep-away rows). For the global placement only,
# each blockage is therefore drawn as a gap in the rows, which the
# placer treats as unusable sites of the top level alone, and the rows
# and blockages are restored after it. The region is released as well,
# so that repair and legalization place their buffers freely.

source [file join [file dirname [info script]] setup.tcl]

namespace eval ::bdm_fence {
  variable rows {}
  variable blockages {}
}

# The halo is a floorplan setting, which the placement stages no longer
# see in their environment.
proc band_fence_halo { } {
  set handle [open [file join $::bdm_root flow bdm_chip config.mk]]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^\s*export\s+MACRO_PLACE_HALO\s*=\s*(\S+)} $text -> halo] } {
    error "no MACRO_PLACE_HALO in config.mk"
  }
  return $halo
}

proc band_fence_box { } {
  set halo [band_fence_halo]
  set w0 [box_microns [[macro W0] getBBox]]
  set w1 [box_microns [[macro W1] getBBox]]
  set w2 [box_microns [[macro W2] getBBox]]
  set w3 [box_microns [[macro W3] getBBox]]
  return [list [lindex $w0 0] [expr { max([lindex $w0 3], [lindex $w1 3]) + $halo }] \
               [lindex $w1 2] [expr { min([lindex $w2 1], [lindex $w3 1]) - $halo }]]
}

proc band_fence_apply { } {
  set block [ord::get_db_block]

  # Hard blockages become row gaps
  set boxes {}
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::bdm_fence::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                     [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    set gaps {}
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if { $by1 > $ry0 && $by0 < $ry1 && $bx1 > [$box xMin] && $bx0 < [$box xMax] } {
        lappend gaps [list $bx0 $bx1]
      }
    }
    if { ![llength $gaps] } {
      continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set orient  [$row getOrient]
    set x0      [$box xMin]
    set x1      [$box xMax]
    set name    [$row getName]
    lappend ::bdm_fence::rows [list $name $site $x0 $ry0 $orient [$row getSiteCount]]
    odb::dbRow_destroy $row
    # Free stretches between the gaps, on the row's own site grid
    set free [list [list $x0 $x1]]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap g0 g1
      set next {}
      foreach span $free {
        lassign $span s0 s1
        if { $g1 <= $s0 || $g0 >= $s1 } {
          lappend next $span
          continue
        }
        if { $g0 > $s0 } { lappend next [list $s0 $g0] }
        if { $g1 < $s1 } { lappend next [list $g1 $s1] }
      }
      set free $next
    }
    set part 0
    foreach span $free {
      lassign $span s0 s1
      set first [expr { $x0 + int(ceil(double($s0 - $x0) / $width)) * $width }]
      set count [expr { ($s1 - $first) / $width }]
      if { $count < 1 } {
        continue
      }
      odb::dbRow_create $block "${name}_fence$part" $site $first $ry0 $orient HORIZONTAL \
        $count $width
      incr part
    }
    incr cut
  }

  # The region and its group
  lassign [band_fence_box] fx0 fy0 fx1 fy1
  set region [odb::dbRegion_create $block lane_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fx0] [dbu $fy0] [dbu $fx1] [dbu $fy1]
  set group [odb::dbGroup_create $region lane_band]
  set cells [unit_cells u_search]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [cell_area $cells]
  puts [format "Band fence: %d search engine cells, %.0f um2 in %.1f x %.1f um (%.1f%%); %d blockages drawn as gaps in %d rows" \
    [llength $cells] $area [expr { $fx1 - $fx0 }] [expr { $fy1 - $fy0 }] \
    [expr { 100.0 * $area / (($fx1 - $fx0) * ($fy1 - $fy0)) }] \
    [llength $::bdm_fence::blockages] $cut]
}

proc band_fence_release { } {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if { [$region getName] eq "lane_band" } {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
  foreach row [$block getRows] {
    if { [string match *_fence* [$row getName]] } {
      odb::dbRow_destroy $row
    }
  }
  foreach saved $::bdm_fence::rows {
    lassign $saved name site x y orient count
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
  }
  foreach saved $::bdm_fence::blockages {
    lassign $saved x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if { $density > 0 && $density < 100 } {
      $blockage setMaxDensity $density
    }
  }
  puts "Band fence released: [llength $::bdm_fence::rows] rows and [llength $::bdm_fence::blockages] blockages restored"
  set ::bdm_fence::rows {}
  set ::bdm_fence::blockages {}
}

band_fence_apply
