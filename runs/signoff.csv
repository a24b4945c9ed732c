name,figure,value
che,bench_carriers_per_cycle,1.9999
che,bench_latency_cycles,10
che,bench_latency_worst_cycles,17
che,cell_area_um2,2.09296e+06
che,core_area_um2,6.76759e+06
che,die_area_um2,6.88675e+06
che,excepted_endpoints,22354
che,exceptions,8
che,hold_slack_ns,0.082106
che,max_delays_ns,8
che,period_ns,8
che,power_mw,156.224
che,setup_slack_ns,0.18284
che,synth_cells,117581
che,timed_endpoints,75252
che,wire_length_um,1.07883e+07
che_133,bench_carriers_per_cycle,1.9999
che_133,bench_latency_cycles,10
che_133,bench_latency_worst_cycles,17
che_133,cell_area_um2,2.09823e+06
che_133,core_area_um2,6.76759e+06
che_133,die_area_um2,6.88675e+06
che_133,excepted_endpoints,22622
che_133,exceptions,8
che_133,hold_slack_ns,0.084228
che_133,max_delays_ns,7.5
che_133,period_ns,7.5
che_133,power_mw,170.382
che_133,setup_slack_ns,0.264808
che_133,synth_cells,117996
che_133,timed_endpoints,75552
che_133,wire_length_um,1.06615e+07
che_b,bench_carriers_per_cycle,1.9999
che_b,bench_latency_cycles,10
che_b,bench_latency_worst_cycles,17
che_b,cell_area_um2,2.09393e+06
che_b,core_area_um2,6.76759e+06
che_b,die_area_um2,6.88675e+06
che_b,eco_cells_changed,151
che_b,excepted_endpoints,22366
che_b,exceptions,8
che_b,hold_slack_ns,0.082106
che_b,max_delays_ns,8
che_b,period_ns,8
che_b,power_mw,159.393
che_b,setup_slack_ns,0.1823
che_b,synth_cells,117549
che_b,timed_endpoints,75288
che_b,wire_length_um,1.08068e+07
che_c,bench_carriers_per_cycle,1.9999
che_c,bench_latency_cycles,10
che_c,bench_latency_worst_cycles,17
che_c,cell_area_um2,2.09393e+06
che_c,core_area_um2,6.76759e+06
che_c,die_area_um2,6.88675e+06
che_c,excepted_endpoints,22370
che_c,exceptions,8
che_c,hold_slack_ns,0.082106
che_c,max_delays_ns,8
che_c,period_ns,8
che_c,power_mw,159.409
che_c,setup_slack_ns,0.182286
che_c,synth_cells,117140
che_c,timed_endpoints,75300
che_c,wire_length_um,1.08123e+07
