name,figure,value
acs_port,bench_cycles,10803
acs_port,bench_idle_end_ns,6961.9
acs_port,bench_idle_start_ns,4606.9
acs_port,bench_ingress_gbps,543.2
acs_port,bench_read_burst_gbps,473.6
acs_port,bench_traffic_end_ns,6621.8
acs_port,bench_traffic_start_ns,3796.4
acs_port,cell_area_um2,10459.7
acs_port,core_area_um2,25388.8
acs_port,die_area_um2,26154.7
acs_port,excepted_endpoints,8
acs_port,exceptions,4
acs_port,hold_slack_ns,0.005013
acs_port,max_delays_ns,10.941
acs_port,period_ns,0.941
acs_port,power_mw,72.6064
acs_port,setup_slack_ns,0.001766
acs_port,synth_cells,53065
acs_port,timed_endpoints,57874
acs_port,wire_length_um,573758
acs_port_b0,bench_cycles,10803
acs_port_b0,bench_idle_end_ns,6961.9
acs_port_b0,bench_idle_start_ns,4606.9
acs_port_b0,bench_ingress_gbps,543.2
acs_port_b0,bench_read_burst_gbps,473.6
acs_port_b0,bench_traffic_end_ns,6621.8
acs_port_b0,bench_traffic_start_ns,3796.4
acs_port_b0,cell_area_um2,10588.7
acs_port_b0,cells_moved_pct,0.0420119
acs_port_b0,core_area_um2,25388.8
acs_port_b0,die_area_um2,26154.7
acs_port_b0,excepted_endpoints,8
acs_port_b0,exceptions,4
acs_port_b0,hold_slack_ns,0.005177
acs_port_b0,max_delays_ns,10.941
acs_port_b0,period_ns,0.941
acs_port_b0,power_mw,72.982
acs_port_b0,setup_slack_ns,6.2e-05
acs_port_b0,synth_cells,53065
acs_port_b0,timed_endpoints,57874
acs_port_b0,wire_length_um,574953
acs_port_c0,bench_cycles,10803
acs_port_c0,bench_idle_end_ns,6961.9
acs_port_c0,bench_idle_start_ns,4606.9
acs_port_c0,bench_ingress_gbps,543.2
acs_port_c0,bench_read_burst_gbps,473.6
acs_port_c0,bench_traffic_end_ns,6621.8
acs_port_c0,bench_traffic_start_ns,3796.4
acs_port_c0,cell_area_um2,10655.5
acs_port_c0,cells_moved_pct,0.729432
acs_port_c0,core_area_um2,25388.8
acs_port_c0,die_area_um2,26154.7
acs_port_c0,excepted_endpoints,8
acs_port_c0,exceptions,4
acs_port_c0,hold_slack_ns,0.002271
acs_port_c0,max_delays_ns,10.941
acs_port_c0,period_ns,0.941
acs_port_c0,power_mw,73.0011
acs_port_c0,setup_slack_ns,0.002095
acs_port_c0,synth_cells,52980
acs_port_c0,timed_endpoints,57998
acs_port_c0,wire_length_um,584931
acs_port_d0,bench_cycles,10803
acs_port_d0,bench_idle_end_ns,6961.9
acs_port_d0,bench_idle_start_ns,4606.9
acs_port_d0,bench_ingress_gbps,543.2
acs_port_d0,bench_read_burst_gbps,473.6
acs_port_d0,bench_traffic_end_ns,6621.8
acs_port_d0,bench_traffic_start_ns,3796.4
acs_port_d0,cell_area_um2,10724.5
acs_port_d0,cell_power_mw,40.3783
acs_port_d0,core_area_um2,25388.8
acs_port_d0,die_area_um2,26154.7
acs_port_d0,excepted_endpoints,8
acs_port_d0,exceptions,4
acs_port_d0,hold_slack_ns,0.000521
acs_port_d0,max_delays_ns,10.941
acs_port_d0,period_ns,0.941
acs_port_d0,power_mw,64.3197
acs_port_d0,setup_slack_ns,0.009701
acs_port_d0,synth_cells,53979
acs_port_d0,timed_endpoints,58042
acs_port_d0,wire_length_um,584745
acs_port_g1125,bench_cycles,11111
acs_port_g1125,bench_idle_end_ns,6640.9
acs_port_g1125,bench_idle_start_ns,4420.9
acs_port_g1125,bench_ingress_gbps,575.8
acs_port_g1125,bench_read_burst_gbps,503
acs_port_g1125,bench_traffic_end_ns,6320.3
acs_port_g1125,bench_traffic_start_ns,3656.4
acs_port_g1125,cell_area_um2,10576.8
acs_port_g1125,core_area_um2,25388.8
acs_port_g1125,die_area_um2,26154.7
acs_port_g1125,excepted_endpoints,8
acs_port_g1125,exceptions,4
acs_port_g1125,hold_slack_ns,0.005854
acs_port_g1125,max_delays_ns,10.888
acs_port_g1125,period_ns,0.888
acs_port_g1125,power_mw,76.3062
acs_port_g1125,setup_slack_ns,0.006533
acs_port_g1125,synth_cells,55038
acs_port_g1125,timed_endpoints,57874
acs_port_g1125,wire_length_um,558602
acs_station,bench_cycles,10803
acs_station,bench_idle_end_ns,6961.9
acs_station,bench_idle_start_ns,4606.9
acs_station,bench_ingress_gbps,543.2
acs_station,bench_read_burst_gbps,473.6
acs_station,bench_traffic_end_ns,6621.8
acs_station,bench_traffic_start_ns,3796.4
acs_station,cell_area_um2,2250.35
acs_station,core_area_um2,155705
acs_station,die_area_um2,155725
acs_station,excepted_endpoints,356
acs_station,exceptions,10
acs_station,hold_slack_ns,0.002725
acs_station,max_delays_ns,10.941
acs_station,period_ns,0.941
acs_station,power_mw,338.055
acs_station,setup_slack_ns,0.032455
acs_station,synth_cells,6360
acs_station,timed_endpoints,21478
acs_station,wire_length_um,394413
acs_station_b0,bench_cycles,10803
acs_station_b0,bench_idle_end_ns,6961.9
acs_station_b0,bench_idle_start_ns,4606.9
acs_station_b0,bench_ingress_gbps,543.2
acs_station_b0,bench_read_burst_gbps,473.6
acs_station_b0,bench_traffic_end_ns,6621.8
acs_station_b0,bench_traffic_start_ns,3796.4
acs_station_b0,cell_area_um2,2268.41
acs_station_b0,cells_moved_pct,0.349746
acs_station_b0,core_area_um2,155705
acs_station_b0,die_area_um2,155725
acs_station_b0,excepted_endpoints,356
acs_station_b0,exceptions,10
acs_station_b0,hold_slack_ns,0.000228
acs_station_b0,max_delays_ns,10.941
acs_station_b0,period_ns,0.941
acs_station_b0,power_mw,339.573
acs_station_b0,setup_slack_ns,0.007886
acs_station_b0,synth_cells,6360
acs_station_b0,timed_endpoints,21478
acs_station_b0,wire_length_um,394493
acs_station_c0,bench_cycles,10803
acs_station_c0,bench_idle_end_ns,6961.9
acs_station_c0,bench_idle_start_ns,4606.9
acs_station_c0,bench_ingress_gbps,543.2
acs_station_c0,bench_read_burst_gbps,473.6
acs_station_c0,bench_traffic_end_ns,6621.8
acs_station_c0,bench_traffic_start_ns,3796.4
acs_station_c0,cell_area_um2,2294.66
acs_station_c0,cells_moved_pct,0.00545941
acs_station_c0,core_area_um2,155705
acs_station_c0,die_area_um2,155725
acs_station_c0,excepted_endpoints,356
acs_station_c0,exceptions,10
acs_station_c0,hold_slack_ns,0.001825
acs_station_c0,max_delays_ns,10.941
acs_station_c0,period_ns,0.941
acs_station_c0,power_mw,339.651
acs_station_c0,setup_slack_ns,0.003467
acs_station_c0,synth_cells,6360
acs_station_c0,timed_endpoints,21478
acs_station_c0,wire_length_um,394587
acs_station_c1,bench_cycles,10803
acs_station_c1,bench_idle_end_ns,6961.9
acs_station_c1,bench_idle_start_ns,4606.9
acs_station_c1,bench_ingress_gbps,543.2
acs_station_c1,bench_read_burst_gbps,473.6
acs_station_c1,bench_traffic_end_ns,6621.8
acs_station_c1,bench_traffic_start_ns,3796.4
acs_station_c1,cell_area_um2,2294.66
acs_station_c1,cells_moved_pct,0
acs_station_c1,core_area_um2,155705
acs_station_c1,die_area_um2,155725
acs_station_c1,excepted_endpoints,356
acs_station_c1,exceptions,10
acs_station_c1,hold_slack_ns,0.001825
acs_station_c1,max_delays_ns,10.941
acs_station_c1,period_ns,0.941
acs_station_c1,power_mw,339.651
acs_station_c1,setup_slack_ns,0.003337
acs_station_c1,synth_cells,6457
acs_station_c1,timed_endpoints,21478
acs_station_c1,wire_length_um,394796
acs_station_d0,bench_cycles,10803
acs_station_d0,bench_idle_end_ns,6961.9
acs_station_d0,bench_idle_start_ns,4606.9
acs_station_d0,bench_ingress_gbps,543.2
acs_station_d0,bench_read_burst_gbps,473.6
acs_station_d0,bench_traffic_end_ns,6621.8
acs_station_d0,bench_traffic_start_ns,3796.4
acs_station_d0,cell_area_um2,2595.31
acs_station_d0,cell_power_mw,7.11394
acs_station_d0,core_area_um2,155705
acs_station_d0,die_area_um2,155725
acs_station_d0,excepted_endpoints,356
acs_station_d0,exceptions,10
acs_station_d0,hold_slack_ns,0.00057
acs_station_d0,max_delays_ns,10.941
acs_station_d0,period_ns,0.941
acs_station_d0,power_mw,304.272
acs_station_d0,setup_slack_ns,0.027408
acs_station_d0,synth_cells,6419
acs_station_d0,timed_endpoints,21508
acs_station_d0,wire_length_um,402120
acs_station_g1125,bench_cycles,11111
acs_station_g1125,bench_idle_end_ns,6640.9
acs_station_g1125,bench_idle_start_ns,4420.9
acs_station_g1125,bench_ingress_gbps,575.8
acs_station_g1125,bench_read_burst_gbps,503
acs_station_g1125,bench_traffic_end_ns,6320.3
acs_station_g1125,bench_traffic_start_ns,3656.4
acs_station_g1125,cell_area_um2,2495.21
acs_station_g1125,core_area_um2,155705
acs_station_g1125,die_area_um2,155725
acs_station_g1125,excepted_endpoints,356
acs_station_g1125,exceptions,10
acs_station_g1125,hold_slack_ns,0.003601
acs_station_g1125,max_delays_ns,10.888
acs_station_g1125,period_ns,0.888
acs_station_g1125,power_mw,355.797
acs_station_g1125,setup_slack_ns,0.007594
acs_station_g1125,synth_cells,6409
acs_station_g1125,timed_endpoints,21478
acs_station_g1125,wire_length_um,405380
