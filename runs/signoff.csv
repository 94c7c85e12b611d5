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
e5acq_1200,bench_beats_per_cycle,1
e5acq_1200,cell_area_um2,6420.57
e5acq_1200,core_area_um2,21528.3
e5acq_1200,die_area_um2,22833.8
e5acq_1200,excepted_endpoints,3456
e5acq_1200,exceptions,14
e5acq_1200,hold_slack_ns,0.008201
e5acq_1200,max_delays_ns,1.833
e5acq_1200,period_ns,0.833
e5acq_1200,power_mw,109.588
e5acq_1200,setup_slack_ns,0.042594
e5acq_1200,synth_cells,35066
e5acq_1200,timed_endpoints,38154
e5acq_1200,wire_length_um,346439
e5acq_eco1,bench_beats_per_cycle,1
e5acq_eco1,cell_area_um2,6313.88
e5acq_eco1,core_area_um2,21528.3
e5acq_eco1,die_area_um2,22833.8
e5acq_eco1,excepted_endpoints,3456
e5acq_eco1,exceptions,14
e5acq_eco1,hold_slack_ns,0.011146
e5acq_eco1,max_delays_ns,1
e5acq_eco1,period_ns,1
e5acq_eco1,power_mw,91.7583
e5acq_eco1,setup_slack_ns,0.095024
e5acq_eco1,synth_cells,34488
e5acq_eco1,timed_endpoints,38154
e5acq_eco1,wire_length_um,332422
e5acq_l3,bench_beats_per_cycle,1
e5acq_l3,cell_area_um2,4678.77
e5acq_l3,core_area_um2,16516.2
e5acq_l3,die_area_um2,17662.1
e5acq_l3,excepted_endpoints,3456
e5acq_l3,exceptions,14
e5acq_l3,hold_slack_ns,0.01041
e5acq_l3,max_delays_ns,1
e5acq_l3,period_ns,1
e5acq_l3,power_mw,62.8377
e5acq_l3,setup_slack_ns,0.154008
e5acq_l3,synth_cells,26785
e5acq_l3,timed_endpoints,30036
e5acq_l3,wire_length_um,232913
e5acq_lp,bench_beats_per_cycle,1
e5acq_lp,cell_area_um2,5959.37
e5acq_lp,core_area_um2,21528.3
e5acq_lp,die_area_um2,22833.8
e5acq_lp,excepted_endpoints,3456
e5acq_lp,exceptions,14
e5acq_lp,hold_slack_ns,0.008234
e5acq_lp,max_delays_ns,1
e5acq_lp,period_ns,1
e5acq_lp,power_mw,83.3981
e5acq_lp,setup_slack_ns,0.110269
e5acq_lp,synth_cells,34577
e5acq_lp,timed_endpoints,38162
e5acq_lp,wire_length_um,317711
