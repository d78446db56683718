# =====================================================================
#  layer_rc.tcl       wire parasitics for the flow's estimates
# =====================================================================
# Read by every stage in place of the platform's setRC.tcl
# (LAYER_PARASITICS_FILE). Resistance per um and per cut in kohm,
# capacitance per um in pF.
#
# The capacitances follow sign-off's extraction of the second pass's
# routed database (its slow-corner SPEF, whose C_UNIT carries a factor
# of 1.12): for each layer, the larger of a least-squares fit of each
# net's extracted capacitance to its routed length by layer, over the
# 7,361 nets longer than 100 um, and the median per um of the nets
# routed at least 70% on that layer, times 1.12. The platform's values
# are 0.169, 0.183, 0.166 and 0.086 fF/um on Metal2 to Metal5: Metal5,
# where the global router lays the long runs, extracts at 2.3 times its
# figure, so that repair on the global route passed over lane nets
# that extract at 250 fF. The via resistances are those that sign-off
# sets before it extracts (20 ohm a cut on Via1 to Via4).

set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.51E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.74E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.70E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.99E-04

# Before global routing the estimate uses one value for all layers:
# the platform's, times the ratio of sign-off's summed capacitance to
# the platform's estimate over the same nets (1.03) and 1.12.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.00E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.67E-04

set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
