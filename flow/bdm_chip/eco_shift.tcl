# =====================================================================
#  eco_shift.tcl      edits of the shift-mode ECO session
# =====================================================================
# Sourced by eco_repair.tcl with the shift constraints loaded. Shift mode
# clocks the sample and SPI registers from clk_core as well, so the
# crossings that the functional constraints leave without a hold check
# are timed here, and this session repairs their hold. No edit comes
# ahead of the repair.
