# =====================================================================
#  eco_lib.tcl        procedures shared by the ECO sessions
# =====================================================================
# Sourced by eco_repair.tcl and eco_route.tcl, which scripts/eco.sh runs
# through the flow's 'make run' in the variant that the ECO writes.

# The flow's own libraries for the corners in CORNERS, and its layer
# resistance and capacitance for the nets that an ECO session changes
# and that have no wire yet.
proc eco_open {odb} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  if {[info exists ::env(ECO_GUARD)]} {
    # Libraries for eco_guard_scenes, read without corners
    foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
      log_cmd read_liberty $file
    }
  } else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  log_cmd read_db $odb
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction of the routed wires with the kit's OpenRCX rules, as the
# flow's final report does. Wire capacitance is taken 12% high at the
# slow corner and 12% low at the fast one (C_UNIT of each corner's copy).
# Nets without a wire (new or rewired by an earlier session) keep no
# parasitics here and are estimated from placement by the resizer.
proc eco_extract {tag} {
  set dir $::env(RESULTS_DIR)
  if {![info exists ::eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner X
  }
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $dir/$tag.spef
  eco_read_spef $tag
}

# Extraction of the routed wires in a process of its own, from a copy of
# the database: extract_parasitics drops the detailed router's patches
# from the database it runs on, and the routing session writes its
# database after judging the wires.
proc eco_extract_apart {tag} {
  set dir $::env(RESULTS_DIR)
  log_cmd write_db $dir/$tag.odb
  set script $dir/$tag.extract.tcl
  set out [open $script w]
  puts $out "read_db $dir/$tag.odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $dir/$tag.spef"
  close $out
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -no_splash -threads 4 $script > $dir/$tag.extract.log 2>@1
  eco_read_spef $tag
}

# The extraction's SPEF read for each corner in CORNERS
proc eco_read_spef {tag} {
  set dir $::env(RESULTS_DIR)
  set corners $::env(CORNERS)
  if {[info exists ::env(ECO_GUARD)]} { set corners {slow fast} }
  foreach corner $corners {
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set in [open $dir/$tag.spef]
    set out [open $dir/${tag}_$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match {\*C_UNIT*} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    if {[info exists ::env(ECO_GUARD)]} {
      log_cmd read_spef -name parasitics_$corner $dir/${tag}_$corner.spef
    } else {
      log_cmd read_spef -corner $corner $dir/${tag}_$corner.spef
    }
  }
}

# Mode constraints, read as sign-off reads them: the clock tree is built.
proc eco_constraints {mode} {
  set ::clock_tree_built 1
  if {[info exists ::env(ECO_GUARD)]} {
    eco_guard_scenes $mode $::env(ECO_GUARD)
    return
  }
  uplevel #0 [list source [file join $::env(BDM_ROOT) constraints bdm_$mode.sdc]]
}

# Hold repair of one mode at the fast corner beside the setup of a mode
# at the slow corner. The shift mode's tester inputs need hold delay into
# registers that the functional mode's SPI inputs reach with 5 ns of
# setup, and a repair that sees the shift mode alone puts that delay on
# the shared net; a functional repair at the fast corner alone puts
# delay cells on paths with no setup to spare at the slow one. Each
# scene holds one corner of one mode, and a mode that guards itself is
# read a second time under its own name: two corners of one mode in a
# session give the divided message clock the other corner's latency.
proc eco_guard_scenes {mode guard} {
  set guard_mode [expr {$guard eq $mode ? "${guard}_guard" : $guard}]
  set ::eco_scenes [list ${guard}_slow ${mode}_fast]
  log_cmd read_sdc -mode $guard_mode [file join $::env(BDM_ROOT) constraints bdm_$guard.sdc]
  log_cmd read_sdc -mode $mode [file join $::env(BDM_ROOT) constraints bdm_$mode.sdc]
  log_cmd define_scene ${guard}_slow -mode $guard_mode -liberty $::env(SLOW_LIB_FILES) -spef parasitics_slow
  log_cmd define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef parasitics_fast
}

# Worst slack by corner and the electrical checks, one line each, so
# that the log can be compared between sessions.
proc eco_summary {tag} {
  if {[info exists ::eco_scenes]} {
    set views $::eco_scenes
  } else {
    set views $::env(CORNERS)
  }
  foreach view $views {
    foreach {side label} {max setup min hold} {
      if {[info exists ::eco_scenes]} {
        set paths [find_timing_paths -path_delay $side -scenes [get_scenes $view] -group_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $side -corner $view -group_path_count 1]
      }
      set worst 1e9
      foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
      puts [format "ECO %s %s %s worst %.4f ns" $tag $view $label $worst]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  eco_clock_slews $tag 0.18
}

# Clock pins of the sinks that sign-off's clock slew item judges: the
# registers' clock pins, the lockup latches' GATE_N among them (all
# registers, edge-triggered and level-sensitive), and the CLK pins of the
# clock gates and SRAMs.
proc eco_clock_sink_pins {} {
  set pins [dict create]
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]] {
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

# Clock sink pins whose slew, worst over the loaded corners, is over the
# given value (ns), with the cell that drives their net.
proc eco_clock_slews {tag limit} {
  set count 0
  foreach pin [eco_clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    incr count
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    puts [format "ECO %s clock pin %s slew %.3f ns, net %s from %s" $tag \
      [get_full_name $pin] $slew [get_full_name $net] [get_full_name $drivers]]
  }
  puts "ECO $tag clock pins over $limit ns: $count"
  return $count
}

# Names and masters of every instance, to tell later which ones the
# session added or resized.
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes only new and resized cells: every other placed cell is
# locked around the detailed placement.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Every signal net's pins, to tell later which nets a session rewired.
proc eco_connections {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Writes the nets that are new, rewired, or that reach a new or resized
# cell, one name a line, and returns their count.
proc eco_write_changed {file before_pins before_masters} {
  set block [ord::get_db_block]
  set changed [dict create]
  dict for {name names} [eco_connections] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $names} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] 1
    }
  }
  set out [open $file w]
  foreach name [dict keys $changed] { puts $out $name }
  close $out
  return [dict size $changed]
}
