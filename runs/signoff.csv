name,figure,value
iex,bench_dependent_adds_per_cycle,1
iex,bench_issue_to_result_cycles,7
iex,bench_ops_per_lane_cycle,1
iex,cell_area_um2,12921.5
iex,core_area_um2,22104
iex,die_area_um2,23433.5
iex,excepted_endpoints,3776
iex,exceptions,22
iex,hold_slack_ns,0.009549
iex,max_delays_ns,5.851
iex,period_ns,0.851
iex,power_mw,96.0169
iex,setup_slack_ns,0.02829
iex,synth_cells,70469
iex,timed_endpoints,39704
iex,wire_length_um,1.00721e+06
