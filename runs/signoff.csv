name,figure,value
adec,bench_frame_cycles,13708
adec,cell_area_um2,24244.7
adec,core_area_um2,81966.6
adec,die_area_um2,82591.5
adec,excepted_endpoints,0
adec,exceptions,4
adec,hold_slack_ns,0.007314
adec,period_ns,1.111
adec,power_mw,71.9584
adec,setup_slack_ns,0.047209
adec,synth_cells,172993
adec,timed_endpoints,91778
adec,wire_length_um,1.08714e+06
