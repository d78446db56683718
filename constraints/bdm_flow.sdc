# ---------------------------------------------------------------------------
#  bdm_flow.sdc      implementation constraints, func with scan enable free
# ---------------------------------------------------------------------------

# The flow reads a copy of this file from its results folder, so the
# functional constraints are found from the checkout root.
if {[info exists ::env(BDM_ROOT)]} {
  source [file join $::env(BDM_ROOT) constraints bdm_func.sdc]
} else {
  source [file join [file dirname [file normalize [info script]]] bdm_func.sdc]
}

# ---------------------------------------------------------------------------
#  Scan enable
# ---------------------------------------------------------------------------

# scan_en stays free during implementation, so that repair buffers its
# ten thousand loads and shift paths within one tree get hold repair. Its
# budget is a tenth of the core period, from the mean clock arrival.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside -min 0.0  [get_ports scan_en]
set_input_delay {*}$scan_outside -max 0.87 [get_ports scan_en]

# scan_en changes only in test mode, where the shift constraints time it
# at the 40 ns shift period. Here its setup is left out, because the
# hold delay that the shift session adds to the scan_en tree would
# otherwise read as thousands of core-period misses.
set_false_path -setup -from [get_ports scan_en]

# The scan flops check setup on SCD whatever SCE holds. Scan data is
# shifted at 40 ns, so setup into SCD is judged in the shift mode only,
# and hold into SCD stays here.
set_false_path -setup -to [get_pins -hierarchical */SCD]

# ---------------------------------------------------------------------------
#  Message port outputs
# ---------------------------------------------------------------------------

# With the slow and fast corners loaded together, the forwarded clock's
# latency mixes them and the message outputs read about 4 ns short,
# which repair cannot mend and sign-off, one corner at a time, does not
# see (+0.98 ns at the slow corner after the tree). Their setup is
# judged by sign-off alone.
set_false_path -setup -to [get_ports {msg_data[*] msg_valid}]

# ---------------------------------------------------------------------------
#  Design rules
# ---------------------------------------------------------------------------

# Sign-off judges every driver against 300 fF, below most cells' Liberty
# limits; repair works to this limit, less CAP_MARGIN.
set_max_capacitance 0.3 [current_design]

