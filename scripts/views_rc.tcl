# =====================================================================
#  views_rc.tcl       parasitics of the final database at each corner
# =====================================================================

read_db $::env(FINAL_ODB)
set views $::env(VIEWS)

# Cut resistances in ohm, as sign-off sets them before it extracts
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit's rules are nominal. Sign-off takes max and min RC as the
# nominal capacitance times 1.12 and 0.88 with the same resistance, so
# the slow and fast files scale every ground and coupling capacitance
# by these factors. Each factor of adjust_rc applies to the extracted
# values, not to the previous adjustment.
write_spef $views/bdm_chip_typ_1p20V_25C.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/bdm_chip_slow_1p08V_125C.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/bdm_chip_fast_1p32V_m40C.spef
