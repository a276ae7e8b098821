name,figure,value
syros_tl1,bench_cycles,2969
syros_tl1,bench_hit_latency_max,7
syros_tl1,bench_quads_per_kcycle,1000
syros_tl1,cell_area_um2,9058.09
syros_tl1,core_area_um2,218984
syros_tl1,die_area_um2,221212
syros_tl1,excepted_endpoints,4632
syros_tl1,exceptions,12
syros_tl1,hold_slack_ns,0.010565
syros_tl1,max_delays_ns,37.7777
syros_tl1,period_ns,0.9259
syros_tl1,power_mw,589.411
syros_tl1,setup_slack_ns,0.018842
syros_tl1,synth_cells,36875
syros_tl1,timed_endpoints,37018
syros_tl1,wire_length_um,1.27632e+06
syros_tl1-eco,bench_cycles,2969
syros_tl1-eco,bench_hit_latency_max,7
syros_tl1-eco,bench_quads_per_kcycle,1000
syros_tl1-eco,cell_area_um2,9052.3
syros_tl1-eco,core_area_um2,218984
syros_tl1-eco,die_area_um2,221212
syros_tl1-eco,eco_changed_pct,0.940653
syros_tl1-eco,excepted_endpoints,4632
syros_tl1-eco,exceptions,12
syros_tl1-eco,hold_slack_ns,0.010587
syros_tl1-eco,max_delays_ns,37.6787
syros_tl1-eco,period_ns,0.8929
syros_tl1-eco,power_mw,601.8
syros_tl1-eco,setup_slack_ns,0.015313
syros_tl1-eco,synth_cells,36875
syros_tl1-eco,timed_endpoints,37018
syros_tl1-eco,wire_length_um,1.2764e+06
tl1_bank,bench_cycles,2773
tl1_bank,bench_hit_latency_max,7
tl1_bank,bench_quads_per_kcycle,1000
tl1_bank,cell_area_um2,4997.72
tl1_bank,core_area_um2,19166.3
tl1_bank,die_area_um2,20105
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.00483
tl1_bank,period_ns,0.9259
tl1_bank,power_mw,71.5671
tl1_bank,setup_slack_ns,0.032473
tl1_bank,synth_cells,21744
tl1_bank,timed_endpoints,29912
tl1_bank,wire_length_um,274578
tl1_bank-eco,bench_cycles,2773
tl1_bank-eco,bench_hit_latency_max,7
tl1_bank-eco,bench_quads_per_kcycle,1000
tl1_bank-eco,cell_area_um2,5001.49
tl1_bank-eco,core_area_um2,19166.3
tl1_bank-eco,die_area_um2,20105
tl1_bank-eco,eco_changed_pct,0.549732
tl1_bank-eco,excepted_endpoints,0
tl1_bank-eco,exceptions,2
tl1_bank-eco,hold_slack_ns,0.00442
tl1_bank-eco,period_ns,0.8929
tl1_bank-eco,power_mw,73.0248
tl1_bank-eco,setup_slack_ns,0.006775
tl1_bank-eco,synth_cells,21744
tl1_bank-eco,timed_endpoints,29912
tl1_bank-eco,wire_length_um,274670
