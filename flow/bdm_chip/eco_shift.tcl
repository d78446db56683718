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
# Groups of at most SIZE pins (dbITerms) by place: k-means on the
# instances' locations from seeds chosen farthest apart, with
# ceil(n / SIZE) + 1 groups (room for uneven clusters); a group over SIZE then gives its farthest pins
# to the nearest group with room.
proc eco_scan_groups {pins size} {
  set n [llength $pins]
  set k [expr {min($n, ($n + $size - 1) / $size + 1)}]
  set xy {}
  foreach iterm $pins { lappend xy [[$iterm getInst] getLocation] }
  set dist {apply {{a b} {expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}}}}
  set centres [list [lindex $xy 0]]
  while {[llength $centres] < $k} {
    set best -1
    set far ""
    foreach p $xy {
      set d 1e30
      foreach c $centres { set d [expr {min($d, [{*}$dist $p $c])}] }
      if {$d > $best} { set best $d; set far $p }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set member {}
    for {set i 0} {$i < $n} {incr i} {
      set bestc 0
      set bestd 1e30
      for {set c 0} {$c < $k} {incr c} {
        set d [{*}$dist [lindex $xy $i] [lindex $centres $c]]
        if {$d < $bestd} { set bestd $d; set bestc $c }
      }
      lappend member $bestc
    }
    set new {}
    for {set c 0} {$c < $k} {incr c} {
      set sx 0.0; set sy 0.0; set m 0
      for {set i 0} {$i < $n} {incr i} {
        if {[lindex $member $i] == $c} { set sx [expr {$sx + [lindex $xy $i 0]}]; set sy [expr {$sy + [lindex $xy $i 1]}]; incr m }
      }
      lappend new [expr {$m ? [list [expr {$sx / $m}] [expr {$sy / $m}]] : [lindex $centres $c]}]
    }
    set centres $new
  }
  # Capacity: the farthest pins of a full group move to the nearest group with room.
  for {set c 0} {$c < $k} {incr c} {
    while {[llength [lsearch -all $member $c]] > $size} {
      set worst -1
      set wi -1
      foreach i [lsearch -all $member $c] {
        set d [{*}$dist [lindex $xy $i] [lindex $centres $c]]
        if {$d > $worst} { set worst $d; set wi $i }
      }
      set target -1
      set td 1e30
      for {set o 0} {$o < $k} {incr o} {
        if {$o == $c || [llength [lsearch -all $member $o]] >= $size} continue
        set d [{*}$dist [lindex $xy $wi] [lindex $centres $o]]
        if {$d < $td} { set td $d; set target $o }
      }
      if {$target < 0} { error "eco_scan_groups: no group with room" }
      lset member $wi $target
    }
  }
  set groups {}
  for {set c 0} {$c < $k} {incr c} {
    set group {}
    foreach i [lsearch -all $member $c] { lappend group [lindex $pins $i] }
    if {[llength $group] > 0} { lappend groups $group }
  }
  return $groups
}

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
  # The Liberty allows a fanout of 8: the first whole run of this step
  # fed 21 pins from the one buffer (sign-off's electrical check, fanout
  # in shift mode). The pins are grouped by place, at most
  # ECO_SCANEN_FANOUT (6) to a group, and each group gets a buf_4 at
  # its centre, fed by the buffer beside the pad.
  set groups [eco_scan_groups $pins [expr {[info exists ::env(ECO_SCANEN_FANOUT)] ? $::env(ECO_SCANEN_FANOUT) : 6}]]
  if {[llength $groups] > 8} { error "eco_scan_enable: [llength $groups] groups, over the trunk buffer's fanout" }
  set old_nets {}
  set g 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_scan_en_buf_$g]
    set leaf_net [odb::dbNet_create $block eco_scan_en_net_$g]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] ix iy
      incr sx $ix
      incr sy $iy
    }
    $leaf setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $leaf setPlacementStatus PLACED
    foreach iterm $group {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set old_name [[$iterm getNet] getName]
      if {$old_name ni $old_nets} { lappend old_nets $old_name }
      $iterm disconnect
      $iterm connect $leaf_net
      puts "ECO scan enable: $name fed by eco_scan_en_buf_$g"
    }
    incr g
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
