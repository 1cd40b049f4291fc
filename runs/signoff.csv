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
greywacke,bench_cycles,46697
greywacke,bench_particles_per_cycle,0.9965
greywacke,bench_rated_particles_per_cycle,1
greywacke,bench_sparse_particles_per_cycle,0.962
greywacke,cell_area_um2,9474.29
greywacke,core_area_um2,91550.4
greywacke,die_area_um2,92889.5
greywacke,die_aspect,1.49892
greywacke,excepted_endpoints,3903
greywacke,exceptions,7
greywacke,hold_slack_ns,0.00533
greywacke,max_delays_ns,36.166
greywacke,period_ns,0.952
greywacke,power_mw,155.51
greywacke,setup_slack_ns,0.009967
greywacke,synth_cells,30208
greywacke,throughput_ratio,0.9965
greywacke,timed_endpoints,43969
greywacke,wire_length_um,1.08996e+06
greywacke-eco1,bench_cycles,46697
greywacke-eco1,bench_particles_per_cycle,0.9965
greywacke-eco1,bench_rated_particles_per_cycle,1
greywacke-eco1,bench_sparse_particles_per_cycle,0.962
greywacke-eco1,cell_area_um2,9475.61
greywacke-eco1,core_area_um2,91550.4
greywacke-eco1,die_area_um2,92889.5
greywacke-eco1,die_aspect,1.49892
greywacke-eco1,excepted_endpoints,3903
greywacke-eco1,exceptions,7
greywacke-eco1,hold_slack_ns,0.005819
greywacke-eco1,max_delays_ns,36.166
greywacke-eco1,period_ns,0.952
greywacke-eco1,power_mw,155.511
greywacke-eco1,setup_slack_ns,0.009302
greywacke-eco1,synth_cells,30036
greywacke-eco1,throughput_ratio,0.9965
greywacke-eco1,timed_endpoints,43977
greywacke-eco1,wire_length_um,1.09022e+06
greywacke-eco2,bench_cycles,46697
greywacke-eco2,bench_particles_per_cycle,0.9965
greywacke-eco2,bench_rated_particles_per_cycle,1
greywacke-eco2,bench_sparse_particles_per_cycle,0.962
greywacke-eco2,cell_area_um2,9475.72
greywacke-eco2,core_area_um2,91550.4
greywacke-eco2,die_area_um2,92889.5
greywacke-eco2,die_aspect,1.49892
greywacke-eco2,excepted_endpoints,3903
greywacke-eco2,exceptions,7
greywacke-eco2,hold_slack_ns,0.002551
greywacke-eco2,max_delays_ns,36.166
greywacke-eco2,period_ns,0.952
greywacke-eco2,power_mw,155.511
greywacke-eco2,setup_slack_ns,0.009302
greywacke-eco2,synth_cells,30144
greywacke-eco2,throughput_ratio,0.9965
greywacke-eco2,timed_endpoints,43977
greywacke-eco2,wire_length_um,1.09026e+06
greywacke-eco3,bench_cycles,46697
greywacke-eco3,bench_particles_per_cycle,0.9965
greywacke-eco3,bench_rated_particles_per_cycle,1
greywacke-eco3,bench_sparse_particles_per_cycle,0.962
greywacke-eco3,cell_area_um2,9475.8
greywacke-eco3,core_area_um2,91550.4
greywacke-eco3,die_area_um2,92889.5
greywacke-eco3,die_aspect,1.49892
greywacke-eco3,excepted_endpoints,3903
greywacke-eco3,exceptions,7
greywacke-eco3,hold_slack_ns,0.002558
greywacke-eco3,max_delays_ns,36.166
greywacke-eco3,period_ns,0.952
greywacke-eco3,power_mw,155.511
greywacke-eco3,setup_slack_ns,0.009302
greywacke-eco3,synth_cells,30334
greywacke-eco3,throughput_ratio,0.9965
greywacke-eco3,timed_endpoints,43977
greywacke-eco3,wire_length_um,1.09025e+06
greywacke-eco4,bench_cycles,46697
greywacke-eco4,bench_particles_per_cycle,0.9965
greywacke-eco4,bench_rated_particles_per_cycle,1
greywacke-eco4,bench_sparse_particles_per_cycle,0.962
greywacke-eco4,cell_area_um2,9476.4
greywacke-eco4,core_area_um2,91550.4
greywacke-eco4,die_area_um2,92889.5
greywacke-eco4,die_aspect,1.49892
greywacke-eco4,excepted_endpoints,3907
greywacke-eco4,exceptions,7
greywacke-eco4,hold_slack_ns,0.002554
greywacke-eco4,max_delays_ns,36.166
greywacke-eco4,period_ns,0.952
greywacke-eco4,power_mw,155.512
greywacke-eco4,setup_slack_ns,0.010094
greywacke-eco4,synth_cells,30226
greywacke-eco4,throughput_ratio,0.9965
greywacke-eco4,timed_endpoints,43982
greywacke-eco4,wire_length_um,1.0904e+06
greywacke-eco5,bench_cycles,46697
greywacke-eco5,bench_particles_per_cycle,0.9965
greywacke-eco5,bench_rated_particles_per_cycle,1
greywacke-eco5,bench_sparse_particles_per_cycle,0.962
greywacke-eco5,cell_area_um2,9485.97
greywacke-eco5,core_area_um2,91550.4
greywacke-eco5,die_area_um2,92889.5
greywacke-eco5,die_aspect,1.49892
greywacke-eco5,excepted_endpoints,3907
greywacke-eco5,exceptions,7
greywacke-eco5,hold_slack_ns,0.001361
greywacke-eco5,max_delays_ns,36.166
greywacke-eco5,period_ns,0.952
greywacke-eco5,power_mw,155.537
greywacke-eco5,setup_slack_ns,0.012251
greywacke-eco5,synth_cells,30226
greywacke-eco5,throughput_ratio,0.9965
greywacke-eco5,timed_endpoints,43982
greywacke-eco5,wire_length_um,1.09078e+06
