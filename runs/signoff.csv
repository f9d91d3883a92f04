name,figure,value
aydin_gcm,bench_cycles_per_block,40.47
aydin_gcm,cell_area_um2,16975.7
aydin_gcm,core_area_um2,46308.4
aydin_gcm,die_area_um2,50213.5
aydin_gcm,excepted_endpoints,879
aydin_gcm,exceptions,14
aydin_gcm,hold_slack_ns,0.010214
aydin_gcm,max_delays_ns,1.359
aydin_gcm,period_ns,0.909
aydin_gcm,power_mw,111.004
aydin_gcm,setup_slack_ns,0.031592
aydin_gcm,synth_cells,92320
aydin_gcm,timed_endpoints,74137
aydin_gcm,wire_length_um,835494
