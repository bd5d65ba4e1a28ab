name,figure,value
kerikeri,bench_latency_lines,3.239
kerikeri,bench_mpixel_per_s,100
kerikeri,cell_area_um2,1.55621e+06
kerikeri,core_area_um2,3.8824e+06
kerikeri,die_area_um2,7.21525e+06
kerikeri,excepted_endpoints,93710
kerikeri,exceptions,24
kerikeri,hold_slack_ns,0.041081
kerikeri,max_delays_ns,35
kerikeri,multicycles,1
kerikeri,period_ns,7.5
kerikeri,power_mw,89.3806
kerikeri,setup_slack_ns,0.04438
kerikeri,signal_wire_above_metal5_um,0
kerikeri,synth_cells,105940
kerikeri,timed_endpoints,105652
kerikeri,wire_length_um,5.43397e+06
