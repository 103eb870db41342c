name,figure,value
llanes_psp,bench_cycles,4526
llanes_psp,bench_decision_errors_a,5
llanes_psp,bench_decision_errors_b,0
llanes_psp,bench_msym_per_s,265.5
llanes_psp,cell_area_um2,3029.53
llanes_psp,core_area_um2,330021
llanes_psp,die_area_um2,330898
llanes_psp,excepted_endpoints,254
llanes_psp,exceptions,14
llanes_psp,hold_slack_ns,0.01031
llanes_psp,max_delays_ns,1.25
llanes_psp,period_ns,1.25
llanes_psp,power_mw,396.401
llanes_psp,setup_slack_ns,0.014577
llanes_psp,synth_cells,10652
llanes_psp,timed_endpoints,20454
llanes_psp,wire_length_um,536896
psp_engine,bench_cycles,4526
psp_engine,bench_decision_errors_a,5
psp_engine,bench_decision_errors_b,0
psp_engine,bench_msym_per_s,265.5
psp_engine,cell_area_um2,9997
psp_engine,core_area_um2,31347.1
psp_engine,die_area_um2,32474.9
psp_engine,excepted_endpoints,0
psp_engine,exceptions,8
psp_engine,hold_slack_ns,0.00633
psp_engine,outline_aspect,1.19954
psp_engine,period_ns,1.25
psp_engine,power_mw,48.7217
psp_engine,setup_slack_ns,0.01278
psp_engine,synth_cells,63022
psp_engine,timed_endpoints,47102
psp_engine,wire_length_um,470474
