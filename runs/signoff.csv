name,figure,value
rdo_lane,bench_cycles,6864
rdo_lane,bench_cycles_per_cu,458
rdo_lane,bench_drain_cycles,60
rdo_lane,cell_area_um2,10354.3
rdo_lane,core_area_um2,23851
rdo_lane,die_area_um2,24536
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.006036
rdo_lane,period_ns,0.909
rdo_lane,power_mw,56.1475
rdo_lane,setup_slack_ns,0.001993
rdo_lane,synth_cells,68550
rdo_lane,timed_endpoints,41370
rdo_lane,wire_length_um,413841
