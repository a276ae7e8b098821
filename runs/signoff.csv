name,figure,value
tl1_bank,bench_cycles,2969
tl1_bank,bench_hit_latency_max,7
tl1_bank,bench_quads_per_kcycle,1000
tl1_bank,cell_area_um2,4997.72
tl1_bank,core_area_um2,19166.3
tl1_bank,die_area_um2,20105
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.00483
tl1_bank,period_ns,0.9259
tl1_bank,power_mw,68.4585
tl1_bank,setup_slack_ns,0.032473
tl1_bank,synth_cells,21744
tl1_bank,timed_endpoints,29912
tl1_bank,wire_length_um,274578
