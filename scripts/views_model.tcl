# =====================================================================
#  views_model.tcl    Liberty timing model of the chip, one corner
# =====================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

read_sdc $::env(MODEL_SDC)

# The forwarded message clock is defined on the msg_clk port. The model
# would time msg_clk against itself, an arc that every reader drops as
# a loop (STA-1212), so that clock is left out here.
delete_generated_clock [get_clocks clk_msg_out]

read_spef $::env(SPEF)

set corner $::env(CORNER)
write_timing_model -library_name bdm_chip_$corner -cell_name bdm_chip $::env(VIEWS)/bdm_chip_$corner.lib
