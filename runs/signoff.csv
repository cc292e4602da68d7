name,figure,value
bce,bench_samples_per_cycle,1
bce,cell_area_um2,998121
bce,core_area_um2,2.40119e+06
bce,die_area_um2,2.46824e+06
bce,excepted_endpoints,16154
bce,exceptions,8
bce,hold_slack_ns,0.083942
bce,max_delays_ns,28
bce,period_ns,8.3333
bce,power_mw,54.2574
bce,setup_slack_ns,0.443974
bce,synth_cells,42063
bce,timed_endpoints,47824
bce,wire_length_um,3.29093e+06
bce4,bench_samples_per_cycle,1
bce4,cell_area_um2,1.06811e+06
bce4,core_area_um2,2.76584e+06
bce4,die_area_um2,2.83673e+06
bce4,excepted_endpoints,16810
bce4,exceptions,8
bce4,hold_slack_ns,0.096883
bce4,max_delays_ns,28
bce4,period_ns,8.3333
bce4,power_mw,66.625
bce4,setup_slack_ns,0.49812
bce4,synth_cells,45234
bce4,timed_endpoints,49676
bce4,wire_length_um,3.42483e+06
bce4_a1,bench_samples_per_cycle,1
bce4_a1,cell_area_um2,1.0785e+06
bce4_a1,core_area_um2,2.76584e+06
bce4_a1,die_area_um2,2.83673e+06
bce4_a1,excepted_endpoints,16806
bce4_a1,exceptions,8
bce4_a1,hold_slack_ns,0.073711
bce4_a1,max_delays_ns,28
bce4_a1,period_ns,8.3333
bce4_a1,power_mw,67.3785
bce4_a1,setup_slack_ns,0.644092
bce4_a1,synth_cells,45397
bce4_a1,timed_endpoints,49668
bce4_a1,wire_length_um,3.53841e+06
bce_eco11,bench_samples_per_cycle,1
bce_eco11,cell_area_um2,998316
bce_eco11,core_area_um2,2.40119e+06
bce_eco11,die_area_um2,2.46824e+06
bce_eco11,excepted_endpoints,16154
bce_eco11,exceptions,8
bce_eco11,hold_slack_ns,0.045201
bce_eco11,max_delays_ns,28
bce_eco11,period_ns,8.3333
bce_eco11,power_mw,54.2832
bce_eco11,setup_slack_ns,0.389838
bce_eco11,synth_cells,42004
bce_eco11,timed_endpoints,47824
bce_eco11,wire_length_um,3.34626e+06
