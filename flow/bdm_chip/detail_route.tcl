# =====================================================================
#  detail_route.tcl   decap ahead of detailed routing
# =====================================================================

# Without decap, the rows beside the kept-out corner leave Activ and
# Metal1 under the kit's 25% window density, and decap placed after
# routing breaks Metal1 spacing. The plain fill cells that close the
# gaps are taken out again, because the antenna repair after routing
# needs free sites for its diodes; the fill step after it puts them back.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Decap placed, $removed fill cells taken out again"
global_connect
check_placement
