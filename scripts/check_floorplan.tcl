# =====================================================================
#  check_floorplan.tcl  floorplan and scan targets on a placed design
# =====================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, with PLACED_ODB and
# FLOORPLAN_ODB naming the databases.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib query.tcl]
source [file join $root flow lib pads.tcl]
source [file join $root flow lib clocks.tcl]

set failures 0
proc verdict { ok item message } {
  puts [format "%-4s %-12s %s" [expr { $ok ? "ok" : "FAIL" }] $item $message]
  if { !$ok } {
    incr ::failures
  }
}

# Flow settings, as config.mk states them
set settings [dict create]
set handle [open [file join $root flow bdm_chip config.mk]]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $handle
lassign [dict get $settings MACRO_PLACE_HALO] halo

# ---------------------------------------------------------------------
#  Utilization at the start
# ---------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_ODB)
set start_block [[$start_db getChip] getBlock]
set units [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] || [$master isBlock] } {
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] / $units / $units }]
  }
}
set core [$start_block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set start_util [expr { 100.0 * $used / $core_area }]
set target [dict get $settings CORE_UTILIZATION]
verdict [expr { abs($start_util - $target) <= 1.0 }] utilization \
  [format "%.2f%% at the start (target %s%% +/- 1)" $start_util $target]
odb::dbDatabase_destroy $start_db

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

# ---------------------------------------------------------------------
#  Kept-out corner
# ---------------------------------------------------------------------

# The corner is the Metal1 routing obstruction at the core's upper-left
# corner. The placement blockage reaches a row and a few sites beyond it,
# because cells drawn next to the corner reach into it with rails and
# wells.
proc corner_box { } {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    if { [[$box getTechLayer] getName] eq "Metal1" && \
         abs($x0 - $core_x0) < 0.01 && abs($y1 - $core_y1) < 0.01 } {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  error "no Metal1 routing obstruction at the upper-left core corner"
}

if { [catch { corner_box } keepout] || [catch { keepout_box } blockage] } {
  verdict 0 keepout [expr { [info exists blockage] ? $blockage : $keepout }]
} else {
  lassign $keepout kx0 ky0 kx1 ky1
  lassign $blockage bx0 by0 bx1 by1
  verdict [expr { $bx0 <= $kx0 && $by0 <= $ky0 && $bx1 >= $kx1 && $by1 >= $ky1 }] keepout \
    [format "placement blockage %.2f x %.2f um covers the corner" [expr { $bx1 - $bx0 }] [expr { $by1 - $by0 }]]
  set share [expr { 100.0 * ($kx1 - $kx0) * ($ky1 - $ky0) / $core_area }]
  verdict [expr { abs($share - 6.0) <= 0.5 }] keepout \
    [format "%.2f x %.2f um, %.2f%% of the core (6%% +/- 0.5)" [expr { $kx1 - $kx0 }] [expr { $ky1 - $ky0 }] $share]

  # A macro may not touch the corner. A standard cell counts by its
  # centre, because global placement leaves cells straddling edges that
  # legalization then clears.
  set inside {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [box_microns [$inst getBBox]]
    if { [[$inst getMaster] isCore] } {
      lassign $box x0 y0 x1 y1
      set x [expr { ($x0 + $x1) / 2 }]
      set y [expr { ($y0 + $y1) / 2 }]
      set hit [expr { $x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1 }]
    } else {
      set hit [boxes_overlap $box $keepout]
    }
    if { $hit } {
      lappend inside [$inst getName]
    }
  }
  verdict [expr { [llength $inside] == 0 }] keepout "[llength $inside] instances inside [lrange $inside 0 4]"

  set shapes 0
  set layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![boxes_overlap [box_microns $sbox] $keepout] } {
          continue
        }
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [[$sbox getTechLayer] getName]
        }
        foreach name $names {
          if { $name ne "TopMetal2" } {
            incr shapes
            lappend layers $name
          }
        }
      }
    }
    if { [$net getWire] ne "NULL" } {
      verdict 0 keepout "[$net getName] is routed: this check reads placed databases"
      break
    }
  }
  verdict [expr { $shapes == 0 }] keepout \
    "$shapes grid shapes below TopMetal2 inside ([lsort -unique $layers])"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [box_microns [$obstruction getBBox]] ox0 oy0 ox1 oy1
    if { $ox0 <= $kx0 + 0.01 && $oy0 <= $ky0 + 0.01 && $ox1 >= $kx1 - 0.01 && $oy1 >= $ky1 - 0.01 } {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if { $layer ni $blocked } {
      lappend missing $layer
    }
  }
  verdict [expr { [llength $missing] == 0 && "TopMetal2" ni $blocked }] keepout \
    "routing blockages on [lsort -unique $blocked], missing: $missing"
}

# ---------------------------------------------------------------------
#  Pad edges
# ---------------------------------------------------------------------

# Planned edge of every pad, from its port or supply name
set plan {
  left   {smp_* *_left*}
  right  {msg_* *_right*}
  top    {spi_* irq pps *_top*}
  bottom {clk_core rst_n test_mode scan_en *_bottom*}
}
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set pads 0
set misplaced {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]] } {
    continue
  }
  incr pads
  set name [string range [$inst getName] 6 end]
  set planned ""
  dict for {edge patterns} $plan {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set planned $edge
      }
    }
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set distances [dict create left [expr { $x0 - $die_x0 }] right [expr { $die_x1 - $x1 }] \
                   bottom [expr { $y0 - $die_y0 }] top [expr { $die_y1 - $y1 }]]
  set placed [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if { $placed ne $planned } {
    lappend misplaced "$name on $placed (plan: $planned)"
  }
}
verdict [expr { $pads == 67 && [llength $misplaced] == 0 }] pads \
  "$pads pads, [llength $misplaced] off their planned edge [lrange $misplaced 0 3]"

# ---------------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------------

# Pairs that face each other: the lower one's pins up, the upper's down
set pairs {
  u_bank_w0 u_bank_w2   u_bank_w1 u_bank_w3   u_hist_h0 u_hist_h1
  u_ctx_c1  u_ctx_c0    u_msgbuf_m1 u_msgbuf_m0
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180} } {
    verdict 0 macros "[$inst getName] in [$inst getOrient]"
  }
}
foreach {lower upper} $pairs {
  if { [catch { list [find_macro $lower] [find_macro $upper] } found] } {
    verdict 0 macros $found
    continue
  }
  lassign $found low high
  set low_y  [lindex [box_microns [$low getBBox]] 1]
  set high_y [lindex [box_microns [$high getBBox]] 1]
  set facing [list [placed_facing $low] [placed_facing $high]]
  verdict [expr { $low_y < $high_y && $facing eq {up down} }] macros \
    "$lower [$low getOrient] pins [lindex $facing 0], $upper [$high getOrient] pins [lindex $facing 1]"
}

# ---------------------------------------------------------------------
#  Lane band
# ---------------------------------------------------------------------

if { ![catch { lmap name {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3} { find_macro $name } } window] } {
  lassign [lmap inst $window { box_microns [$inst getBBox] }] w0 w1 w2 w3
  set band [list [lindex $w0 0] [expr { max([lindex $w0 3], [lindex $w1 3]) + $halo }] \
                 [lindex $w1 2] [expr { min([lindex $w2 1], [lindex $w3 1]) - $halo }]]
  lassign $band bx0 by0 bx1 by1
  set area 0.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isCore] } {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    if { $x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1 } {
      set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
    }
  }
  set fill [expr { 100.0 * $area / (($bx1 - $bx0) * ($by1 - $by0)) }]
  verdict [expr { $fill >= 55.0 && $fill <= 75.0 }] band \
    [format "%.1f%% of %.0f x %.0f um filled (55 to 75%%)" $fill [expr { $bx1 - $bx0 }] [expr { $by1 - $by0 }]]
} else {
  verdict 0 band $window
}

# ---------------------------------------------------------------------
#  Routing layers
# ---------------------------------------------------------------------

set low_layer  [dict get $settings MIN_ROUTING_LAYER]
set high_layer [dict get $settings MAX_ROUTING_LAYER]
set levels {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  dict set levels $name [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set stored [$block getMaxRoutingLayer]
verdict [expr { [dict get $levels $high_layer] <= [dict get $levels Metal5] && \
                [dict get $levels $low_layer] >= [dict get $levels Metal1] && \
                ($stored <= 0 || $stored <= [dict get $levels Metal5]) }] layers \
  "signals on $low_layer to $high_layer (database top level $stored)"

# ---------------------------------------------------------------------
#  Scan chains
# ---------------------------------------------------------------------

# Each chain starts at a smp_data pad and is followed through scan data
# pins, lockup latches and the buffers that repair added, to its last flop.
proc scan_loads { net { latch {} } } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { $pin eq "SCD" } {
      lappend found [list $inst $latch]
    } elseif { $pin eq "D" && [string match sg13g2_dl* $master] } {
      lappend found {*}[scan_loads [[$inst findITerm Q] getNet] $inst]
    } elseif { [string match sg13g2_buf_* $master] } {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $latch]
    }
  }
  return $found
}

# Flops that test mode holds in reset stay off the chains and shift
# their own output; they are counted apart.
set scan_flops 0
set held 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  incr scan_flops
  set data [[$inst findITerm SCD] getNet]
  if { $data ne "NULL" && $data eq [[$inst findITerm Q] getNet] } {
    incr held
  }
}
# Steps between trees that the func SDC bounds: to and from the core
# tree, and chain 0's one step from the SPI tree to the message tree.
# SCAN_STEPS narrows the list to show the check failing.
proc tree_name { root } {
  foreach { pattern name } { u_pad_clk_core core *u_mux_spi* spi *u_mux_msg* msg *u_mux_smp* smp } {
    if { [string match $pattern $root] } {
      return $name
    }
  }
  return $root
}
set allowed_steps [expr { [info exists ::env(SCAN_STEPS)] ? $::env(SCAN_STEPS) : "core>* *>core spi>msg" }]
proc step_allowed { from to } {
  foreach pattern $::allowed_steps {
    if { [string match $pattern "$from>$to"] } {
      return 1
    }
  }
  return 0
}

set lengths {}
set seen 0
set order_faults {}
set step_faults {}
array set steps {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set pad [$block findInst u_pad_smp_data$chain]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set previous ""
  while { 1 } {
    set next [scan_loads $net]
    if { [llength $next] != 1 } {
      break
    }
    lassign [lindex $next 0] inst latch
    if { [info exists visited($inst)] } {
      lappend order_faults "chain $chain loops at [$inst getName]"
      break
    }
    set visited($inst) 1
    incr length
    if { $previous ne "" } {
      lassign [clock_root $previous] from_tree from_inverted
      lassign [clock_root $inst] to_tree to_inverted
      if { !$from_inverted && $to_inverted } {
        lappend order_faults "falling-edge [$inst getName] behind a rising-edge flop"
      }
      if { $from_tree ne $to_tree && $from_inverted == $to_inverted && $latch eq "" } {
        lappend order_faults "no lockup latch from $from_tree to $to_tree at [$inst getName]"
      }
      if { $from_tree ne $to_tree } {
        set step "[tree_name $from_tree]>[tree_name $to_tree]"
        incr steps($step)
        if { ![step_allowed {*}[split $step >]] } {
          lappend step_faults "$step at [$inst getName]"
        }
      }
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  if { $previous ne "" && [regexp {stage1} [$previous getName]] } {
    lappend order_faults "chain $chain ends on [$previous getName]"
  }
  lappend lengths $length
  incr seen $length
}
if { $scan_flops == 0 } {
  verdict 0 scan "no scan flops in the design"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { $longest ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
  verdict [expr { $shortest > 0 && $spread <= 2.0 && $seen + $held == $scan_flops }] scan \
    [format "8 chains of %s flops (%.2f%% apart), %d of %d scan flops on them, %d held off in reset" \
       $lengths $spread $seen $scan_flops $held]
  verdict [expr { [llength $order_faults] == 0 }] scan \
    "[llength $order_faults] order faults [lrange $order_faults 0 3]"
  set counts [lmap step [lsort [array names steps]] { format "%s %d" $step $steps($step) }]
  verdict [expr { [llength $step_faults] == 0 }] scan \
    "steps between trees [join $counts {, }]; [llength $step_faults] outside the SDC's bounds ($allowed_steps) [lrange $step_faults 0 3]"
}

if { $failures } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
