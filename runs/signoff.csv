name,figure,value
brent_vde,bench_alarm_latency_bound,92
brent_vde,bench_burst_uverts_per_kcycle,2000
brent_vde,bench_cycles,13145
brent_vde,bench_setup_bound_rate,755
brent_vde,bench_uverts_per_kcycle,2000
brent_vde,cell_area_um2,2956.33
brent_vde,core_area_um2,155949
brent_vde,die_area_um2,156140
brent_vde,excepted_endpoints,212
brent_vde,exceptions,18
brent_vde,hold_slack_ns,0.009416
brent_vde,max_delays_ns,17.142
brent_vde,period_ns,0.714
brent_vde,power_mw,392.886
brent_vde,setup_slack_ns,0.00793
brent_vde,synth_cells,11027
brent_vde,timed_endpoints,21163
brent_vde,wire_length_um,304205
brent_vde_eco,bench_alarm_latency_bound,92
brent_vde_eco,bench_burst_uverts_per_kcycle,2000
brent_vde_eco,bench_cycles,13145
brent_vde_eco,bench_setup_bound_rate,755
brent_vde_eco,bench_uverts_per_kcycle,2000
brent_vde_eco,cell_area_um2,2956.33
brent_vde_eco,core_area_um2,155949
brent_vde_eco,die_area_um2,156140
brent_vde_eco,excepted_endpoints,212
brent_vde_eco,exceptions,18
brent_vde_eco,hold_slack_ns,0.009416
brent_vde_eco,max_delays_ns,17.142
brent_vde_eco,period_ns,0.714
brent_vde_eco,power_mw,392.888
brent_vde_eco,setup_slack_ns,0.00786
brent_vde_eco,synth_cells,10429
brent_vde_eco,timed_endpoints,21169
brent_vde_eco,wire_length_um,304886
vde_lane,bench_alarm_latency_bound,92
vde_lane,bench_cycles,13145
vde_lane,bench_setup_bound_rate,755
vde_lane,bench_uverts_per_kcycle,2000
vde_lane,cell_area_um2,14605.7
vde_lane,core_area_um2,26126.1
vde_lane,die_area_um2,26126.1
vde_lane,excepted_endpoints,0
vde_lane,exceptions,2
vde_lane,hold_slack_ns,0.000634
vde_lane,period_ns,0.714
vde_lane,power_mw,75.4445
vde_lane,setup_slack_ns,0.000742
vde_lane,synth_cells,74389
vde_lane,timed_endpoints,96284
vde_lane,wire_length_um,381512
vde_setup,bench_alarm_latency_bound,92
vde_setup,bench_cycles,13145
vde_setup,bench_setup_bound_rate,755
vde_setup,bench_uverts_per_kcycle,2000
vde_setup,cell_area_um2,6977.1
vde_setup,core_area_um2,23654.6
vde_setup,die_area_um2,23661.3
vde_setup,excepted_endpoints,0
vde_setup,exceptions,2
vde_setup,hold_slack_ns,0.004622
vde_setup,period_ns,0.714
vde_setup,power_mw,75.4749
vde_setup,setup_slack_ns,0.001781
vde_setup,synth_cells,28954
vde_setup,timed_endpoints,43166
vde_setup,wire_length_um,557816
