# =====================================================================
#  eco_func.tcl       edits of the functional ECO session
# =====================================================================
# Sourced by eco_repair.tcl with the functional constraints loaded. Each
# edit runs when ECO_STEPS names it: reset, outputs, gatefeeds,
# clockpins, drivers, trim.

# ---------------------------------------------------------------------
#  spi_miso reset
# ---------------------------------------------------------------------
# spi_cs_n reaches the SPI reset gates through a chain of hold delay
# cells that the flow's hold repair put on the pad's net. spi_miso, the
# one register on the falling edge of spi_sclk, has only the 5 ns from
# spi_cs_n's 45 ns budget to the falling edge for its recovery check,
# and the chain takes most of it. The gates from spi_cs_n to spi_miso's
# RESET_B are copied, and the copy reads the pad's net ahead of the
# chain; the registers on the rising edge keep the delayed reset. The
# logic is unchanged: the copy computes the same function of the same
# nets.
# True when the logic that drives net reads the net named target within
# depth gates.
proc eco_reaches {net target depth} {
  if {[$net getName] eq $target} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [eco_reaches [$input getNet] $target [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

proc eco_spi_miso_reset {} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_spi_cs_n]
  set pad_net [[$pad findITerm p2c] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {u_core/u_spi/spi_miso$*} [$inst getName]]} { lappend flops $inst }
  }
  if {[llength $flops] != 1} { error "eco_spi_miso_reset: [llength $flops] spi_miso registers" }
  set flop [lindex $flops 0]
  set reset_pin [$flop findITerm RESET_B]

  # Follow the delay cells from the pad to the first logic gate.
  set net $pad_net
  set delays 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_dlygate* [$master getName]]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} break
    set cell [lindex $next 0]
    foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    # Stop where the chain splits towards the core synchronizer.
    set gates 0
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal] && ![string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    set net $out
    incr delays
    if {$gates} break
  }
  puts "ECO spi_miso reset: $delays delay cells from the pad to [$net getName]"

  # Gates from that net to RESET_B, found backwards from the register.
  set path {}
  set current [$reset_pin getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver NULL
    foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { error "eco_spi_miso_reset: no driver on [$current getName]" }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set found 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} { set found 1 }
    }
    if {$found} break
    # Step to the input whose fan-in reaches the delayed net.
    set step NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[eco_reaches [$iterm getNet] [$net getName] 5]} { set step [$iterm getNet] }
    }
    if {$step eq "NULL"} { error "eco_spi_miso_reset: lost the path at [$inst getName]" }
    set current $step
  }
  if {!$found} { error "eco_spi_miso_reset: no path from [$net getName] to RESET_B" }

  # Copy the gates; the first reads the pad's net, each next the copy
  # before it, and RESET_B the last.
  set from_net $net
  set new_in $pad_net
  set index 0
  foreach inst $path {
    set copy [odb::dbInst_create $block [$inst getMaster] "eco_spi_miso_reset_$index"]
    set out_net [odb::dbNet_create $block "eco_spi_miso_reset_n$index"]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set citerm [$copy findITerm $name]
      if {[$iterm isOutputSignal]} {
        $citerm connect $out_net
        set old_out [$iterm getNet]
      } elseif {[$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] getName] eq [$from_net getName]} {
          $citerm connect $new_in
        } else {
          $citerm connect [$iterm getNet]
        }
      }
    }
    set loc [$inst getLocation]
    $copy setLocation [lindex $loc 0] [lindex $loc 1]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    puts "ECO spi_miso reset: [$copy getName] ([[$inst getMaster] getName]) copies [$inst getName]"
    set from_net $old_out
    set new_in $out_net
    incr index
  }
  $reset_pin disconnect
  $reset_pin connect $new_in
  global_connect
}
if {"reset" in $steps} { eco_spi_miso_reset }

# ---------------------------------------------------------------------
#  Message outputs
# ---------------------------------------------------------------------
# In test mode the message registers launch on the falling edge of
# clk_core and the shift constraints leave the outputs the shorter half
# period; the path from register to pad is the same in both modes. The
# functional budget of these outputs is tightened by 0.4 ns in this
# session only, so that repair speeds the register-to-pad wires for the
# shift mode as well.
if {"outputs" in $steps} {
  set_output_delay -clock clk_msg_out -max 14.4 [get_ports {msg_data[*] msg_valid}]
}

# ---------------------------------------------------------------------
#  Clock gate feeds
# ---------------------------------------------------------------------
# The tree builder hangs each clock gate on a leaf of the register tree
# and then builds the gate's own tree below it, with a repeater every
# 100 um (CTS_BUF_DISTANCE). The carrier detector's gated tree is eleven
# buffers deep, and its registers are clocked about a nanosecond after
# the mean of the clock's registers; in shift mode every scan register
# is on a port path (scan_en) and is held within 1.2 ns of that mean.
# A gate whose registers' mean arrival is more than ECO_GATE_LATE (ns)
# after the median of every other clock sink is fed from the net higher
# up its own path through the register tree whose driver's output comes
# closest to that much earlier, so the whole gated tree moves earlier
# by one amount and its registers keep their skew among themselves. A
# net of the pad's side, or one with eight loads, is not taken.

# Register clock pins below a gate's GCLK, through the tree's buffers
proc eco_gated_sinks {gclk} {
  set sinks {}
  set nets [list [get_nets -of_objects $gclk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean arrival of the clock's rise at a list of sink pins
proc eco_mean_arrival {pins} {
  set sum 0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

proc eco_gate_feeds {late {dry 0}} {
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  set gated [dict create]
  foreach gate $gates {
    dict set gated [get_full_name $gate] [eco_gated_sinks [get_pins [get_full_name $gate]/GCLK]]
  }
  set below [dict create]
  dict for {name sinks} $gated { foreach pin $sinks { dict set below [get_full_name $pin] 1 } }
  set others {}
  foreach pin [eco_clock_sink_pins] {
    if {[dict exists $below [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend others $arrival }
  }
  if {[llength $others] == 0} { error "eco_gate_feeds: no clock arrivals" }
  set others [lsort -real $others]
  set median [lindex $others [expr {[llength $others] / 2}]]
  puts [format "ECO gate feeds: median arrival of %d ungated clock sinks %.3f ns" [llength $others] $median]
  set moved 0
  dict for {name sinks} $gated {
    set mean [eco_mean_arrival $sinks]
    if {$mean eq ""} { puts "ECO gate feeds: $name has no timed sinks, left"; continue }
    set need [expr {$mean - $median}]
    puts [format "ECO gate feeds: %s, %d sinks, mean arrival %.3f ns, %.3f ns after the median" \
      $name [llength $sinks] $mean $need]
    if {$need <= $late} continue
    # The nets of the gate's path up through the register tree's
    # buffers, each tried in turn: the gate's registers' mean arrival is
    # read with the gate on it.
    set clk [get_pins $name/CLK]
    set iterm [sta::sta_to_db_pin $clk]
    set home [$iterm getNet]
    set best $home
    set best_error [expr {abs($need)}]
    set net [get_nets -of_objects $clk]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    while 1 {
      set cell [get_cells -of_objects $driver]
      if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} break
      set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
      if {$loads >= 8} { puts "ECO gate feeds:   [get_full_name $net] has $loads loads, left"; continue }
      set db_net [sta::sta_to_db_net $net]
      $iterm disconnect
      $iterm connect $db_net
      set tried [eco_mean_arrival $sinks]
      puts [format "ECO gate feeds:   from %s (%d loads): mean arrival %.3f ns" [get_full_name $net] $loads $tried]
      if {abs($tried - $median) < $best_error} {
        set best $db_net
        set best_error [expr {abs($tried - $median)}]
      }
    }
    $iterm disconnect
    if {$dry} { set best $home }
    $iterm connect $best
    if {$best eq $home} { puts "ECO gate feeds: $name kept on [$home getName]"; continue }
    puts [format "ECO gate feeds: %s/CLK to %s, mean arrival %.3f ns" $name [$best getName] [eco_mean_arrival $sinks]]
    incr moved
  }
  puts "ECO gate feeds: $moved gates fed from earlier nets"
}
if {"gatefeeds" in $steps} {
  eco_gate_feeds [expr {[info exists ::env(ECO_GATE_LATE)] ? $::env(ECO_GATE_LATE) : 0.4}]
}

# ---------------------------------------------------------------------
#  Clock pins with slow edges
# ---------------------------------------------------------------------
# eco_clock_pins (eco_drivers.tcl) buffers every clock sink pin over
# 150 ps at the slow corner.
source [file join $::env(BDM_FLOW) eco_drivers.tcl]
if {"clockpins" in $steps} { eco_clock_pins 0.15 40 }

# ---------------------------------------------------------------------
#  Weak drivers on long wires
# ---------------------------------------------------------------------
# eco_strong_drivers (eco_drivers.tcl) buffers every driver whose
# extracted slew or load is over its bar.
if {"drivers" in $steps} { eco_strong_drivers }

# ---------------------------------------------------------------------
#  Surplus hold delay on slow setup paths
# ---------------------------------------------------------------------
# The flow's hold repair, with both corners in one session, strung up to
# ten four-stage delay cells on paths that keep over 1 ns of hold at the
# fast corner, and some of them then miss setup at the slow one (the
# carrier detector's states[1][286]). The hold session loads both
# corners as scenes of their own (eco_guard_scenes). A delay cell on the
# worst slow path of an endpoint under the setup margin is removed when
# the worst hold slack through its output, less its slow delay scaled to
# the fast corner (0.45, above the 0.37 to 0.40 read on the kit's delay
# cells), keeps the hold margin with 0.05 ns to spare.
proc eco_trim_delay_cells {setup_scene setup_margin hold_margin} {
  set removed 0
  foreach path [find_timing_paths -path_delay max -scenes [get_scenes $setup_scene] \
                  -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set need [expr {$setup_margin - [get_property $path slack]}]
    set previous ""
    set previous_arrival 0
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {[regexp {^(.*)/X$} $name -> inst] && $previous eq "$inst/A"} {
        set master [get_property [get_cells $inst] ref_name]
        if {[string match sg13g2_dlygate* $master]} {
          lappend candidates [list $inst [expr {$arrival - $previous_arrival}]]
        }
      }
      set previous $name
      set previous_arrival $arrival
    }
    # Cells next to the endpoint first, where the least else is delayed
    foreach candidate [lreverse $candidates] {
      if {$need <= 0} break
      lassign $candidate inst delay
      # remove_buffers with no matching name strips every buffer
      if {[llength [get_cells -quiet $inst]] != 1} continue
      set hold [get_property [get_pins $inst/X] slack_min]
      if {$hold - 0.45 * $delay < $hold_margin + 0.05} continue
      puts [format "ECO trim: %s (%.3f ns at slow, hold %.3f ns) from the path to %s" $inst $delay $hold $endpoint]
      log_cmd remove_buffers $inst
      set need [expr {$need - $delay}]
      incr removed
    }
  }
  puts "ECO trim: $removed delay cells removed"
}
if {"trim" in $steps} {
  eco_trim_delay_cells [lindex $::eco_scenes 0] $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
}
