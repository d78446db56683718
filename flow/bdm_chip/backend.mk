# =====================================================================
#  backend.mk         flow settings from the clock tree to the GDS
# =====================================================================
# Included by config.mk. scripts/flow_stage.sh hashes this file into
# the clock tree stage and every stage after it.

# ---------------------------------------------------------------------
#  Clock tree
# ---------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock buffers as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BDM_FLOW)/clock.tcl

# ---------------------------------------------------------------------
#  Routing and finishing
# ---------------------------------------------------------------------

# Detailed routing is most of the run, and crowding Metal2 slows it:
# the global router's capacity is cut harder on the lower layers, so
# that long wires climb to Metal4 and Metal5.
export PRE_GLOBAL_ROUTE_TCL  = $(BDM_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/grt_antenna.tcl

# The router's own iteration count is capped; what it leaves is
# reported as markers and mended by the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20
# Two antenna rounds after the first route. In the build of the channel
# sums the third to fifth rounds each found the same three nets again,
# since their diodes were legalized away from the gates beside the decap;
# the ECO stage clears room beside such gates before its own rounds.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Decap and fill cells go in ahead of detailed routing; the fill step
# after it then finds no gap, and holds no decap.
export PRE_DETAIL_ROUTE_TCL = $(BDM_FLOW)/detail_route.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
