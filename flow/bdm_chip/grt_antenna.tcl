# =====================================================================
#  grt_antenna.tcl    antenna diodes with margin after global route
# =====================================================================

# The flow's antenna repair after global route works to the rule's own
# ratio. In the base run the router's wires then broke it again on 17,
# 4 and 2 nets, and each of those rounds cost another detailed route of
# about 25 minutes. Nets within 30% of the limit get their diode here,
# on the global route, while the rows still have free sites.
repair_antennas -ratio_margin 30 -iterations 3
check_placement
