name,figure,value
kfit,bench_lanes,2
kfit,bench_latency_cycles,252
kfit,bench_triplets_per_window,56
kfit,cell_area_um2,23300.3
kfit,core_area_um2,39612.4
kfit,die_area_um2,41673.2
kfit,excepted_endpoints,1136
kfit,exceptions,20
kfit,hold_slack_ns,0.015002
kfit,max_delays_ns,11.1364
kfit,period_ns,1.1364
kfit,power_mw,60.6631
kfit,setup_slack_ns,0.048656
kfit,synth_cells,137999
kfit,timed_endpoints,86705
kfit,triplets_short_of_cap,0
kfit,wire_length_um,604596
kfit_eco,bench_lanes,2
kfit_eco,bench_latency_cycles,252
kfit_eco,bench_triplets_per_window,56
kfit_eco,cell_area_um2,23311.5
kfit_eco,core_area_um2,39612.4
kfit_eco,die_area_um2,41673.2
kfit_eco,excepted_endpoints,1136
kfit_eco,exceptions,20
kfit_eco,hold_slack_ns,0.015074
kfit_eco,max_delays_ns,11.1364
kfit_eco,period_ns,1.1364
kfit_eco,power_mw,60.8347
kfit_eco,setup_slack_ns,0.021559
kfit_eco,synth_cells,138333
kfit_eco,timed_endpoints,86705
kfit_eco,triplets_short_of_cap,0
kfit_eco,wire_length_um,605269
