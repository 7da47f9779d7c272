name,figure,value
chdec,bench_first_pass_cycles,523
chdec,bench_list_cycles,2308
chdec,bench_slot_cycles,55647
chdec,cell_area_um2,1.26281e+06
chdec,core_area_um2,4.20836e+06
chdec,die_area_um2,4.29818e+06
chdec,excepted_endpoints,1040
chdec,exceptions,10
chdec,hold_slack_ns,-0.019096
chdec,max_delays_ns,7.5
chdec,period_ns,7.518
chdec,power_mw,80.4623
chdec,setup_slack_ns,0.209739
chdec,synth_cells,76534
chdec,timed_endpoints,41762
chdec,wire_length_um,4.38925e+06
