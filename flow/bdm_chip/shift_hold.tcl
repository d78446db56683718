# =====================================================================
#  shift_hold.tcl     hold repair with the shift constraints
# =====================================================================

# Chains step between the muxed clock trees, whose pairs the functional
# constraints leave untimed. This session loads the tree's database with
# the shift constraints, since the functional scan enable delay names a
# reference pin that a later set_input_delay cannot replace.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/4_cts.odb

# Scenes
# The tester's inputs need hold delay in this mode into SPI registers
# that the functional SPI inputs reach with 5 ns of setup. The functional
# constraints at the slow corner stay loaded, so that the repair keeps
# their setup and puts the delay where only the shift mode needs it.
set ::clock_tree_built 1
read_sdc -mode shift [file join $::env(BDM_ROOT) constraints bdm_shift.sdc]
read_sdc -mode func [file join $::env(BDM_ROOT) constraints bdm_func.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc shift_worst {side} {
  set worst 1e9
  foreach scene {shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay $side -scenes [get_scenes $scene] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

puts [format "Shift hold before repair: %.3f ns" [shift_worst min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "Shift hold after repair: %.3f ns" [shift_worst min]]
foreach path [find_timing_paths -path_delay max -scenes [get_scenes func_slow] -through [get_pins u_pad_spi_mosi/p2c] -group_path_count 1] {
  puts [format "Functional setup from spi_mosi at the slow corner: %.3f ns" [get_property $path slack]]
}

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
