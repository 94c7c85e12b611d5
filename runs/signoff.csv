name,figure,value
e5acq,bench_beats_per_cycle,1
e5acq,cell_area_um2,6129.32
e5acq,core_area_um2,21528.3
e5acq,die_area_um2,22833.8
e5acq,excepted_endpoints,3456
e5acq,exceptions,14
e5acq,hold_slack_ns,0.00843
e5acq,max_delays_ns,1
e5acq,period_ns,1
e5acq,power_mw,90.972
e5acq,setup_slack_ns,0.081202
e5acq,synth_cells,34648
e5acq,timed_endpoints,38150
e5acq,wire_length_um,329801
