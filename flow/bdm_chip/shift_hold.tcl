# =====================================================================
#  shift_hold.tcl     hold repair with the shift constraints
# =====================================================================

# Chains step between the muxed clock trees, whose pairs the functional
# constraints leave untimed. This session loads the tree's database with
# the shift constraints alone, since the functional scan enable delay
# names a reference pin that a later set_input_delay cannot replace.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
source [file join $::env(BDM_ROOT) constraints bdm_shift.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts [format "Shift hold before repair: %.3f ns" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "Shift hold after repair: %.3f ns" [worst_slack -min]]

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
