name,figure,value
valencia_pfa,bench_read_latency_cycles,11
valencia_pfa,bench_spill_blocks_per_cycle,0.35
valencia_pfa,bench_wave_payload_cycles,8
valencia_pfa,cell_area_um2,25292.5
valencia_pfa,core_area_um2,87036.6
valencia_pfa,die_area_um2,88326.7
valencia_pfa,excepted_endpoints,0
valencia_pfa,exceptions,2
valencia_pfa,hold_slack_ns,0.012005
valencia_pfa,period_ns,0.869
valencia_pfa,power_mw,263.536
valencia_pfa,setup_slack_ns,0.005578
valencia_pfa,synth_cells,137841
valencia_pfa,timed_endpoints,107928
valencia_pfa,wire_length_um,2.78771e+06
