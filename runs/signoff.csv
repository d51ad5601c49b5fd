name,figure,value
iex,bench_dependent_adds_per_cycle,1
iex,bench_issue_to_result_cycles,7
iex,bench_ops_per_lane_cycle,1
iex,cell_area_um2,12649.6
iex,core_area_um2,22104
iex,die_area_um2,23433.5
iex,excepted_endpoints,3776
iex,exceptions,22
iex,hold_slack_ns,0.007679
iex,logic_power_mw,25.1525
iex,max_delays_ns,5.851
iex,period_ns,0.851
iex,power_mw,92.9783
iex,setup_slack_ns,0.007423
iex,synth_cells,69916
iex,timed_endpoints,39724
iex,wire_length_um,1.03512e+06
