name,figure,value
adec,bench_frame_cycles,13708
adec,cell_area_um2,25021.6
adec,core_area_um2,81966.6
adec,die_area_um2,82591.5
adec,excepted_endpoints,0
adec,exceptions,4
adec,hold_slack_ns,0.010006
adec,period_ns,1.111
adec,power_mw,93.9161
adec,setup_slack_ns,0.006759
adec,synth_cells,177879
adec,timed_endpoints,90638
adec,wire_length_um,1.14637e+06
