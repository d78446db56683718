# =====================================================================
#  eco_repair.tcl     timing and electrical repair on the routed chip
# =====================================================================
# One repair session of the ECO stage (scripts/eco.sh). It reads
# ECO_INPUT, extracts the routed wires, reads the constraints of
# ECO_MODE, makes the edits and repairs that ECO_STEPS names (design,
# setup, hold and the edits of eco_MODE.tcl), and
# writes ECO_OUTPUT with new and resized cells legalized and their nets
# unrouted, beside it the list of those nets (.nets).
#
# Each session loads one corner (CORNERS): with the slow and the fast
# corner in one session, the divided message clock takes the other
# corner's latency up to its divider, and its paths read up to 5 ns
# wrong. Setup and electrical repair run at the slow corner, hold repair
# at the fast one. With ECO_GUARD set, the session loads the slow corner
# of that mode (a copy of its own when it names the session's mode)
# beside the fast corner of its own (eco_guard_scenes), and hold repair
# keeps setup in both.
source [file join $::env(BDM_FLOW) eco_lib.tcl]
eco_open $::env(ECO_INPUT)
set mode $::env(ECO_MODE)
set steps $::env(ECO_STEPS)
set tag [file rootname [file tail $::env(ECO_OUTPUT)]]
set block [ord::get_db_block]

# Nets that an earlier session changed still carry their old wire; it is
# taken away, so that their parasitics are not read from it.
set stale 0
foreach file [glob -nocomplain [file dirname $::env(ECO_INPUT)]/7_*_eco_*.nets] {
  if {[file rootname $file] eq [file rootname $::env(ECO_OUTPUT)]} continue
  set in [open $file]
  while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr stale }
  }
  close $in
}
puts "ECO $tag: $stale old wires of changed nets taken away"

eco_extract $tag
eco_constraints $mode
eco_summary "$tag before"
if {[info exists ::env(ECO_ANALYSE_ONLY)]} { exit }

set before [eco_masters]
set before_pins [eco_connections]
log_cmd remove_fillers

# Edits of the mode ahead of the repair (eco_func.tcl, eco_shift.tcl),
# each when ECO_STEPS names it
source [file join $::env(BDM_FLOW) eco_$mode.tcl]
if {"design" in $steps} {
  log_cmd repair_design -verbose
  eco_summary "$tag after design repair"
}
if {"setup" in $steps} {
  log_cmd repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  eco_summary "$tag after setup repair"
}
if {"hold" in $steps} {
  log_cmd repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  eco_summary "$tag after hold repair"
}

eco_legalize $before
set count [eco_write_changed [file rootname $::env(ECO_OUTPUT)].nets $before_pins $before]
puts "ECO $tag nets to route again: $count"
write_db $::env(ECO_OUTPUT)
puts "ECO session $tag written"
