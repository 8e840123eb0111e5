name,figure,value
adec,bench_frame_cycles,13567
adec,cell_area_um2,24160.9
adec,core_area_um2,81966.6
adec,die_area_um2,82591.5
adec,excepted_endpoints,0
adec,exceptions,4
adec,hold_slack_ns,0.002858
adec,period_ns,1.111
adec,power_mw,92.5127
adec,setup_slack_ns,0.01529
adec,synth_cells,171127
adec,timed_endpoints,89322
adec,wire_length_um,1.08644e+06
