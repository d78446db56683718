# =====================================================================
#  eco_drivers.tcl    buffers for weak drivers and slow clock pins
# =====================================================================
# Sourced by eco_func.tcl and eco_routed.tcl.

# The router took many nets of the lane band far round (one lane's sign
# net runs 500 um sideways and back), and their drivers were sized for
# the placement's estimate. Extracted, 40 pins exceed 300 fF and over
# a hundred exceed their slew limit. The resizer judges a net that it
# has not changed by wire load models here, where it sees none of this,
# so each net with a pin over its slew or capacitance limit in the
# extracted timing gets a strong buffer beside its driver, which then
# drives the whole wire. The pads' own outputs to the board are left
# out: their 10 pF load is the board's (sign-off lists them apart).
# Capacitance is judged against 300 fF, the smaller cells' Liberty
# limit, for the larger cells as well.
# The buffers are named PREFIX_N. Without DRIVER_BAR the cells' pins are
# judged against their Liberty limits alone; the blocks' bars hold either
# way. CAP_BAR (pF) is the bar for every driver. With DRY set, the nets
# are listed and nothing is inserted. Returns the number of buffers, or
# with DRY the number of nets.
proc eco_strong_drivers {{prefix eco_drive} {driver_bar 1} {cap_bar 0.3} {dry 0}} {
  # A later round may flag slower edges than the Liberty limits, so that
  # weak buffers on long wires are taken as well (ECO_DRIVER_SLEW, ns).
  set driver_slew 1000
  if {$driver_bar && [info exists ::env(ECO_DRIVER_SLEW)]} {
    set driver_slew $::env(ECO_DRIVER_SLEW)
  }
  set_max_transition $driver_slew [current_design]
  set_max_capacitance $cap_bar [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_text [sta::redirect_string_end]
  # The SRAMs' outputs have a Liberty limit of 64 fF, and sign-off's
  # extraction reads a few percent above this session's: an SRAM output
  # is judged against ECO_MACRO_CAP (pF; by default 0.0576, 90% of the
  # limit). The design-wide bar flags every cell pin over it,
  # and only the pins of blocks are kept from that report.
  set macro_cap [expr {[info exists ::env(ECO_MACRO_CAP)] ? $::env(ECO_MACRO_CAP) : 0.0576}]
  set_max_capacitance $macro_cap [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set macro_text [sta::redirect_string_end]
  set_max_capacitance $cap_bar [current_design]
  set macro_pins 0
  foreach line [split $macro_text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    append cap_text "\n$line"
    incr macro_pins
    puts "ECO strong drivers: block pin $name over $macro_cap pF: $line"
  }
  puts "ECO strong drivers: $macro_pins block output pins over $macro_cap pF"
  # The SRAMs' inputs have a Liberty slew limit of 0.5952 ns at slow,
  # and the ECO's routing session lays every wire anew after this
  # session, which can slow an edge by a few percent: an SRAM input is
  # judged against ECO_MACRO_SLEW (ns; by default 0.536, 90% of the
  # limit), from a design-wide bar whose report keeps the pins of
  # blocks only, as above.
  set macro_slew [expr {[info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.536}]
  set_max_transition $macro_slew [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set macro_text [sta::redirect_string_end]
  # Back to the bar above; without one, a bar no cell reaches, so that
  # the Liberty limits rule.
  set_max_transition $driver_slew [current_design]
  set macro_pins 0
  foreach line [split $macro_text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    append slew_text "\n$line"
    incr macro_pins
    puts "ECO strong drivers: block pin $name over $macro_slew ns: $line"
  }
  puts "ECO strong drivers: $macro_pins block pins over $macro_slew ns"
  set nets [dict create]
  foreach {kind text} [list slew $slew_text capacitance $cap_text] {
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
      if {[string match u_pad_*/pad $name]} continue
      # Top-level ports are the bond pads' side of the pads.
      if {[string first / $name] < 0} continue
      set pin [get_pins $name]
      if {[llength $pin] != 1} { error "eco_strong_drivers: no single pin $name" }
      set net [get_nets -of_objects $pin]
      if {[llength $net] != 1} continue
      set name [get_full_name $net]
      if {![dict exists $nets $name] || $kind eq "capacitance"} {
        dict set nets $name $kind
      }
    }
  }
  if {$dry} {
    dict for {name kind} $nets { puts "ECO strong drivers: $name over its $kind bar" }
    puts "ECO strong drivers: [dict size $nets] nets over their bars"
    return [dict size $nets]
  }
  set index 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { puts "ECO strong drivers: $name has no single driver, left"; continue }
    if {[sta::is_clock $driver]} { puts "ECO strong drivers: $name is a clock net, left"; continue }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[[$inst getMaster] isPad] && [string match */pad [get_full_name $driver]]} {
      puts "ECO strong drivers: $name is the board side of a pad, left"
      continue
    }
    lassign [$inst getLocation] x y
    # A block's buffer goes on its output pin, whose 64 fF limit leaves
    # room for a short wire only; the legalizer moves it out of the
    # block's halo. A buffer beside any other driver still sees the
    # whole wire, so a net over 300 fF gets its buffer halfway to the
    # centre of its loads instead.
    if {[[$inst getMaster] isBlock]} {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[dict get $nets $name] eq "capacitance"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set lx 0
      set ly 0
      foreach load $loads {
        lassign [[sta::sta_to_db_inst [$load instance]] getLocation] px py
        set lx [expr {$lx + $px}]
        set ly [expr {$ly + $py}]
      }
      set count [llength $loads]
      if {$count > 0} {
        set x [expr {($x + $lx / double($count)) / 2}]
        set y [expr {($y + $ly / double($count)) / 2}]
      }
    }
    log_cmd insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  puts "ECO strong drivers: $index buffers for [dict size $nets] nets"
  return $index
}

# A few clock sink pins (eco_clock_sink_pins) hang on long tree wires
# that the router took round the lane band. Sign-off's bar is 150 ps at
# the typical corner; this session has the slow one, whose edges are
# slower, so every clock sink pin over 150 ps here gets a buffer beside
# it.
# Pins of one net within 40 um of the first pin of a cluster share a
# buffer at the cluster's centroid. One buffer for pins far apart would
# itself drive a long wire and leave a slow edge at the far pin. The
# buffers are named PREFIX_N, their nets likewise with net for buf;
# returns the number of buffers.
proc eco_clock_pins {limit radius {prefix eco_clkbuf}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]

  # Slow pins by net, then clusters of near pins
  set groups [dict create]
  foreach pin [eco_clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net $pin
  }
  set clusters {}
  dict for {net pins} $groups {
    set seeds {}
    set members {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      # An SRAM's clock pin lies on its edge, far from its origin.
      if {[[$inst getMaster] isBlock]} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set found -1
      for {set i 0} {$i < [llength $seeds]} {incr i} {
        lassign [lindex $seeds $i] sx sy
        if {abs($x - $sx) + abs($y - $sy) <= $reach} { set found $i; break }
      }
      if {$found < 0} {
        lappend seeds [list $x $y]
        lappend members [list [list $pin $x $y]]
      } else {
        lset members $found [concat [lindex $members $found] [list [list $pin $x $y]]]
      }
    }
    foreach cluster $members { lappend clusters [list $net $cluster] }
  }
  if {[llength $clusters] > 100} { error "eco_clock_pins: [llength $clusters] pin clusters, too many for an ECO" }

  # One buffer per cluster
  set index 0
  foreach entry $clusters {
    lassign $entry net cluster
    set xs 0
    set ys 0
    set pins {}
    foreach member $cluster {
      lassign $member pin x y
      lappend pins $pin
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set n [llength $pins]
    set location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]]
    log_cmd insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $pins \
      -location $location -buffer_name ${prefix}_$index -net_name [string map {buf net} $prefix]_$index
    puts "ECO clock pins: ${prefix}_$index drives $n pins of $net at $location"
    incr index
  }
  return $index
}
