# ---------------------------------------------------------------------------
#  bdm_func.sdc      functional mode constraints
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] bdm_pins.tcl]

# ---------------------------------------------------------------------------
#  Mode
# ---------------------------------------------------------------------------

# Functional and memory BIST modes run with the test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
#  Core clock
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 8.695 [get_ports clk_core]

# ---------------------------------------------------------------------------
#  Sample clock
# ---------------------------------------------------------------------------

create_clock -name clk_smp -period 101.725 [get_ports smp_clk]

# ---------------------------------------------------------------------------
#  SPI clock
# ---------------------------------------------------------------------------

create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

# ---------------------------------------------------------------------------
#  Message clock
# ---------------------------------------------------------------------------

# Defined on the test mux after the divider register, not on the register
# itself, because the tree builder stops on a clock rooted at a divider's Q.
create_generated_clock -name clk_msg -source [get_ports clk_core] -divide_by 4 \
  [bdm_pin msg_mux X]

create_generated_clock -name clk_msg_out -source [bdm_pin msg_mux X] -divide_by 1 \
  [get_ports msg_clk]

# ---------------------------------------------------------------------------
#  Margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
#  Board drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
#  Sample port
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_strobe}]
set_input_delay -clock clk_smp -min 10.0 $sample_inputs
set_input_delay -clock clk_smp -max 45.0 $sample_inputs

# ---------------------------------------------------------------------------
#  Message port
# ---------------------------------------------------------------------------

# Data and valid leave on the falling edge of clk_msg and are checked
# against the rising edge of the forwarded clock at the pad.
set message_outputs [get_ports {msg_data[*] msg_valid}]
set_output_delay -clock clk_msg_out -min -3.0 $message_outputs
set_output_delay -clock clk_msg_out -max 14.0 $message_outputs

set_input_delay -clock clk_msg_out -min 0.0  [get_ports msg_ready]
set_input_delay -clock clk_msg_out -max 15.0 [get_ports msg_ready]

# ---------------------------------------------------------------------------
#  SPI port
# ---------------------------------------------------------------------------

# A mode 0 host changes spi_mosi after the falling edge of spi_sclk, so
# the rising edge that samples it comes 50 ns later at 10 MHz, and it
# holds until the next falling edge. spi_cs_n rises after the last falling
# edge of a frame and is timed the same way.
set_input_delay -clock clk_spi -clock_fall -min 0.0  [get_ports spi_mosi]
set_input_delay -clock clk_spi -clock_fall -max 45.0 [get_ports spi_mosi]
set_input_delay -clock clk_spi -clock_fall -rise -min 0.0  [get_ports spi_cs_n]
set_input_delay -clock clk_spi -clock_fall -rise -max 45.0 [get_ports spi_cs_n]

# spi_cs_n falls with spi_sclk idle, before the first rising edge, and so
# releases the SPI reset with no edge near it. Timed as up to 45 ns after
# a rising edge, its recovery at the falling-edge spi_miso register keeps
# 5 ns. Timed from a falling edge instead, that register's removal check
# at the same edge made hold repair pad the release path by 3.3 ns, out of
# the 5 ns left to the rising edge.
set_input_delay -clock clk_spi -fall -min 0.0  -add_delay [get_ports spi_cs_n]
set_input_delay -clock clk_spi -fall -max 45.0 -add_delay [get_ports spi_cs_n]

set_output_delay -clock clk_spi -min 0.0  [get_ports spi_miso]
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]

# Scan data enters on smp_data[7:0] in test mode only. With scan_en held
# at 0 every scan flop takes D, so the pads' paths to the first scan data
# pin of each chain carry no functional data (the netlist is proved equal to
# the RTL with scan_en at 0). They keep a bound of the 45 ns input delay
# plus one core period, as every path from another clock must. The bound
# is written from the sample clock through the pads, not from the ports,
# so that smp_data stays a synchronous input of clk_smp for the crossing
# analysis.
set scan_inputs [get_pins {u_pad_smp_data*/p2c}]
set_max_delay 53.0 -ignore_clock_latency -from [get_clocks clk_smp] -through $scan_inputs \
  -to [get_pins -hierarchical */SCD]
set_false_path -hold -from [get_clocks clk_smp] -through $scan_inputs -to [get_pins -hierarchical */SCD]

# ---------------------------------------------------------------------------
#  Asynchronous pins
# ---------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through a synchronizer in
# each domain; the bound keeps the assertion within two core cycles.
set_max_delay 17.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# pps enters through a two-stage synchronizer; one core cycle bounds it.
# The input delay only gives the path a launching clock, so that its end
# counts as constrained; the maximum delay replaces the setup check.
set_input_delay -clock clk_core -min 0.0  [get_ports pps]
set_input_delay -clock clk_core -max 0.87 [get_ports pps]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pps]
set_false_path -hold -from [get_ports pps]

# irq is a level that the host reads without a clock.
set_max_delay 17.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ---------------------------------------------------------------------------
#  Clock domain crossings
# ---------------------------------------------------------------------------

# Gray pointers and held FIFO words between the sample and core domains.
# One core period bounds each, so that no pointer bit overtakes another.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# spi_cs_n also reaches a core synchronizer that tells when the SPI logic
# may leave reset. Its bound is the port's 45 ns input delay plus one core
# period, since the clock-level bound below would count the input delay too.
set_max_delay 53.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# SPI request toggle, held write word and held read word.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Scan chain 0 steps once from the SPI tree to the message tree, through
# a lockup latch: the stitch puts the SPI tree's falling-edge flop at the
# head of the chain and the message tree's after it, so this is the only
# path between these clocks and none runs back. With scan_en at 0 it
# carries no data, but the scan flops check setup on SCD whatever SCE
# holds, so one core period bounds it like the other crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_msg]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_msg]
