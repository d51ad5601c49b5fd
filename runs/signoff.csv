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
iex_1250,bench_dependent_adds_per_cycle,1
iex_1250,bench_issue_to_result_cycles,7
iex_1250,bench_ops_per_lane_cycle,1
iex_1250,cell_area_um2,12793.9
iex_1250,core_area_um2,22104
iex_1250,die_area_um2,23433.5
iex_1250,excepted_endpoints,3780
iex_1250,exceptions,22
iex_1250,hold_slack_ns,0.007352
iex_1250,logic_power_mw,26.6122
iex_1250,max_delays_ns,5.8
iex_1250,period_ns,0.8
iex_1250,power_mw,96.706
iex_1250,setup_slack_ns,0.009189
iex_1250,synth_cells,71405
iex_1250,timed_endpoints,39728
iex_1250,wire_length_um,1.04724e+06
iex_rev1,bench_dependent_adds_per_cycle,1
iex_rev1,bench_issue_to_result_cycles,7
iex_rev1,bench_ops_per_lane_cycle,1
iex_rev1,cell_area_um2,12693.1
iex_rev1,core_area_um2,22104
iex_rev1,die_area_um2,23433.5
iex_rev1,excepted_endpoints,3780
iex_rev1,exceptions,22
iex_rev1,hold_slack_ns,0.007011
iex_rev1,logic_power_mw,25.1275
iex_rev1,max_delays_ns,5.851
iex_rev1,period_ns,0.851
iex_rev1,power_mw,92.9458
iex_rev1,setup_slack_ns,0.012515
iex_rev1,synth_cells,70742
iex_rev1,timed_endpoints,39728
iex_rev1,wire_length_um,1.04779e+06
