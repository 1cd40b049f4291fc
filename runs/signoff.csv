name,figure,value
deposit,bench_cycles,46697
deposit,bench_particles_per_cycle,0.9965
deposit,bench_rated_particles_per_cycle,1
deposit,bench_sparse_particles_per_cycle,0.962
deposit,cell_area_um2,5869.85
deposit,core_area_um2,11869
deposit,die_area_um2,12344.3
deposit,excepted_endpoints,0
deposit,exceptions,2
deposit,hold_slack_ns,0.008083
deposit,period_ns,0.952
deposit,power_mw,33.7926
deposit,setup_slack_ns,0.015066
deposit,synth_cells,28315
deposit,timed_endpoints,18062
deposit,wire_length_um,437929
