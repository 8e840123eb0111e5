name,figure,value
adec,bench_frame_cycles,13708
adec,cell_area_um2,24696.2
adec,core_area_um2,81966.6
adec,die_area_um2,82591.5
adec,excepted_endpoints,0
adec,exceptions,4
adec,hold_slack_ns,0.006591
adec,period_ns,1.111
adec,power_mw,97.506
adec,setup_slack_ns,0.043341
adec,synth_cells,173697
adec,timed_endpoints,91790
adec,wire_length_um,1.07018e+06
