name,figure,value
llanes_psp,bench_cycles,4127
llanes_psp,bench_decision_errors_a,149
llanes_psp,bench_decision_errors_b,69
llanes_psp,bench_msym_per_s,300
llanes_psp,cell_area_um2,3083.68
llanes_psp,core_area_um2,330438
llanes_psp,die_area_um2,331315
llanes_psp,excepted_endpoints,254
llanes_psp,exceptions,14
llanes_psp,hold_slack_ns,0.015182
llanes_psp,max_delays_ns,1.25
llanes_psp,period_ns,1.25
llanes_psp,power_mw,398.292
llanes_psp,setup_slack_ns,0.024239
llanes_psp,synth_cells,10664
llanes_psp,timed_endpoints,20455
llanes_psp,wire_length_um,540441
psp_engine,bench_cycles,4127
psp_engine,bench_decision_errors_a,149
psp_engine,bench_decision_errors_b,69
psp_engine,bench_msym_per_s,300
psp_engine,cell_area_um2,10069.2
psp_engine,core_area_um2,31401.4
psp_engine,die_area_um2,32530
psp_engine,excepted_endpoints,0
psp_engine,exceptions,8
psp_engine,hold_slack_ns,0.00441
psp_engine,outline_aspect,1.20079
psp_engine,period_ns,1.25
psp_engine,power_mw,48.9367
psp_engine,setup_slack_ns,0.024722
psp_engine,synth_cells,63517
psp_engine,timed_endpoints,46328
psp_engine,wire_length_um,482561
