# =====================================================================
#  clock.tcl          timing repair once the clock tree is built
# =====================================================================

# Port budgets count from the built tree's mean arrival, so the
# constraints are read again before repair. They keep global state, and
# hooks run inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BDM_SDC_FILE)]
estimate_parasitics -placement

repair_timing_helper

# ---------------------------------------------------------------------
#  Shift-mode hold
# ---------------------------------------------------------------------

# Chains step between the muxed clock trees, whose pairs the functional
# constraints leave untimed, so hold is repaired again with the shift
# constraints loaded. Deleting the clocks drops every delay and
# exception that names them; the functional set is then read back.
delete_clock [all_clocks]
uplevel #0 [list source [file join $::env(BDM_ROOT) constraints bdm_shift.sdc]]
puts [format "Shift hold before repair: %.3f ns" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "Shift hold after repair: %.3f ns" [worst_slack -min]]

delete_clock [all_clocks]
uplevel #0 [list source $::env(BDM_SDC_FILE)]
puts [format "Functional setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

detailed_placement
check_placement
