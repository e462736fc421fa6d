name,figure,value
rangpur_pfb,bench_cycles_per_pair,2
rangpur_pfb,bench_swap_latency_cycles,1914
rangpur_pfb,cell_area_um2,928603
rangpur_pfb,core_area_um2,3.22518e+06
rangpur_pfb,die_area_um2,3.31459e+06
rangpur_pfb,excepted_endpoints,1834
rangpur_pfb,exceptions,20
rangpur_pfb,hold_slack_ns,0.038716
rangpur_pfb,max_delays_ns,7
rangpur_pfb,period_ns,7.1428
rangpur_pfb,power_mw,112.444
rangpur_pfb,setup_slack_ns,-0.378378
rangpur_pfb,synth_cells,59737
rangpur_pfb,timed_endpoints,21640
rangpur_pfb,wire_length_um,2.91832e+06
