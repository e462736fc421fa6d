name,figure,value
rangpur_pfb,bench_cycles_per_pair,2
rangpur_pfb,bench_swap_latency_cycles,1914
rangpur_pfb,cell_area_um2,949906
rangpur_pfb,core_area_um2,3.22518e+06
rangpur_pfb,die_area_um2,3.31459e+06
rangpur_pfb,excepted_endpoints,1926
rangpur_pfb,exceptions,20
rangpur_pfb,hold_slack_ns,0.020965
rangpur_pfb,max_delays_ns,7
rangpur_pfb,period_ns,7.1428
rangpur_pfb,power_mw,92.3801
rangpur_pfb,setup_slack_ns,0.164189
rangpur_pfb,synth_cells,60613
rangpur_pfb,timed_endpoints,22132
rangpur_pfb,wire_length_um,2.97155e+06
rangpur_pfb_eco,bench_cycles_per_pair,2
rangpur_pfb_eco,bench_swap_latency_cycles,1914
rangpur_pfb_eco,cell_area_um2,950815
rangpur_pfb_eco,core_area_um2,3.22518e+06
rangpur_pfb_eco,die_area_um2,3.31459e+06
rangpur_pfb_eco,excepted_endpoints,1942
rangpur_pfb_eco,exceptions,20
rangpur_pfb_eco,hold_slack_ns,0.019455
rangpur_pfb_eco,max_delays_ns,7
rangpur_pfb_eco,period_ns,7.1428
rangpur_pfb_eco,power_mw,92.4443
rangpur_pfb_eco,setup_slack_ns,0.121873
rangpur_pfb_eco,synth_cells,60653
rangpur_pfb_eco,timed_endpoints,22180
rangpur_pfb_eco,wire_length_um,2.97895e+06
rangpur_pfb_metal,bench_cycles_per_pair,2
rangpur_pfb_metal,bench_swap_latency_cycles,1914
rangpur_pfb_metal,cell_area_um2,950815
rangpur_pfb_metal,core_area_um2,3.22518e+06
rangpur_pfb_metal,die_area_um2,3.31459e+06
rangpur_pfb_metal,excepted_endpoints,1944
rangpur_pfb_metal,exceptions,20
rangpur_pfb_metal,hold_slack_ns,0.019456
rangpur_pfb_metal,max_delays_ns,7
rangpur_pfb_metal,period_ns,7.1428
rangpur_pfb_metal,power_mw,92.4493
rangpur_pfb_metal,setup_slack_ns,0.121873
rangpur_pfb_metal,synth_cells,60699
rangpur_pfb_metal,timed_endpoints,22186
rangpur_pfb_metal,wire_length_um,2.98323e+06
