# =====================================================================
#  scan_stitch.tcl    stitch eight scan chains by location
# =====================================================================

source [file join [file dirname [info script]] .. flow lib query.tcl]
source [file join [file dirname [info script]] .. flow lib clocks.tcl]
set block [ord::get_db_block]
set chain_count 8

proc pin_net { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    error "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc inst_center { inst } {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Q net of a flop, made if the flop drives nothing
proc output_net { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    set net [new_net "[$inst getName]_scan_q"]
    connect_pin $inst Q $net
  }
  return $net
}

# ---------------------------------------------------------------------
#  Scan flops by clock tree
# ---------------------------------------------------------------------

# A flop that test mode holds in reset (the message clock divider) would
# shift a constant, so it stays off the chains. Test mode and a high
# rst_n pin are simulated for it; place.tcl reads the constraints again
# right after the stitch.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set held {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" && \
       [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/RESET_B"]] eq "0" } {
    lappend held $inst
  }
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports rst_n]

# Such a flop shifts its own output, which keeps its scan pins timed
# like the others.
set scan_enable [pin_net u_pad_scan_en p2c]
foreach inst $held {
  connect_pin $inst SCE $scan_enable
  connect_pin $inst SCD [output_net $inst]
  puts "Scan stitch: [$inst getName] is held in reset in test mode, left off the chains"
}

set falling {}
set rising  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" || $inst in $held } {
    continue
  }
  lassign [clock_root $inst] root inverted
  set ::scan_tree($inst) $root
  set ::scan_inverted($inst) $inverted
  if { $inverted } {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}
set total [expr { [llength $falling] + [llength $rising] }]
puts "Scan stitch: $total flops, [llength $falling] on falling edges"

# ---------------------------------------------------------------------
#  Chain order
# ---------------------------------------------------------------------

# Falling-edge flops head the first chain: behind a rising-edge flop they
# would take its bit in the same cycle. The rising-edge flops are cut
# into horizontal bands of equal count, bottom to top, and each band is
# walked in columns from left to right, up and down in turn.
proc by_y { a b } {
  return [expr { [lindex [inst_center $a] 1] < [lindex [inst_center $b] 1] ? -1 : 1 }]
}

proc band_order { insts } {
  set column_width 40.0
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set column [expr { int($x / $column_width) }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# The falling-edge head goes tree by tree, the SPI tree first and the
# message tree after it, each walked by location. Chain 0 then steps from
# one falling-edge tree to the other exactly once, from the SPI tree to the
# message tree, whatever the placement, and the func SDC bounds that step
# and no other between these two clocks.
proc falling_head { insts } {
  set trees {}
  foreach inst $insts {
    set tree $::scan_tree($inst)
    if { $tree ni $trees } {
      lappend trees $tree
    }
  }
  set first [lsearch -all -inline -glob $trees *u_mux_spi*]
  set rest  [lsort [lsearch -all -inline -not -glob $trees *u_mux_spi*]]
  set head {}
  foreach tree [concat $first $rest] {
    set members [lmap inst $insts { if { $::scan_tree($inst) ne $tree } { continue } ; set inst }]
    set head [concat $head [band_order $members]]
  }
  return $head
}

set rising [lsort -command by_y $rising]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  if { $chain == 0 } {
    set head [falling_head $falling]
    set length [expr { $length - [llength $falling] }]
  } else {
    set head {}
  }
  set band [lrange $rising $start [expr { $start + $length - 1 }]]
  incr start $length
  set order [concat $head [band_order $band]]

  lappend chains $order
}

# A synchronizer's first stage must drive its second stage and nothing
# else, or a lockup latch or a flop of another tree would load it. Each
# first stage is moved to the place just ahead of the flop that its
# output drives, in whichever chain that flop lies, so that the step is
# within one tree and the first stage never ends a chain.
proc second_stage { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && \
         [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL" } {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
foreach inst [concat $falling $rising] {
  if { ![regexp {stage1} [$inst getName]] } {
    continue
  }
  set next [second_stage $inst]
  if { $next eq "" || $::scan_tree($next) ne $::scan_tree($inst) } {
    error "no second stage on the same tree for [$inst getName]"
  }
  set chains [lmap order $chains { lsearch -all -inline -not -exact $order $inst }]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set position [lsearch -exact [lindex $chains $chain] $next]
    if { $position >= 0 } {
      lset chains $chain [linsert [lindex $chains $chain] $position $inst]
      break
    }
  }
  incr moved
}
puts "Scan stitch: $moved synchronizer first stages placed ahead of their second stage"

# ---------------------------------------------------------------------
#  Scan enable
# ---------------------------------------------------------------------

foreach order $chains {
  foreach inst $order {
    connect_pin $inst SCE $scan_enable
  }
}

# ---------------------------------------------------------------------
#  Stitching
# ---------------------------------------------------------------------

set ::lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::tie_master    [[ord::get_db] findMaster sg13g2_tiehi]
set ::lockups 0

# A step from one clock tree to another passes a latch that is open
# while the launching flop's clock is low, so that the capturing tree
# sees the bit half a cycle late.
proc lockup_latch { from to } {
  set block [ord::get_db_block]
  lassign [inst_center $from] x0 y0
  lassign [inst_center $to] x1 y1
  set x [dbu [expr { ($x0 + $x1) / 2 }]]
  set y [dbu [expr { ($y0 + $y1) / 2 }]]
  set name "scan_lockup_$::lockups"
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie   [odb::dbInst_create $block $::tie_master "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  connect_pin $latch D [output_net $from]
  connect_pin $latch GATE_N [[$from findITerm CLK] getNet]
  set high [new_net "${name}_high"]
  connect_pin $tie L_HI $high
  connect_pin $latch RESET_B $high
  set out [new_net "${name}_q"]
  connect_pin $latch Q $out
  incr ::lockups
  return $out
}

# Scan outputs replace the tie-low cell in front of each msg_data pad.
proc scan_out_tie { pad } {
  set nets [list [pin_net $pad c2p]]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set cell [$driver getInst]
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set input [$iterm getNet]
          set source [$input getFirstOutput]
          if { $source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo" } {
            return [$source getInst]
          }
          lappend next $input
        }
      }
    }
    set nets $next
  }
  error "no tie-low scan output in front of $pad"
}

set description {}
set index 0
foreach order $chains {
  set net [pin_net u_pad_smp_data$index p2c]
  set previous ""
  set elements {}
  set latches 0
  foreach inst $order {
    if { $previous ne "" } {
      set same_tree [expr { $::scan_tree($previous) eq $::scan_tree($inst) }]
      set same_edge [expr { $::scan_inverted($previous) == $::scan_inverted($inst) }]
      if { !$same_tree && $same_edge } {
        set net [lockup_latch $previous $inst]
        set latch [[$net getFirstOutput] getInst]
        lappend elements [list [$latch getName] [[$latch getMaster] getName] $::scan_tree($previous) low]
        incr latches
      } else {
        set net [output_net $previous]
      }
    }
    connect_pin $inst SCD $net
    lappend elements [list [$inst getName] [[$inst getMaster] getName] $::scan_tree($inst) \
                        [expr { $::scan_inverted($inst) ? "fall" : "rise" }]]
    set previous $inst
  }
  lappend description [list $index [llength $order] $latches $elements]

  set tie [scan_out_tie u_pad_msg_data$index]
  set tie_net [[$tie findITerm L_LO] getNet]
  set out [output_net $previous]
  foreach iterm [$tie_net getITerms] {
    if { [$iterm getInst] ne $tie } {
      $iterm disconnect
      $iterm connect $out
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts [format "Chain %d: %d flops, smp_data%d to msg_data%d" $index [llength $order] $index $index]
  incr index
}
puts "Scan stitch: $::lockups lockup latches"

# Steps between clock trees, by pair, for the crossings that the SDC bounds.
array set steps {}
foreach chain $description {
  set previous ""
  foreach element [lindex $chain 3] {
    lassign $element name cell tree edge
    if { $edge eq "low" } {
      continue
    }
    if { $previous ne "" && $previous ne $tree } {
      set pair "$previous -> $tree"
      if { ![info exists steps($pair)] } {
        set steps($pair) 0
      }
      incr steps($pair)
    }
    set previous $tree
  }
}
foreach pair [lsort [array names steps]] {
  puts "Scan stitch: $steps($pair) steps $pair"
}

# Chain description for the shift simulation: a header line per chain,
# then its elements in shift order (instance, cell, clock root, edge).
set handle [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
foreach chain $description {
  lassign $chain index flops latches elements
  puts $handle "chain $index smp_data\[$index\] msg_data\[$index\] $flops $latches"
  foreach element $elements {
    puts $handle "  [join $element { }]"
  }
}
close $handle
