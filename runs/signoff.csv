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
