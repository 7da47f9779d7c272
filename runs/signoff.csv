name,figure,value
chdec,bench_first_pass_cycles,523
chdec,bench_list_cycles,2308
chdec,bench_slot_cycles,55647
chdec,cell_area_um2,1.27701e+06
chdec,core_area_um2,4.20836e+06
chdec,die_area_um2,4.29818e+06
chdec,excepted_endpoints,1048
chdec,exceptions,10
chdec,hold_slack_ns,0.063939
chdec,max_delays_ns,7.5
chdec,period_ns,7.518
chdec,power_mw,48.9187
chdec,setup_slack_ns,0.15368
chdec,synth_cells,76262
chdec,timed_endpoints,41772
chdec,wire_length_um,4.46869e+06
chdec_eco,bench_first_pass_cycles,523
chdec_eco,bench_list_cycles,2308
chdec_eco,bench_slot_cycles,55647
chdec_eco,cell_area_um2,1.27871e+06
chdec_eco,core_area_um2,4.20836e+06
chdec_eco,die_area_um2,4.29818e+06
chdec_eco,eco_cells,143
chdec_eco,excepted_endpoints,1080
chdec_eco,exceptions,10
chdec_eco,hold_slack_ns,0.063869
chdec_eco,max_delays_ns,7.5
chdec_eco,period_ns,7.518
chdec_eco,power_mw,48.9338
chdec_eco,setup_slack_ns,0.157431
chdec_eco,synth_cells,76372
chdec_eco,timed_endpoints,41828
chdec_eco,wire_length_um,4.50036e+06
