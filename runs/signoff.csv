name,figure,value
dm_cluster,bench_levels_per_cycle,16
dm_cluster,cell_area_um2,4164.18
dm_cluster,core_area_um2,7826.84
dm_cluster,die_area_um2,8214.2
dm_cluster,excepted_endpoints,0
dm_cluster,exceptions,2
dm_cluster,hold_slack_ns,0.010898
dm_cluster,period_ns,1.111
dm_cluster,power_mw,22.7645
dm_cluster,setup_slack_ns,0.007311
dm_cluster,synth_cells,30127
dm_cluster,timed_endpoints,8924
dm_cluster,wire_length_um,130926
dm_cluster_1ghz,bench_levels_per_cycle,16
dm_cluster_1ghz,cell_area_um2,4312.78
dm_cluster_1ghz,core_area_um2,7826.84
dm_cluster_1ghz,die_area_um2,8214.2
dm_cluster_1ghz,excepted_endpoints,0
dm_cluster_1ghz,exceptions,2
dm_cluster_1ghz,hold_slack_ns,0.008792
dm_cluster_1ghz,period_ns,1
dm_cluster_1ghz,power_mw,25.2189
dm_cluster_1ghz,setup_slack_ns,0.025908
dm_cluster_1ghz,synth_cells,30127
dm_cluster_1ghz,timed_endpoints,8924
dm_cluster_1ghz,wire_length_um,131915
dm_cluster_1ghz_revb,bench_levels_per_cycle,16
dm_cluster_1ghz_revb,cell_area_um2,4318.06
dm_cluster_1ghz_revb,core_area_um2,7826.84
dm_cluster_1ghz_revb,die_area_um2,8214.2
dm_cluster_1ghz_revb,eco_cells_changed,80
dm_cluster_1ghz_revb,excepted_endpoints,0
dm_cluster_1ghz_revb,exceptions,2
dm_cluster_1ghz_revb,hold_slack_ns,0.008951
dm_cluster_1ghz_revb,period_ns,1
dm_cluster_1ghz_revb,power_mw,25.2548
dm_cluster_1ghz_revb,setup_slack_ns,0.02444
dm_cluster_1ghz_revb,synth_cells,30315
dm_cluster_1ghz_revb,timed_endpoints,8924
dm_cluster_1ghz_revb,wire_length_um,132551
dm_cluster_revb,bench_levels_per_cycle,16
dm_cluster_revb,cell_area_um2,4169.46
dm_cluster_revb,core_area_um2,7826.84
dm_cluster_revb,die_area_um2,8214.2
dm_cluster_revb,eco_cells_changed,80
dm_cluster_revb,excepted_endpoints,0
dm_cluster_revb,exceptions,2
dm_cluster_revb,hold_slack_ns,0.010876
dm_cluster_revb,period_ns,1.111
dm_cluster_revb,power_mw,22.8066
dm_cluster_revb,setup_slack_ns,0.007158
dm_cluster_revb,synth_cells,30315
dm_cluster_revb,timed_endpoints,8924
dm_cluster_revb,wire_length_um,131569
dm_hub,bench_levels_per_cycle,16
dm_hub,bench_workload_from_ns,406.071
dm_hub,bench_workload_to_ns,974.903
dm_hub,cell_area_um2,3440.95
dm_hub,core_area_um2,7881.18
dm_hub,die_area_um2,8269.35
dm_hub,excepted_endpoints,0
dm_hub,exceptions,2
dm_hub,hold_slack_ns,0.007524
dm_hub,period_ns,1.111
dm_hub,power_mw,45.7832
dm_hub,setup_slack_ns,0.13471
dm_hub,synth_cells,16389
dm_hub,timed_endpoints,21122
dm_hub,wire_length_um,95580
dm_hub_1ghz,bench_levels_per_cycle,16
dm_hub_1ghz,bench_workload_from_ns,365.5
dm_hub_1ghz,bench_workload_to_ns,877.5
dm_hub_1ghz,cell_area_um2,3434.36
dm_hub_1ghz,core_area_um2,7881.18
dm_hub_1ghz,die_area_um2,8269.35
dm_hub_1ghz,excepted_endpoints,0
dm_hub_1ghz,exceptions,2
dm_hub_1ghz,hold_slack_ns,0.011091
dm_hub_1ghz,period_ns,1
dm_hub_1ghz,power_mw,50.6547
dm_hub_1ghz,setup_slack_ns,0.081901
dm_hub_1ghz,synth_cells,16389
dm_hub_1ghz,timed_endpoints,21122
dm_hub_1ghz,wire_length_um,96675.1
dm_hub_1ghz_round,bench_levels_per_cycle,16
dm_hub_1ghz_round,bench_workload_from_ns,365.5
dm_hub_1ghz_round,bench_workload_to_ns,877.5
dm_hub_1ghz_round,cell_area_um2,3434.36
dm_hub_1ghz_round,core_area_um2,7881.18
dm_hub_1ghz_round,die_area_um2,8269.35
dm_hub_1ghz_round,excepted_endpoints,0
dm_hub_1ghz_round,exceptions,2
dm_hub_1ghz_round,hold_slack_ns,0.011076
dm_hub_1ghz_round,period_ns,1
dm_hub_1ghz_round,power_mw,50.6736
dm_hub_1ghz_round,setup_slack_ns,0.017625
dm_hub_1ghz_round,synth_cells,16355
dm_hub_1ghz_round,timed_endpoints,21122
dm_hub_1ghz_round,wire_length_um,99452.3
dm_hub_round,bench_levels_per_cycle,16
dm_hub_round,bench_workload_from_ns,406.071
dm_hub_round,bench_workload_to_ns,974.903
dm_hub_round,cell_area_um2,3440.95
dm_hub_round,core_area_um2,7881.18
dm_hub_round,die_area_um2,8269.35
dm_hub_round,excepted_endpoints,0
dm_hub_round,exceptions,2
dm_hub_round,hold_slack_ns,0.007679
dm_hub_round,period_ns,1.111
dm_hub_round,power_mw,45.8008
dm_hub_round,setup_slack_ns,0.069546
dm_hub_round,synth_cells,16355
dm_hub_round,timed_endpoints,21122
dm_hub_round,wire_length_um,98396.6
rowan_dm,bench_levels_per_cycle,16
rowan_dm,cell_area_um2,1417.21
rowan_dm,core_area_um2,78616.9
rowan_dm,die_area_um2,80023.2
rowan_dm,excepted_endpoints,564
rowan_dm,exceptions,18
rowan_dm,hold_slack_ns,0.011302
rowan_dm,max_delays_ns,1.111
rowan_dm,period_ns,1.111
rowan_dm,power_mw,139.725
rowan_dm,setup_slack_ns,0.201645
rowan_dm,synth_cells,8330
rowan_dm,timed_endpoints,7516
rowan_dm,wire_length_um,166851
rowan_dm_1ghz,bench_levels_per_cycle,16
rowan_dm_1ghz,cell_area_um2,1612.69
rowan_dm_1ghz,core_area_um2,78616.9
rowan_dm_1ghz,die_area_um2,80023.2
rowan_dm_1ghz,excepted_endpoints,564
rowan_dm_1ghz,exceptions,18
rowan_dm_1ghz,hold_slack_ns,0.012018
rowan_dm_1ghz,max_delays_ns,1
rowan_dm_1ghz,period_ns,1
rowan_dm_1ghz,power_mw,154.958
rowan_dm_1ghz,setup_slack_ns,0.051961
rowan_dm_1ghz,synth_cells,8330
rowan_dm_1ghz,timed_endpoints,7516
rowan_dm_1ghz,wire_length_um,171822
rowan_dm_1ghz_revb,bench_levels_per_cycle,16
rowan_dm_1ghz_revb,cell_area_um2,1612.69
rowan_dm_1ghz_revb,core_area_um2,78616.9
rowan_dm_1ghz_revb,die_area_um2,80023.2
rowan_dm_1ghz_revb,excepted_endpoints,564
rowan_dm_1ghz_revb,exceptions,18
rowan_dm_1ghz_revb,hold_slack_ns,0.012018
rowan_dm_1ghz_revb,max_delays_ns,1
rowan_dm_1ghz_revb,period_ns,1
rowan_dm_1ghz_revb,power_mw,155.102
rowan_dm_1ghz_revb,setup_slack_ns,0.051961
rowan_dm_1ghz_revb,synth_cells,8330
rowan_dm_1ghz_revb,timed_endpoints,7516
rowan_dm_1ghz_revb,wire_length_um,171822
rowan_dm_1ghz_revb_round,bench_levels_per_cycle,16
rowan_dm_1ghz_revb_round,cell_area_um2,1612.69
rowan_dm_1ghz_revb_round,core_area_um2,78616.9
rowan_dm_1ghz_revb_round,die_area_um2,80023.2
rowan_dm_1ghz_revb_round,excepted_endpoints,564
rowan_dm_1ghz_revb_round,exceptions,18
rowan_dm_1ghz_revb_round,hold_slack_ns,0.012017
rowan_dm_1ghz_revb_round,max_delays_ns,1
rowan_dm_1ghz_revb_round,period_ns,1
rowan_dm_1ghz_revb_round,power_mw,155.117
rowan_dm_1ghz_revb_round,setup_slack_ns,0.051961
rowan_dm_1ghz_revb_round,synth_cells,8374
rowan_dm_1ghz_revb_round,timed_endpoints,7516
rowan_dm_1ghz_revb_round,wire_length_um,171846
rowan_dm_1ghz_round,bench_levels_per_cycle,16
rowan_dm_1ghz_round,cell_area_um2,1612.69
rowan_dm_1ghz_round,core_area_um2,78616.9
rowan_dm_1ghz_round,die_area_um2,80023.2
rowan_dm_1ghz_round,excepted_endpoints,564
rowan_dm_1ghz_round,exceptions,18
rowan_dm_1ghz_round,hold_slack_ns,0.012017
rowan_dm_1ghz_round,max_delays_ns,1
rowan_dm_1ghz_round,period_ns,1
rowan_dm_1ghz_round,power_mw,154.973
rowan_dm_1ghz_round,setup_slack_ns,0.051961
rowan_dm_1ghz_round,synth_cells,8374
rowan_dm_1ghz_round,timed_endpoints,7516
rowan_dm_1ghz_round,wire_length_um,171846
rowan_dm_revb,bench_levels_per_cycle,16
rowan_dm_revb,cell_area_um2,1417.21
rowan_dm_revb,core_area_um2,78616.9
rowan_dm_revb,die_area_um2,80023.2
rowan_dm_revb,excepted_endpoints,564
rowan_dm_revb,exceptions,18
rowan_dm_revb,hold_slack_ns,0.011302
rowan_dm_revb,max_delays_ns,1.111
rowan_dm_revb,period_ns,1.111
rowan_dm_revb,power_mw,139.894
rowan_dm_revb,setup_slack_ns,0.201645
rowan_dm_revb,synth_cells,8330
rowan_dm_revb,timed_endpoints,7516
rowan_dm_revb,wire_length_um,166851
rowan_dm_revb_round,bench_levels_per_cycle,16
rowan_dm_revb_round,cell_area_um2,1417.21
rowan_dm_revb_round,core_area_um2,78616.9
rowan_dm_revb_round,die_area_um2,80023.2
rowan_dm_revb_round,excepted_endpoints,564
rowan_dm_revb_round,exceptions,18
rowan_dm_revb_round,hold_slack_ns,0.011302
rowan_dm_revb_round,max_delays_ns,1.111
rowan_dm_revb_round,period_ns,1.111
rowan_dm_revb_round,power_mw,139.91
rowan_dm_revb_round,setup_slack_ns,0.20161
rowan_dm_revb_round,synth_cells,8374
rowan_dm_revb_round,timed_endpoints,7516
rowan_dm_revb_round,wire_length_um,166860
rowan_dm_round,bench_levels_per_cycle,16
rowan_dm_round,cell_area_um2,1417.21
rowan_dm_round,core_area_um2,78616.9
rowan_dm_round,die_area_um2,80023.2
rowan_dm_round,excepted_endpoints,564
rowan_dm_round,exceptions,18
rowan_dm_round,hold_slack_ns,0.011302
rowan_dm_round,max_delays_ns,1.111
rowan_dm_round,period_ns,1.111
rowan_dm_round,power_mw,139.741
rowan_dm_round,setup_slack_ns,0.20161
rowan_dm_round,synth_cells,8374
rowan_dm_round,timed_endpoints,7516
rowan_dm_round,wire_length_um,166860
