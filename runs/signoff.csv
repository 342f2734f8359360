name,figure,value
hallstatt_iso,bench_clean_event_cycles,196
hallstatt_iso,bench_event_cycles,214
hallstatt_iso,bench_latency_cycles,13
hallstatt_iso,cell_area_um2,3439.06
hallstatt_iso,clean_event_cycles,196
hallstatt_iso,core_area_um2,81453.9
hallstatt_iso,die_area_um2,81518.8
hallstatt_iso,excepted_endpoints,0
hallstatt_iso,exceptions,2
hallstatt_iso,hold_slack_ns,0.00924
hallstatt_iso,period_ns,0.892
hallstatt_iso,power_mw,25.7911
hallstatt_iso,setup_slack_ns,0.001555
hallstatt_iso,synth_cells,11832
hallstatt_iso,timed_endpoints,19360
hallstatt_iso,wire_length_um,373833
hallstatt_iso_eco,bench_clean_event_cycles,196
hallstatt_iso_eco,bench_event_cycles,214
hallstatt_iso_eco,bench_latency_cycles,13
hallstatt_iso_eco,cell_area_um2,3450.04
hallstatt_iso_eco,clean_event_cycles,196
hallstatt_iso_eco,core_area_um2,81453.9
hallstatt_iso_eco,die_area_um2,81518.8
hallstatt_iso_eco,excepted_endpoints,0
hallstatt_iso_eco,exceptions,2
hallstatt_iso_eco,hold_slack_ns,0.008112
hallstatt_iso_eco,period_ns,0.892
hallstatt_iso_eco,power_mw,25.838
hallstatt_iso_eco,setup_slack_ns,0.009615
hallstatt_iso_eco,synth_cells,11985
hallstatt_iso_eco,timed_endpoints,19362
hallstatt_iso_eco,wire_length_um,385898
iso_tile,bench_clean_event_cycles,196
iso_tile,bench_event_cycles,214
iso_tile,bench_latency_cycles,13
iso_tile,cell_area_um2,2916.22
iso_tile,core_area_um2,4519.87
iso_tile,die_area_um2,4814.97
iso_tile,excepted_endpoints,0
iso_tile,exceptions,2
iso_tile,hold_slack_ns,0.008869
iso_tile,period_ns,0.892
iso_tile,power_mw,1.42392
iso_tile,setup_slack_ns,0.005363
iso_tile,synth_cells,18330
iso_tile,timed_endpoints,10354
iso_tile,wire_length_um,73736.5
