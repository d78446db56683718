# =====================================================================
#  views_sdc.tcl      one mode's constraints written for the final netlist
# =====================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# Read as sign-off reads it: after the clock tree, from the checkout
set ::clock_tree_built 1
source constraints/bdm_$::env(MODE).sdc

write_sdc -no_timestamp $::env(VIEWS)/bdm_chip_$::env(MODE).sdc
