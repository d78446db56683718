# =====================================================================
#  eco_route.tcl      routing of the repaired chip
# =====================================================================
# Last session of the ECO stage (scripts/eco.sh). Reads ECO_INPUT, the
# repaired database, and the lists of nets that each repair session
# changed. Puts decap back in the rows, adds the grid's missing via
# stacks, routes the chip again and fills the rows. Writes ECO_OUTPUT
# (6_1_fill.odb of the ECO variant).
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

# Decap in the gaps that the repair left, as ahead of the first route.
source [file join $::env(BDM_FLOW) detail_route.tcl]

# Via stacks where the grid left a rail short (grid_stacks.tcl); none
# where the flow's grid step has added them already
source [file join $::env(BDM_FLOW) grid_stacks.tcl]
puts "ECO route: [add_rail_stacks] via stacks added to the grid"

# Routing again from the global route. Routing only the changed nets
# with every other wire kept failed twice: the router cannot read back
# its own wires to the off-track pins of the pads and SRAMs (DRT-1010,
# "non-orthogonal wire"), and with those nets routed again as well its
# first pass read 348,356 violations at 80% of the die (against 16,130
# for the flow's whole first pass). Every signal wire is taken away
# and the whole chip is routed again, globally and in detail, with the
# flow's settings; placement stays as repaired.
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
# (grt_antenna.tcl): the first ECO's route broke the rule on 103 nets
# and then 5, each round another detailed route of about 30 minutes.
source [file join $::env(BDM_FLOW) grt_antenna.tcl]

# Detailed routing as the flow runs it, then antenna repair in rounds.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 4} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if {![design_is_routed]} { error "ECO route: the design has unrouted nets" }

# Plain fill in the gaps that are left, as the flow's fill step does.
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
puts "ECO route written"
