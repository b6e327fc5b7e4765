name,figure,value
rake_part,bench_sample_interval_cycles,13
rake_part,bench_tpc_latency_cycles,11
rake_part,cell_area_um2,801257
rake_part,core_area_um2,2.51565e+06
rake_part,die_area_um2,2.5447e+06
rake_part,excepted_endpoints,0
rake_part,exceptions,2
rake_part,hold_slack_ns,0.001652
rake_part,period_ns,10.016
rake_part,power_mw,23.8722
rake_part,setup_slack_ns,0.22888
rake_part,synth_cells,35474
rake_part,timed_endpoints,29764
rake_part,wire_length_um,2.21302e+06
