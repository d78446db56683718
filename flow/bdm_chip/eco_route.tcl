# =====================================================================
#  eco_route.tcl      routing of the repaired chip
# =====================================================================
# Last session of the ECO stage (scripts/eco.sh). Reads ECO_INPUT, the
# repaired database, and the lists of nets that each repair session
# changed. Adds the grid's missing via stacks, routes the chip globally
# again, puts back the global route of every unchanged net, puts decap
# back in the rows, routes in detail with antenna repair in rounds,
# judges the electrical limits on the routed wires and fills the rows.
# Writes ECO_OUTPUT (6_1_fill.odb of the ECO variant).
source [file join $::env(BDM_FLOW) eco_lib.tcl]
eco_open $::env(ECO_INPUT)
set block [ord::get_db_block]

set names [dict create]
foreach file [lsort [glob [file dirname $::env(ECO_INPUT)]/7_*_eco_*.nets]] {
  set in [open $file]
  while {[gets $in name] >= 0} { dict set names $name 1 }
  close $in
}
set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend nets $net }
}
puts "ECO route: [llength $nets] nets to route again"

# Via stacks where the grid left a rail short (grid_stacks.tcl); none
# where the flow's grid step has added them already
source [file join $::env(BDM_FLOW) grid_stacks.tcl]
puts "ECO route: [add_rail_stacks] via stacks added to the grid"

# The global route of every net that no session changed, as the flow's
# route followed it. The third pass's ECO routed the whole chip from a
# new global route, and that route took unchanged nets round the other
# end of a memory row: u_registers/_1244_ (two pins 150 um apart on
# either side of the C1 row) went round C1's left end and reached
# 444 fF, which cost 1.4 ns of setup, and a scan enable net of the delay
# tree reached 386 fF; the sessions' margins of 0.1 ns cannot hold
# against that. The detailed router follows the guides in the database,
# so the guides of unchanged nets are put back after the new global
# route, which then routes only the changed nets as it finds them.
set changed [dict create]
foreach net $nets { dict set changed [$net getName] 1 }
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $changed [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] == 0} continue
  dict set kept [$net getName] [list [llength [$net getITerms]] $guides]
}
puts "ECO route: guides of [dict size $kept] unchanged nets kept"

proc eco_restore_guides {kept} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set restored 0
  set skipped 0
  dict for {name entry} $kept {
    lassign $entry pins guides
    set net [$block findNet $name]
    # A net that the antenna repair has given a diode keeps its new route.
    if {$net eq "NULL" || [llength [$net getITerms]] != $pins} { incr skipped; continue }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
      if {$jumper} { $new setIsJumper 1 }
      if {$term} { $new setIsConnectedToTerm 1 }
    }
    incr restored
  }
  puts "ECO route: guides of $restored unchanged nets put back, $skipped nets with a new diode or gone keep the new route"
}

# Routing again from the global route. Routing only the changed nets
# with every other wire kept failed twice: the router cannot read back
# its own wires to the off-track pins of the pads and SRAMs (DRT-1010,
# "non-orthogonal wire"), and with those nets routed again as well its
# first pass read 348,356 violations at 80% of the die (against 16,130
# for the flow's whole first pass). Every signal wire is taken away and
# the whole chip is routed again in detail, with the flow's settings,
# along the kept guides; placement stays as repaired.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO route: $destroyed signal wires taken away, [llength $nets] of their nets changed"
source $::env(FASTROUTE_TCL)
source [file join $::env(BDM_FLOW) global_route.tcl]
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt -verbose
# Diodes with margin on the global route, as the flow does
# (grt_antenna.tcl), while the rows are still free of decap: the third
# pass's ECO placed its decap first, and the diodes went up to 180 um
# from the gates that needed them.
source [file join $::env(BDM_FLOW) grt_antenna.tcl]
eco_restore_guides $kept

# Decap in the gaps that are left, as ahead of the first route.
source [file join $::env(BDM_FLOW) detail_route.tcl]

# Decap cells within ECO_ANTENNA_ROOM um of each gate that breaks the
# antenna rule after detailed routing are taken out, so that the repair
# can put its diode beside the gate. In the third pass the net
# u_mbist/net18852 broke the Metal2 ratio at the same gate after every
# round (290 against 200): each round's diode was legalized into the
# nearest free site, tens of um away, on another branch of the net.
proc eco_antenna_room {report room} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {int($room * $units)}]
  set boxes {}
  set in [open $report]
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {$pin eq "" || ![string match *VIOLATED* $line]} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} {
      set b [$inst getBBox]
      lappend boxes [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
        [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
      puts "ECO route: antenna violation at $pin"
    }
    set pin ""
  }
  close $in
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set b [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "ECO route: $removed decap cells taken out beside [llength $boxes] gates"
}

# Detailed routing as the flow runs it, then ECO_ANTENNA_ROUNDS rounds
# of diode repair (1 by default), each while the count of nets falls;
# each round is another detailed route of 13 to 15 minutes.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
set round 0
set last 1000000
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]
while 1 {
  set report $::env(REPORTS_DIR)/7_eco_antennas_$round.log
  set count [check_antennas -report_file $report]
  puts "ECO route: $count antenna nets after round $round"
  if {$count == 0 || $count >= $last || $round >= $rounds} break
  set last $count
  eco_antenna_room $report [expr {[info exists ::env(ECO_ANTENNA_ROOM)] ? $::env(ECO_ANTENNA_ROOM) : 8}]
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr round
}

# What the diode rounds leave gets larger gates (eco_antenna.tcl).
source [file join $::env(BDM_FLOW) eco_antenna.tcl]
set final_report $::env(REPORTS_DIR)/7_eco_antennas_upsize.log
if {[check_antennas -report_file $final_report] > 0} {
  if {[eco_antenna_upsize $final_report [expr {[info exists ::env(ECO_ANTENNA_ROOM)] ? $::env(ECO_ANTENNA_ROOM) : 8}]] > 0} {
    log_cmd detailed_route {*}$route_args
  }
}
# Electrical limits judged on the routed wires (eco_routed.tcl); what
# they flag gets a strong buffer and one more detailed route, and the
# wires are judged again.
source [file join $::env(BDM_FLOW) eco_drivers.tcl]
source [file join $::env(BDM_FLOW) eco_routed.tcl]
set room [expr {[info exists ::env(ECO_ANTENNA_ROOM)] ? $::env(ECO_ANTENNA_ROOM) : 8}]
if {[eco_routed_judge 7_5_eco_routed] > 0} {
  if {[eco_routed_drivers 7_5_eco_routed $room] > 0} {
    log_cmd detailed_route {*}$route_args
    set report $::env(REPORTS_DIR)/7_eco_antennas_routed.log
    if {[check_antennas -report_file $report] > 0 && [eco_antenna_upsize $report $room] > 0} {
      log_cmd detailed_route {*}$route_args
    }
  }
  puts "ECO route: [eco_routed_judge 7_6_eco_rerouted] nets over their bars after the last route"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if {![design_is_routed]} { error "ECO route: the design has unrouted nets" }

# Plain fill in the gaps that are left, as the flow's fill step does.
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
puts "ECO route written"
