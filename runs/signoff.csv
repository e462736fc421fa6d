name,figure,value
rangpur_pfb,bench_cycles_per_pair,2
rangpur_pfb,bench_swap_latency_cycles,1914
rangpur_pfb,cell_area_um2,940774
rangpur_pfb,core_area_um2,3.22518e+06
rangpur_pfb,die_area_um2,3.31459e+06
rangpur_pfb,excepted_endpoints,1858
rangpur_pfb,exceptions,20
rangpur_pfb,hold_slack_ns,0.022411
rangpur_pfb,max_delays_ns,7
rangpur_pfb,period_ns,7.1428
rangpur_pfb,power_mw,92.0681
rangpur_pfb,setup_slack_ns,0.203885
rangpur_pfb,synth_cells,60613
rangpur_pfb,timed_endpoints,22002
rangpur_pfb,wire_length_um,2.94231e+06
rangpur_pfb_eco,bench_cycles_per_pair,2
rangpur_pfb_eco,bench_swap_latency_cycles,1914
rangpur_pfb_eco,cell_area_um2,941684
rangpur_pfb_eco,core_area_um2,3.22518e+06
rangpur_pfb_eco,die_area_um2,3.31459e+06
rangpur_pfb_eco,excepted_endpoints,1874
rangpur_pfb_eco,exceptions,20
rangpur_pfb_eco,hold_slack_ns,0.022433
rangpur_pfb_eco,max_delays_ns,7
rangpur_pfb_eco,period_ns,7.1428
rangpur_pfb_eco,power_mw,92.133
rangpur_pfb_eco,setup_slack_ns,0.20363
rangpur_pfb_eco,synth_cells,60653
rangpur_pfb_eco,timed_endpoints,22050
rangpur_pfb_eco,wire_length_um,2.94958e+06
