# =====================================================================
#  global_route.tcl   global route capacity by layer
# =====================================================================

# The floorplan's routing.tcl sets a flat 0.3, which the placer reads
# as well. For routing itself the lower layers lose more capacity, so
# that the global router lifts long wires off Metal2 and Metal3, where
# the trial route of the 32-lane netlist left its shorts and spacing
# markers (Metal2 1,328,862 um against 284,317 on Metal4).
#
# The horizontal layers keep a little more than before (Metal3 0.45,
# Metal5 0.10): with the search engine fenced in the band, the third
# pass overflowed by 16 on Metal3 and Metal5 at the corners of C1 and
# M1, in the channel above the window block (80 um then, 120 um now). A
# region adjustment over that channel alone misread Metal5's capacity
# (48% above the original) and overflowed far more.
#
# The netlist with the wider channel sums needed 29 rounds to clear the
# first route (16 before), and its last overflow sat on horizontal gcells
# at C1's lower corners again. Each repair buffer then cost a reroute of
# those rounds (repair_design took 85 minutes), and the hold repair after
# it stopped with GRT-0232 at the same corners. Metal3 and Metal5 keep
# more capacity (0.35 and 0.05): they were 23% and 8% used in that route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# With them the third pass still ended its 30 rounds of rip-up with one
# overflow at C1's lower-left corner (986, 353, 14, 6, 1 and 1 every five
# rounds), so the router gets more rounds. The flow reads the arguments
# after this hook.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
