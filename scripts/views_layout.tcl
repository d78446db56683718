# =====================================================================
#  views_layout.tcl   abstract and netlists of the final database
# =====================================================================

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set views $::env(VIEWS)

# ---------------------------------------------------------------------
#  Abstract
# ---------------------------------------------------------------------

# The grid's pins put the core ring and stripes into VDD and VSS beside
# their bond pads. Every supply pin is set back to its bond pads alone,
# so that nothing outside can connect to the grid. The database is not
# written back.
set pad_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "bondpad_70x70" } {
      continue
    }
    if { [[[$inst findITerm pad] getNet] getName] ne $supply } {
      continue
    }
    set box [$inst getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
  puts "abstract: $supply on [llength [$bterm getBPins]] bond pads"
}

write_abstract_lef $views/bdm_chip.lef

# ---------------------------------------------------------------------
#  Netlists
# ---------------------------------------------------------------------

# Cells without a signal pin (fill, decap, pad ring fillers and
# corners, supply pads) stay in the netlist with supply pins only.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    set mterm
  }]
  if { [llength $signals] == 0 } {
    lappend physical [$master getName]
  }
}
puts "netlist: without supply pins, left out: [lsort $physical]"

write_verilog -remove_cells $physical $views/bdm_chip.v
write_verilog -include_pwr_gnd $views/bdm_chip.pg.v
