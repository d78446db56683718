# =====================================================================
#  eco_shift.tcl      edits of the shift-mode ECO session
# =====================================================================
# Sourced by eco_repair.tcl with the shift constraints loaded. Shift mode
# clocks the sample and SPI registers from clk_core as well, so the
# crossings that the functional constraints leave without a hold check
# are timed here, and this session repairs their hold. The only edit
# ahead of the repair is the scan enable's feed (ECO_STEPS scanen).

# ---------------------------------------------------------------------
#  Scan enable to the falling-edge registers
# ---------------------------------------------------------------------
# In shift mode the tester's scan_en (10 ns after the rising edge) must
# reach the falling-edge registers of the message clock's synchroniser
# by the falling edge. The flow's hold repair at global route loaded both
# corners, so that the divided message clock took the slow corner's
# latency at the fast one too, and it strung delay cells on the scan
# enable's tree for hold misses that one corner at a time does not
# have: the third pass's routed database reached those registers
# through 17 delay cells, 0.97 ns late. Their hold is judged against the
# falling edge half a period earlier, so they need none of that delay:
# each such register's scan enable pin is taken off the tree and fed by
# a strong buffer on the pad's own net, placed at the pad net's first
# load. The tree and its hold delay stay as they are for every other
# register.
proc eco_scan_enable {margin} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set pins {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    # The pin is taken from the database through STA, not by its name:
    # the names of bus registers carry escaped brackets
    # (msg_data\[4\]$_DFF_NN0_), which a look-up by name missed.
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco_scan_enable: no database pin for [get_full_name $pin]" }
    lappend pins $iterm
  }
  if {[llength $pins] == 0} { puts "ECO scan enable: no late register"; return }
  if {[llength $pins] > 40} { error "eco_scan_enable: [llength $pins] late pins, too many for an ECO" }
  set source [[$block findInst u_pad_scan_en] findITerm p2c]
  set source_net [$source getNet]
  # The first load of the pad's net sits beside the pad.
  set first ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set first [$iterm getInst]
    break
  }
  if {$first eq ""} { error "eco_scan_enable: the scan_en pad drives nothing" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_scan_en_buf]
  set net [odb::dbNet_create $block eco_scan_en_net]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  lassign [$first getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set old_nets {}
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old_name [[$iterm getNet] getName]
    if {$old_name ni $old_nets} { lappend old_nets $old_name }
    $iterm disconnect
    $iterm connect $net
    puts "ECO scan enable: $name fed by eco_scan_en_buf"
  }
  # A buffer or delay cell of the tree left without a load goes, and so
  # does the net that it drove: the router stops at a driver that no
  # guide reaches (DRT-0222). Its input net is looked at in turn. Nets
  # are held by name and looked up each time, since several pins may
  # have shared one net, and a destroyed net's handle must not be read
  # again (the second run of this step stopped on one: invalid command
  # name "NULL").
  set removed 0
  while {[llength $old_nets] > 0} {
    set old_nets [lassign $old_nets old_name]
    set old [$block findNet $old_name]
    if {$old eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$old getBTerms]] > 0 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    set a [$driver findITerm A]
    set input [expr {$a eq "NULL" ? "NULL" : [$a getNet]}]
    puts "ECO scan enable: $master [$driver getName] left without a load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
    if {$input ne "NULL" && [$input getName] ni $old_nets} { lappend old_nets [$input getName] }
  }
  puts "ECO scan enable: $removed cells removed"
}
# The step takes every scan enable pin within ECO_SCANEN_MARGIN of late:
# half a period from the tester's scan_en, the falling-edge registers
# are the only ones near it, and those that met by a few tenths before
# the route (the msg_data registers) were 0.98 ns late after it.
if {"scanen" in $steps} {
  eco_scan_enable [expr {[info exists ::env(ECO_SCANEN_MARGIN)] ? $::env(ECO_SCANEN_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
}
