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

detailed_placement
check_placement
