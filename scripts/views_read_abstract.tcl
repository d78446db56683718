# =====================================================================
#  views_read_abstract.tcl  supply netlist, abstract and models read back
# =====================================================================

set views $::env(VIEWS)

# The kit's cell Liberty has no supply pins, so the netlist with supply
# pins is linked against the LEF alone.
foreach lef $::env(LEFS) {
  read_lef $lef
}
suppress_message ORD 2011

# ---------------------------------------------------------------------
#  Netlist with supply pins
# ---------------------------------------------------------------------

read_verilog $views/bdm_chip.pg.v
link_design bdm_chip
set block [ord::get_db_block]
puts "supply netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"

foreach supply {VDD VSS IOVDD IOVSS} {
  puts "supply netlist: $supply reaches [llength [[$block findNet $supply] getITerms]] pins"
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open
    }
  }
}
puts "supply netlist: $open supply pins unconnected"
if { $open } {
  error "the netlist with supply pins leaves $open supply pins open"
}

# ---------------------------------------------------------------------
#  Abstract
# ---------------------------------------------------------------------

read_lef $views/bdm_chip.lef
set abstract [[ord::get_db] findMaster bdm_chip]
if { $abstract eq "NULL" } {
  error "the abstract holds no macro bdm_chip"
}
set pins [lsort [lmap mterm [$abstract getMTerms] { $mterm getName }]]
puts [format "abstract: %.2f x %.2f um, %d pins, %d obstructions" \
  [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] \
  [llength $pins] [llength [$abstract getObstructions]]]

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if { $pins ne $ports } {
  error "the abstract's pins differ from the netlist's ports"
}

# ---------------------------------------------------------------------
#  Timing models
# ---------------------------------------------------------------------

foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  read_liberty $views/bdm_chip_$corner.lib
  set missing [lmap pin $pins {
    if { [llength [get_lib_pins -quiet bdm_chip_$corner/bdm_chip/$pin]] } { continue }
    set pin
  }]
  puts "model: $corner, [llength $pins] pins, missing: [llength $missing] $missing"
  if { [llength $missing] } {
    error "the $corner model lacks pins of the abstract"
  }
}
