# =====================================================================
#  pdn_stacks.tcl     via stacks once the grid is built (POST_PDN_TCL)
# =====================================================================

source [file join [file dirname [info script]] grid_stacks.tcl]
set added [add_rail_stacks]
puts "Grid: $added via stacks added where a rail had none under a TopMetal1 stripe"
