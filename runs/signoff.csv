name,figure,value
bce,bench_samples_per_cycle,1
bce,cell_area_um2,992744
bce,core_area_um2,2.40119e+06
bce,die_area_um2,2.46824e+06
bce,excepted_endpoints,16006
bce,exceptions,8
bce,hold_slack_ns,0.083713
bce,max_delays_ns,28
bce,period_ns,8.3333
bce,power_mw,54.621
bce,setup_slack_ns,0.639624
bce,synth_cells,40544
bce,timed_endpoints,47400
bce,wire_length_um,3.3131e+06
