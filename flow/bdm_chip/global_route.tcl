# =====================================================================
#  global_route.tcl   global route capacity by layer
# =====================================================================

# The floorplan's routing.tcl sets a flat 0.3, which the placer reads
# as well. For routing itself the lower layers lose more capacity, so
# that the global router lifts long wires off Metal2 and Metal3, where
# the trial route of the 32-lane netlist left its shorts and spacing
# markers (Metal2 1,328,862 um against 284,317 on Metal4).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
