name,figure,value
rigaudon_vre,bench_cycles,17749
rigaudon_vre,bench_samples_per_cycle,1.99
rigaudon_vre,cell_area_um2,8463.89
rigaudon_vre,core_area_um2,57485.1
rigaudon_vre,die_area_um2,59604
rigaudon_vre,excepted_endpoints,28
rigaudon_vre,exceptions,7
rigaudon_vre,hold_slack_ns,0.001969
rigaudon_vre,max_delays_ns,0.938
rigaudon_vre,period_ns,0.938
rigaudon_vre,power_mw,84.8362
rigaudon_vre,setup_slack_ns,0.008728
rigaudon_vre,synth_cells,51505
rigaudon_vre,timed_endpoints,41984
rigaudon_vre,wire_length_um,443707
rigaudon_vre-counters,bench_cycles,17749
rigaudon_vre-counters,bench_samples_per_cycle,1.99
rigaudon_vre-counters,cell_area_um2,8577.59
rigaudon_vre-counters,core_area_um2,57485.1
rigaudon_vre-counters,die_area_um2,59604
rigaudon_vre-counters,excepted_endpoints,20
rigaudon_vre-counters,exceptions,8
rigaudon_vre-counters,hold_slack_ns,0.008474
rigaudon_vre-counters,max_delays_ns,0.938
rigaudon_vre-counters,period_ns,0.938
rigaudon_vre-counters,power_mw,84.8085
rigaudon_vre-counters,setup_slack_ns,0.006184
rigaudon_vre-counters,synth_cells,51613
rigaudon_vre-counters,timed_endpoints,41715
rigaudon_vre-counters,wire_length_um,452310
rigaudon_vre-eco,bench_cycles,17749
rigaudon_vre-eco,bench_samples_per_cycle,1.99
rigaudon_vre-eco,cell_area_um2,8465.79
rigaudon_vre-eco,core_area_um2,57485.1
rigaudon_vre-eco,die_area_um2,59604
rigaudon_vre-eco,excepted_endpoints,28
rigaudon_vre-eco,exceptions,7
rigaudon_vre-eco,hold_slack_ns,0.00967
rigaudon_vre-eco,max_delays_ns,0.938
rigaudon_vre-eco,period_ns,0.938
rigaudon_vre-eco,power_mw,84.8431
rigaudon_vre-eco,setup_slack_ns,0.003404
rigaudon_vre-eco,synth_cells,51505
rigaudon_vre-eco,timed_endpoints,41984
rigaudon_vre-eco,wire_length_um,443753
