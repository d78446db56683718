# =====================================================================
#  eco_routed.tcl     electrical limits on the routed wires
# =====================================================================
# Sourced by eco_route.tcl after detailed routing and antenna repair.

# The routing session lays every wire anew, so a net that the repair
# sessions judged on the flow's route can come out slower: in the first
# build with strong drivers, u_search/u_bank_w2/net21158 reached the
# SRAM's B_BIST_ADDR[0] at 0.607 ns against its 0.5952 ns limit, where
# no session had flagged it. The routed wires are extracted and judged
# here as sign-off judges them, the cells' pins against their Liberty
# limits, and the SRAMs' pins against 90% of theirs as in the
# strong-driver step (eco_drivers.tcl); clock sink pins against 150 ps at
# the slow corner, as in the clock-pin step. The functional constraints are
# read with test_mode and scan_en free, so that the arcs of every mode
# count. Returns the number of nets over a bar.
proc eco_routed_judge {tag} {
  eco_extract_apart $tag
  if {![info exists ::eco_routed_constraints]} {
    eco_constraints func
    unset_case_analysis [get_ports {test_mode scan_en}]
    set ::eco_routed_constraints 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set clocks [eco_clock_slews $tag 0.15]
  set count [eco_strong_drivers eco_routed_drive 0 1000 1]
  puts "ECO $tag: $count nets over their bars and $clocks clock pins over 0.15 ns on the routed wires"
  return [expr {$count + $clocks}]
}

# Strong buffers and clock-pin buffers for what the judgment flags,
# placed as in the repair sessions, and their nets routed again. The rows are full of decap
# here: decap within ROOM um of each buffer and of the driver it takes
# over is taken out, and four times as far where the legalizer still
# finds no site. Returns the number of buffers.
proc eco_routed_drivers {tag room} {
  set block [ord::get_db_block]
  set before [eco_masters]
  global_route -start_incremental
  eco_strong_drivers eco_routed_drive 0 1000
  eco_clock_pins 0.15 40 eco_routed_clkbuf
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
  }
  if {[llength $added] == 0} {
    global_route -end_incremental
    return 0
  }
  set spots {}
  foreach new $added {
    lappend spots [$new getLocation]
    foreach iterm [$new getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { lappend spots [[$other getInst] getLocation] }
      }
    }
  }
  set removed [eco_routed_room $spots $room]
  if {![eco_routed_place $added]} {
    incr removed [eco_routed_room $spots [expr {4 * $room}]]
    if {![eco_routed_place $added]} {
      error "ECO $tag: no legal site for the strong buffers after $removed decap cells were taken out"
    }
  }
  foreach new $added {
    foreach iterm [$new getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  puts "ECO $tag: [llength $added] strong buffers placed, $removed decap cells taken out beside them"
  return [llength $added]
}

# Decap cells within ROOM um of the given points, taken out
proc eco_routed_room {spots room} {
  set block [ord::get_db_block]
  set m [expr {int($room * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set b [$inst getBBox]
    foreach spot $spots {
      lassign $spot x y
      if {[$b xMax] > $x - $m && [$b xMin] < $x + $m && [$b yMax] > $y - $m && [$b yMin] < $y + $m} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Legalizes the given cells with every other cell locked; true when it
# succeeded
proc eco_routed_place {insts} {
  set moving [dict create]
  foreach inst $insts { dict set moving [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {log_cmd detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "ECO routed: legalization failed: $message"
    return 0
  }
  check_placement
  return 1
}
