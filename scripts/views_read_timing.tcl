# =====================================================================
#  views_read_timing.tcl  netlist, parasitics and constraints read back
# =====================================================================

set views $::env(VIEWS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# ---------------------------------------------------------------------
#  Netlist
# ---------------------------------------------------------------------

read_verilog $views/bdm_chip.v
link_design bdm_chip
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"

# ---------------------------------------------------------------------
#  Parasitics
# ---------------------------------------------------------------------

# Drivers that no extraction annotates: ports and pad pins, which reach
# their bond pads by abutment, and outputs that drive nothing (clock
# tree dummy loads, unused SRAM ports). Any other one is a bad read.
proc unexplained_drivers { name } {
  sta::with_output_to_variable report \
    [list report_parasitic_annotation -name $name -report_unannotated]
  if { ![regexp {Found (\d+) partially} $report -> partial] } {
    error "no annotation report for $name: $report"
  }

  set count 0
  foreach line [split $report "\n"] {
    if { [string match "Found * partially *" $line] } {
      break
    }
    if { ![regexp {^ (\S+)$} $line -> path] } {
      continue
    }
    set pin [sta::find_pin $path]
    if { [$pin is_top_level_port] || [$pin net] eq "NULL" } {
      continue
    }
    set loads 0
    set pins [[$pin net] pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { $other ne $pin && ![string match bondpad_* [[[$other instance] cell] name]] } {
        incr loads
      }
    }
    $pins finish
    if { $loads } {
      incr count
    }
  }
  return [expr { $count + $partial }]
}

foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  read_spef -name $corner $views/bdm_chip_$corner.spef
  report_parasitic_annotation -name $corner
  set unexplained [unexplained_drivers $corner]
  puts "parasitics: $corner, $unexplained drivers unannotated without cause"
  if { $unexplained } {
    error "parasitics of $corner do not cover the netlist"
  }
}

# ---------------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------------

foreach mode {func shift mbist} {
  read_sdc -mode $mode $views/bdm_chip_$mode.sdc
  puts "constraints: $mode, [llength [all_clocks]] clocks"
}
