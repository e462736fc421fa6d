name,figure,value
rangpur_pfb,bench_cycles_per_pair,2
rangpur_pfb,bench_swap_latency_cycles,1914
rangpur_pfb,cell_area_um2,946019
rangpur_pfb,core_area_um2,3.22518e+06
rangpur_pfb,die_area_um2,3.31459e+06
rangpur_pfb,excepted_endpoints,1868
rangpur_pfb,exceptions,20
rangpur_pfb,hold_slack_ns,0.053075
rangpur_pfb,max_delays_ns,7
rangpur_pfb,period_ns,7.1428
rangpur_pfb,power_mw,114.949
rangpur_pfb,setup_slack_ns,0.275056
rangpur_pfb,synth_cells,60006
rangpur_pfb,timed_endpoints,21923
rangpur_pfb,wire_length_um,2.88715e+06
rangpur_pfb_eco,bench_cycles_per_pair,2
rangpur_pfb_eco,bench_swap_latency_cycles,1914
rangpur_pfb_eco,cell_area_um2,946888
rangpur_pfb_eco,core_area_um2,3.22518e+06
rangpur_pfb_eco,die_area_um2,3.31459e+06
rangpur_pfb_eco,excepted_endpoints,1884
rangpur_pfb_eco,exceptions,20
rangpur_pfb_eco,hold_slack_ns,0.053075
rangpur_pfb_eco,max_delays_ns,7
rangpur_pfb_eco,period_ns,7.1428
rangpur_pfb_eco,power_mw,115.014
rangpur_pfb_eco,setup_slack_ns,0.275073
rangpur_pfb_eco,synth_cells,60625
rangpur_pfb_eco,timed_endpoints,21971
rangpur_pfb_eco,wire_length_um,2.89496e+06
