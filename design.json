{
 "top": "bdm_chip",
 "files": [
  "rtl/bdm_pkg.sv",
  "rtl/bdm_bch_check.sv",
  "rtl/bdm_burst_allocator.sv",
  "rtl/bdm_carrier_detector.sv",
  "rtl/bdm_chan_accumulators.sv",
  "rtl/bdm_chan_coefficients.sv",
  "rtl/bdm_chan_multiplier.sv",
  "rtl/bdm_chan_twiddles.sv",
  "rtl/bdm_channelizer.sv",
  "rtl/bdm_chip.sv",
  "rtl/bdm_clock_gate.sv",
  "rtl/bdm_clock_mux.sv",
  "rtl/bdm_clock_reset.sv",
  "rtl/bdm_code_generator.sv",
  "rtl/bdm_core.sv",
  "rtl/bdm_correlator_lane.sv",
  "rtl/bdm_demod_code.sv",
  "rtl/bdm_demod_cordic.sv",
  "rtl/bdm_demod_init.sv",
  "rtl/bdm_demod_record.sv",
  "rtl/bdm_demod_rotator.sv",
  "rtl/bdm_demod_step.sv",
  "rtl/bdm_demod_timing.sv",
  "rtl/bdm_demodulator.sv",
  "rtl/bdm_doppler_rotator.sv",
  "rtl/bdm_gray_fifo.sv",
  "rtl/bdm_load_monitor.sv",
  "rtl/bdm_mbist.sv",
  "rtl/bdm_mbist_collar.sv",
  "rtl/bdm_message_port.sv",
  "rtl/bdm_message_unit.sv",
  "rtl/bdm_nco.sv",
  "rtl/bdm_peak_picker.sv",
  "rtl/bdm_registers.sv",
  "rtl/bdm_reset_sync.sv",
  "rtl/bdm_sample_frontend.sv",
  "rtl/bdm_scan_mux.sv",
  "rtl/bdm_search_engine.sv",
  "rtl/bdm_search_tracker.sv",
  "rtl/bdm_spi_port.sv",
  "rtl/bdm_sram_sp.sv",
  "rtl/bdm_sram_tp.sv",
  "rtl/bdm_sync.sv",
  "rtl/bdm_timebase.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "smp_clk",
   "period_ns": 101.725,
   "target_ns": 101.725
  },
  {
   "port": "spi_sclk",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "bdm_tb",
  "files": [
   "tb/bdm_tb_pkg.sv",
   "tb/bdm_spi_host.sv",
   "tb/bdm_sample_source.sv",
   "tb/bdm_message_sink.sv",
   "tb/bdm_record_checker.sv",
   "tb/bdm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=regs",
   "+test=bursts",
   "+test=workload",
   "+test=bist_buffers_resets",
   "+test=soft_resets",
   "+test=timing",
   "+test=isolated",
   "+test=isolated_wide",
   "+test=pairs",
   "+test=pairs_wide",
   "+test=lines_slow",
   "+test=lines_quiet"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/receiver.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/bdm_chip/config.mk",
  "sdc": [
   "constraints/bdm_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}