name,figure,value
bdm_chip,bench_hypotheses_per_sample,8976
bdm_chip,bench_lanes,24
bdm_chip,bench_peak_end_ns,1.58294e+07
bdm_chip,bench_peak_start_ns,1.54274e+07
bdm_chip,bench_sample_cycles,274
bdm_chip,cell_area_um2,1.36451e+06
bdm_chip,core_area_um2,3.92373e+06
bdm_chip,die_area_um2,8.1796e+06
bdm_chip,excepted_endpoints,1206
bdm_chip,exceptions,22
bdm_chip,hold_slack_ns,0.031909
bdm_chip,max_delays_ns,78
bdm_chip,period_ns,8.695
bdm_chip,power_mw,129.11
bdm_chip,search_lane_use,1
bdm_chip,setup_slack_ns,-0.267398
bdm_chip,synth_cells,63050
bdm_chip,timed_endpoints,101620
bdm_chip,wire_length_um,3.8494e+06
