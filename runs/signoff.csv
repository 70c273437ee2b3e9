name,figure,value
rigaudon_vre,bench_cycles,17749
rigaudon_vre,bench_samples_per_cycle,1.99
rigaudon_vre,cell_area_um2,8423.06
rigaudon_vre,core_area_um2,57485.1
rigaudon_vre,die_area_um2,59604
rigaudon_vre,excepted_endpoints,20
rigaudon_vre,exceptions,8
rigaudon_vre,hold_slack_ns,0.001399
rigaudon_vre,max_delays_ns,0.938
rigaudon_vre,period_ns,0.938
rigaudon_vre,power_mw,84.7047
rigaudon_vre,setup_slack_ns,0.008391
rigaudon_vre,synth_cells,50863
rigaudon_vre,timed_endpoints,41387
rigaudon_vre,wire_length_um,437910
