# =====================================================================
#  detail_route.tcl   decap and fill cells ahead of detailed routing
# =====================================================================

# Without decap, the rows beside the kept-out corner leave Activ and
# Metal1 under the kit's 25% window density, and decap placed after
# routing breaks Metal1 spacing. Every free site gets decap here, and
# fill cells take the gaps left.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
