name,figure,value
penkridge_cfr,bench_latency_cycles,1364
penkridge_cfr,bench_pick_cycles,22
penkridge_cfr,bench_window_cycles,448
penkridge_cfr,cell_area_um2,12390.1
penkridge_cfr,core_area_um2,28422.5
penkridge_cfr,die_area_um2,29932
penkridge_cfr,die_aspect,1.50108
penkridge_cfr,excepted_endpoints,0
penkridge_cfr,exceptions,2
penkridge_cfr,hold_slack_ns,0.009102
penkridge_cfr,period_ns,1.1626
penkridge_cfr,power_mw,62.3845
penkridge_cfr,setup_slack_ns,0.047787
penkridge_cfr,synth_cells,70325
penkridge_cfr,timed_endpoints,59752
penkridge_cfr,wire_length_um,558818
penkridge_cfr_13,bench_latency_cycles,1364
penkridge_cfr_13,bench_pick_cycles,22
penkridge_cfr_13,bench_window_cycles,448
penkridge_cfr_13,cell_area_um2,12609.2
penkridge_cfr_13,core_area_um2,28422.5
penkridge_cfr_13,die_area_um2,29932
penkridge_cfr_13,die_aspect,1.50108
penkridge_cfr_13,excepted_endpoints,0
penkridge_cfr_13,exceptions,2
penkridge_cfr_13,hold_slack_ns,0.009575
penkridge_cfr_13,period_ns,1.1626
penkridge_cfr_13,power_mw,39.6775
penkridge_cfr_13,setup_slack_ns,0.051834
penkridge_cfr_13,synth_cells,70478
penkridge_cfr_13,timed_endpoints,59778
penkridge_cfr_13,wire_length_um,573376
penkridge_cfr_14,bench_latency_cycles,1364
penkridge_cfr_14,bench_pick_cycles,22
penkridge_cfr_14,bench_window_cycles,448
penkridge_cfr_14,cell_area_um2,12609.2
penkridge_cfr_14,core_area_um2,28422.5
penkridge_cfr_14,die_area_um2,29932
penkridge_cfr_14,die_aspect,1.50108
penkridge_cfr_14,excepted_endpoints,0
penkridge_cfr_14,exceptions,2
penkridge_cfr_14,hold_slack_ns,0.009575
penkridge_cfr_14,period_ns,1.1626
penkridge_cfr_14,power_mw,39.6949
penkridge_cfr_14,setup_slack_ns,0.051834
penkridge_cfr_14,synth_cells,70549
penkridge_cfr_14,timed_endpoints,59778
penkridge_cfr_14,wire_length_um,574407
penkridge_cfr_15,bench_latency_cycles,1364
penkridge_cfr_15,bench_pick_cycles,22
penkridge_cfr_15,bench_window_cycles,448
penkridge_cfr_15,cell_area_um2,10678.3
penkridge_cfr_15,core_area_um2,24751
penkridge_cfr_15,die_area_um2,26161
penkridge_cfr_15,die_aspect,1.50075
penkridge_cfr_15,excepted_endpoints,0
penkridge_cfr_15,exceptions,2
penkridge_cfr_15,hold_slack_ns,0.009921
penkridge_cfr_15,period_ns,1.1626
penkridge_cfr_15,power_mw,39.7089
penkridge_cfr_15,setup_slack_ns,0.053729
penkridge_cfr_15,synth_cells,60807
penkridge_cfr_15,timed_endpoints,52850
penkridge_cfr_15,wire_length_um,431084
penkridge_cfr_16,bench_latency_cycles,1364
penkridge_cfr_16,bench_pick_cycles,22
penkridge_cfr_16,bench_window_cycles,448
penkridge_cfr_16,cell_area_um2,10767.8
penkridge_cfr_16,core_area_um2,24751
penkridge_cfr_16,die_area_um2,26161
penkridge_cfr_16,die_aspect,1.50075
penkridge_cfr_16,excepted_endpoints,0
penkridge_cfr_16,exceptions,2
penkridge_cfr_16,hold_slack_ns,0.009422
penkridge_cfr_16,period_ns,1.1626
penkridge_cfr_16,power_mw,30.7366
penkridge_cfr_16,setup_slack_ns,0.053417
penkridge_cfr_16,synth_cells,61003
penkridge_cfr_16,timed_endpoints,53044
penkridge_cfr_16,wire_length_um,435459
penkridge_cfr_17,bench_latency_cycles,1364
penkridge_cfr_17,bench_pick_cycles,22
penkridge_cfr_17,bench_window_cycles,448
penkridge_cfr_17,cell_area_um2,10934.8
penkridge_cfr_17,core_area_um2,24751
penkridge_cfr_17,die_area_um2,26161
penkridge_cfr_17,die_aspect,1.50075
penkridge_cfr_17,excepted_endpoints,0
penkridge_cfr_17,exceptions,2
penkridge_cfr_17,hold_slack_ns,0.009906
penkridge_cfr_17,period_ns,1.0173
penkridge_cfr_17,power_mw,33.2047
penkridge_cfr_17,setup_slack_ns,0.030541
penkridge_cfr_17,synth_cells,61579
penkridge_cfr_17,timed_endpoints,53070
penkridge_cfr_17,wire_length_um,439067
penkridge_cfr_983,bench_latency_cycles,1364
penkridge_cfr_983,bench_pick_cycles,22
penkridge_cfr_983,bench_window_cycles,448
penkridge_cfr_983,cell_area_um2,12613.6
penkridge_cfr_983,core_area_um2,28422.5
penkridge_cfr_983,die_area_um2,29932
penkridge_cfr_983,die_aspect,1.50108
penkridge_cfr_983,excepted_endpoints,0
penkridge_cfr_983,exceptions,2
penkridge_cfr_983,hold_slack_ns,0.009198
penkridge_cfr_983,period_ns,1.0173
penkridge_cfr_983,power_mw,43.3269
penkridge_cfr_983,setup_slack_ns,0.031735
penkridge_cfr_983,synth_cells,72407
penkridge_cfr_983,timed_endpoints,59778
penkridge_cfr_983,wire_length_um,556367
penkridge_cfr_eco1,bench_latency_cycles,1364
penkridge_cfr_eco1,bench_pick_cycles,22
penkridge_cfr_eco1,bench_window_cycles,448
penkridge_cfr_eco1,cell_area_um2,12393.6
penkridge_cfr_eco1,core_area_um2,28422.5
penkridge_cfr_eco1,die_area_um2,29932
penkridge_cfr_eco1,die_aspect,1.50108
penkridge_cfr_eco1,excepted_endpoints,0
penkridge_cfr_eco1,exceptions,2
penkridge_cfr_eco1,hold_slack_ns,0.006053
penkridge_cfr_eco1,period_ns,1.1626
penkridge_cfr_eco1,power_mw,39.6112
penkridge_cfr_eco1,setup_slack_ns,0.044848
penkridge_cfr_eco1,synth_cells,70478
penkridge_cfr_eco1,timed_endpoints,59778
penkridge_cfr_eco1,wire_length_um,558921
