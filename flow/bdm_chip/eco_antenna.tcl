# =====================================================================
#  eco_antenna.tcl    larger gates on the nets that the diodes leave
# =====================================================================
# Sourced by eco_route.tcl after its rounds of diode repair.

# A gate that the diode rounds leave over the rule gets a larger gate
# on the long wire instead. The diode that a round puts beside a gate
# can join it through Metal3, and then does not count on the gate's
# Metal2 piece. A buffer or inverter is swapped for the smallest size of
# its kind whose input gate area brings the ratio under the rule with
# ECO_ANTENNA_GATE_MARGIN (1.25). Any other cell (a hold delay cell, say,
# whose input gate is 0.109 um2) gets the smallest such buffer in front
# of the pin, placed on the cell, so that the long wire ends on the
# buffer's gate and the buffer's short output net on the cell's. The
# other cells are locked while the new and swapped ones are legalized,
# and the nets on their pins are routed again.
proc eco_gate_areas {} {
  set areas [dict create]
  set in [open $::env(SC_LEF)]
  set macro ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $macro/$pin $area
    }
  }
  close $in
  return $areas
}
proc eco_antenna_upsize {report room} {
  set block [ord::get_db_block]
  set areas [eco_gate_areas]
  set margin [expr {[info exists ::env(ECO_ANTENNA_GATE_MARGIN)] ? $::env(ECO_ANTENNA_GATE_MARGIN) : 1.25}]
  set worst [dict create]
  set in [open $report]
  set pin ""
  set ratio 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $required > 0} {
      set need [expr {double($ratio) / $required}]
      if {![dict exists $worst $pin] || [dict get $worst $pin] < $need} { dict set worst $pin $need }
    }
  }
  close $in
  # The global router follows the edits, and routes the new nets and
  # those whose pins changed when it ends, so that the detailed router
  # has their guides.
  global_route -start_incremental
  set upsized {}
  set inserted 0
  dict for {pin need} $worst {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$inst eq "NULL"} { puts "ECO route: antenna pin $pin not found"; continue }
    set master [[$inst getMaster] getName]
    if {![dict exists $areas $master/$term]} { puts "ECO route: no gate area for $master/$term"; continue }
    set target [expr {[dict get $areas $master/$term] * $need * $margin}]
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size]} {
      set sizes [list $kind $size $term]
    } else {
      set sizes [list sg13g2_buf 0 A]
    }
    lassign $sizes kind size input
    set chosen ""
    foreach s {1 2 4 8 16} {
      if {$s <= $size || ![dict exists $areas ${kind}_$s/$input]} continue
      if {[dict get $areas ${kind}_$s/$input] >= $target} { set chosen ${kind}_$s; break }
    }
    if {$chosen eq ""} { puts "ECO route: no $kind large enough for $pin (gate area $target um2)"; continue }
    if {$size > 0} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      lappend upsized $inst
      puts "ECO route: [$inst getName] $master to $chosen, ratio [format %.2f [expr {$need * 100}]]% of the rule"
      continue
    }
    set net [[$inst findITerm $term] getNet]
    set units [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set name eco_antenna_buf_$inserted
    log_cmd insert_buffer -buffer_cell $chosen -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name $name -net_name eco_antenna_net_$inserted
    # insert_buffer may prefix the name with the module's path and
    # number it: the buffer is the new driver of the pin's net.
    set buffer NULL
    foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $chosen} {
      error "ECO route: no $chosen inserted in front of $pin"
    }
    lappend upsized $buffer
    incr inserted
    puts "ECO route: [$buffer getName] ($chosen) in front of $pin on $master, ratio [format %.2f [expr {$need * 100}]]% of the rule"
  }
  if {[llength $upsized] == 0} {
    global_route -end_incremental
    return 0
  }
  # Room beside each: decap taken out, then only the upsized cells move.
  set units [$block getDbUnitsPerMicron]
  set m [expr {int($room * $units)}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set b [$inst getBBox]
    foreach up $upsized {
      set u [$up getBBox]
      if {[$b xMax] > [$u xMin] - $m && [$b xMin] < [$u xMax] + $m && [$b yMax] > [$u yMin] - $m && [$b yMin] < [$u yMax] + $m} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $upsized || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  foreach up $upsized {
    foreach iterm [$up getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  puts "ECO route: [llength $upsized] gates upsized or buffered ($inserted buffers), $removed decap cells taken out beside them"
  return [llength $upsized]
}
