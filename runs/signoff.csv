name,figure,value
rake_part,bench_sample_interval_cycles,13
rake_part,bench_tpc_latency_cycles,12
rake_part,cell_area_um2,811917
rake_part,core_area_um2,2.51565e+06
rake_part,die_area_um2,2.5447e+06
rake_part,excepted_endpoints,0
rake_part,exceptions,2
rake_part,hold_slack_ns,0.079302
rake_part,period_ns,10.016
rake_part,power_mw,24.0656
rake_part,setup_slack_ns,0.620657
rake_part,synth_cells,35518
rake_part,timed_endpoints,29764
rake_part,wire_length_um,2.24125e+06
rake_top,bench_sample_interval_cycles,13
rake_top,bench_tpc_latency_cycles,12
rake_top,cell_area_um2,820874
rake_top,core_area_um2,1.2847e+07
rake_top,die_area_um2,1.29816e+07
rake_top,excepted_endpoints,386
rake_top,exceptions,10
rake_top,hold_slack_ns,0.084075
rake_top,max_delays_ns,50.016
rake_top,period_ns,10.016
rake_top,power_mw,106.567
rake_top,setup_slack_ns,0.408584
rake_top,synth_cells,29079
rake_top,timed_endpoints,30576
rake_top,wire_length_um,4.56655e+06
