# =====================================================================
#  clock.tcl          timing repair once the clock tree is built
# =====================================================================

# Each SRAM's BIST clock pin shares its clock with the functional clock
# pin beside it (bdm_sram_sp, bdm_sram_tp). The tree builder hung
# u_hist_h0's A_BIST_CLK on an upper branch of the macro tree, a net
# that runs 1 mm to the band's leaf buffers, and the pin then broke its
# slew limit at every corner after the routes of the second pass. Each
# BIST clock pin joins the leaf net of its functional clock pin, which
# the tree built and balanced as a sink, 1.5 um away.
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach {bist main} {A_BIST_CLK A_CLK B_BIST_CLK B_CLK} {
    set bist_pin [$inst findITerm $bist]
    set main_pin [$inst findITerm $main]
    if { $bist_pin eq "NULL" || $bist_pin eq "" || $main_pin eq "NULL" || $main_pin eq "" } {
      continue
    }
    set main_net [$main_pin getNet]
    set bist_net [$bist_pin getNet]
    if { $main_net eq "NULL" || $bist_net eq "NULL" || [$main_net getId] == [$bist_net getId] } {
      continue
    }
    puts "BIST clock: [$inst getName]/$bist from [$bist_net getName] to [$main_net getName]"
    $bist_pin disconnect
    $bist_pin connect $main_net
    incr moved
  }
}
puts "BIST clock: $moved pins joined their functional clock's leaf net"

# The message registers launch on the falling edge, into the tester's
# 10 ns in shift mode, and each drove its long wire to the output pad
# itself: at msg_data[14] after the second pass's ECO, 271 fF at 0.87 ns
# of slew into the pad, whose delay into the board load grows with its
# input slew, and output setup missed by 0.049 ns. Their setup is left
# to sign-off in the flow constraints, so repair never saw them. A
# strong buffer beside each driver (the register, or the scan output
# mux at msg_data[0]) now drives the wire to the pad.
estimate_parasitics -placement
set buffered 0
foreach pad [get_cells {u_pad_msg_data* u_pad_msg_valid}] {
  set pad_name [get_full_name $pad]
  set load [$block findITerm "$pad_name/c2p"]
  if { $load eq "NULL" || $load eq "" } {
    error "no c2p pin on $pad_name"
  }
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "$pad_name has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $pad_name/c2p]] \
    -load_pins [get_pins $pad_name/c2p] -location [list [microns $x] [microns $y]] \
    -buffer_name "${pad_name}_drive" -net_name "${pad_name}_c2p"
  incr buffered
}
puts "Message pads: $buffered pad inputs buffered beside their registers"

# Port budgets count from the built tree's mean arrival, so the
# constraints are read again before repair. They keep global state, and
# hooks run inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BDM_SDC_FILE)]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement
