name,figure,value
dm_cluster,bench_levels_per_cycle,16
dm_cluster,cell_area_um2,4096.06
dm_cluster,core_area_um2,7826.84
dm_cluster,die_area_um2,8214.2
dm_cluster,excepted_endpoints,0
dm_cluster,exceptions,2
dm_cluster,hold_slack_ns,0.011034
dm_cluster,period_ns,1.111
dm_cluster,power_mw,22.6419
dm_cluster,setup_slack_ns,0.030488
dm_cluster,synth_cells,29978
dm_cluster,timed_endpoints,8846
dm_cluster,wire_length_um,131699
dm_cluster_1ghz,bench_levels_per_cycle,16
dm_cluster_1ghz,cell_area_um2,4290.14
dm_cluster_1ghz,core_area_um2,7826.84
dm_cluster_1ghz,die_area_um2,8214.2
dm_cluster_1ghz,excepted_endpoints,0
dm_cluster_1ghz,exceptions,2
dm_cluster_1ghz,hold_slack_ns,0.012702
dm_cluster_1ghz,period_ns,1
dm_cluster_1ghz,power_mw,25.0518
dm_cluster_1ghz,setup_slack_ns,0.028644
dm_cluster_1ghz,synth_cells,29978
dm_cluster_1ghz,timed_endpoints,8846
dm_cluster_1ghz,wire_length_um,135046
dm_cluster_1ghz_revb,bench_levels_per_cycle,16
dm_cluster_1ghz_revb,cell_area_um2,4294.8
dm_cluster_1ghz_revb,core_area_um2,7826.84
dm_cluster_1ghz_revb,die_area_um2,8214.2
dm_cluster_1ghz_revb,eco_cells_changed,80
dm_cluster_1ghz_revb,excepted_endpoints,0
dm_cluster_1ghz_revb,exceptions,2
dm_cluster_1ghz_revb,hold_slack_ns,0.012169
dm_cluster_1ghz_revb,period_ns,1
dm_cluster_1ghz_revb,power_mw,25.088
dm_cluster_1ghz_revb,setup_slack_ns,0.020065
dm_cluster_1ghz_revb,synth_cells,30343
dm_cluster_1ghz_revb,timed_endpoints,8846
dm_cluster_1ghz_revb,wire_length_um,135333
dm_cluster_revb,bench_levels_per_cycle,16
dm_cluster_revb,cell_area_um2,4100.73
dm_cluster_revb,core_area_um2,7826.84
dm_cluster_revb,die_area_um2,8214.2
dm_cluster_revb,eco_cells_changed,80
dm_cluster_revb,excepted_endpoints,0
dm_cluster_revb,exceptions,2
dm_cluster_revb,hold_slack_ns,0.010738
dm_cluster_revb,period_ns,1.111
dm_cluster_revb,power_mw,22.6824
dm_cluster_revb,setup_slack_ns,0.030457
dm_cluster_revb,synth_cells,30343
dm_cluster_revb,timed_endpoints,8846
dm_cluster_revb,wire_length_um,132034
dm_hub,bench_levels_per_cycle,16
dm_hub,bench_workload_from_ns,406.071
dm_hub,bench_workload_to_ns,974.903
dm_hub,cell_area_um2,3339.64
dm_hub,core_area_um2,7881.18
dm_hub,die_area_um2,8269.35
dm_hub,excepted_endpoints,0
dm_hub,exceptions,2
dm_hub,hold_slack_ns,0.008433
dm_hub,period_ns,1.111
dm_hub,power_mw,45.7101
dm_hub,setup_slack_ns,0.125545
dm_hub,synth_cells,16389
dm_hub,timed_endpoints,21058
dm_hub,wire_length_um,94246.9
dm_hub_1ghz,bench_levels_per_cycle,16
dm_hub_1ghz,bench_workload_from_ns,365.5
dm_hub_1ghz,bench_workload_to_ns,877.5
dm_hub_1ghz,cell_area_um2,3354.42
dm_hub_1ghz,core_area_um2,7881.18
dm_hub_1ghz,die_area_um2,8269.35
dm_hub_1ghz,excepted_endpoints,0
dm_hub_1ghz,exceptions,2
dm_hub_1ghz,hold_slack_ns,0.010834
dm_hub_1ghz,period_ns,1
dm_hub_1ghz,power_mw,50.7832
dm_hub_1ghz,setup_slack_ns,0.088986
dm_hub_1ghz,synth_cells,16389
dm_hub_1ghz,timed_endpoints,21058
dm_hub_1ghz,wire_length_um,95507.4
rowan_dm,bench_levels_per_cycle,16
rowan_dm,cell_area_um2,1560.82
rowan_dm,core_area_um2,78616.9
rowan_dm,die_area_um2,80023.2
rowan_dm,excepted_endpoints,564
rowan_dm,exceptions,18
rowan_dm,hold_slack_ns,0.012288
rowan_dm,max_delays_ns,1.111
rowan_dm,period_ns,1.111
rowan_dm,power_mw,139.258
rowan_dm,setup_slack_ns,0.142371
rowan_dm,synth_cells,8324
rowan_dm,timed_endpoints,7440
rowan_dm,wire_length_um,169176
rowan_dm_1ghz,bench_levels_per_cycle,16
rowan_dm_1ghz,cell_area_um2,1596.8
rowan_dm_1ghz,core_area_um2,78616.9
rowan_dm_1ghz,die_area_um2,80023.2
rowan_dm_1ghz,excepted_endpoints,564
rowan_dm_1ghz,exceptions,18
rowan_dm_1ghz,hold_slack_ns,0.010009
rowan_dm_1ghz,max_delays_ns,1
rowan_dm_1ghz,period_ns,1
rowan_dm_1ghz,power_mw,154.315
rowan_dm_1ghz,setup_slack_ns,0.0518
rowan_dm_1ghz,synth_cells,8324
rowan_dm_1ghz,timed_endpoints,7440
rowan_dm_1ghz,wire_length_um,172444
rowan_dm_1ghz_revb,bench_levels_per_cycle,16
rowan_dm_1ghz_revb,cell_area_um2,1596.8
rowan_dm_1ghz_revb,core_area_um2,78616.9
rowan_dm_1ghz_revb,die_area_um2,80023.2
rowan_dm_1ghz_revb,excepted_endpoints,564
rowan_dm_1ghz_revb,exceptions,18
rowan_dm_1ghz_revb,hold_slack_ns,0.010009
rowan_dm_1ghz_revb,max_delays_ns,1
rowan_dm_1ghz_revb,period_ns,1
rowan_dm_1ghz_revb,power_mw,154.46
rowan_dm_1ghz_revb,setup_slack_ns,0.0518
rowan_dm_1ghz_revb,synth_cells,8324
rowan_dm_1ghz_revb,timed_endpoints,7440
rowan_dm_1ghz_revb,wire_length_um,172444
rowan_dm_revb,bench_levels_per_cycle,16
rowan_dm_revb,cell_area_um2,1560.82
rowan_dm_revb,core_area_um2,78616.9
rowan_dm_revb,die_area_um2,80023.2
rowan_dm_revb,excepted_endpoints,564
rowan_dm_revb,exceptions,18
rowan_dm_revb,hold_slack_ns,0.012288
rowan_dm_revb,max_delays_ns,1.111
rowan_dm_revb,period_ns,1.111
rowan_dm_revb,power_mw,139.42
rowan_dm_revb,setup_slack_ns,0.142371
rowan_dm_revb,synth_cells,8324
rowan_dm_revb,timed_endpoints,7440
rowan_dm_revb,wire_length_um,169176
