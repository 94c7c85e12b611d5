name,figure,value
e5acq,bench_beats_per_cycle,1
e5acq,cell_area_um2,6307.99
e5acq,core_area_um2,21528.3
e5acq,die_area_um2,22833.8
e5acq,excepted_endpoints,3456
e5acq,exceptions,14
e5acq,hold_slack_ns,0.011142
e5acq,max_delays_ns,1
e5acq,period_ns,1
e5acq,power_mw,91.7541
e5acq,setup_slack_ns,0.095069
e5acq,synth_cells,34672
e5acq,timed_endpoints,38150
e5acq,wire_length_um,331364
