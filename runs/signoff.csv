name,figure,value
messina_pac,bench_sample_rate_msps,499.25
messina_pac,cell_area_um2,881325
messina_pac,core_area_um2,2.30929e+06
messina_pac,die_area_um2,2.32617e+06
messina_pac,excepted_endpoints,1918
messina_pac,exceptions,14
messina_pac,hold_slack_ns,0.137985
messina_pac,max_delays_ns,7.142
messina_pac,period_ns,7.142
messina_pac,power_mw,53.0425
messina_pac,setup_slack_ns,1.13336
messina_pac,synth_cells,37218
messina_pac,timed_endpoints,31433
messina_pac,wire_length_um,3.29744e+06
messina_pac_eco,bench_sample_rate_msps,499.25
messina_pac_eco,cell_area_um2,850411
messina_pac_eco,core_area_um2,2.30929e+06
messina_pac_eco,die_area_um2,2.32617e+06
messina_pac_eco,excepted_endpoints,1918
messina_pac_eco,exceptions,14
messina_pac_eco,hold_slack_ns,0.131673
messina_pac_eco,max_delays_ns,7.142
messina_pac_eco,period_ns,7.142
messina_pac_eco,power_mw,54.3174
messina_pac_eco,setup_slack_ns,0.503905
messina_pac_eco,synth_cells,37218
messina_pac_eco,timed_endpoints,31433
messina_pac_eco,wire_length_um,3.45258e+06
messina_pac_f166,bench_sample_rate_msps,499.25
messina_pac_f166,cell_area_um2,879723
messina_pac_f166,core_area_um2,2.30929e+06
messina_pac_f166,die_area_um2,2.32617e+06
messina_pac_f166,excepted_endpoints,1922
messina_pac_f166,exceptions,14
messina_pac_f166,hold_slack_ns,0.11859
messina_pac_f166,max_delays_ns,6.0096
messina_pac_f166,period_ns,6.0096
messina_pac_f166,power_mw,56.5452
messina_pac_f166,setup_slack_ns,0.149176
messina_pac_f166,synth_cells,37126
messina_pac_f166,timed_endpoints,31445
messina_pac_f166,wire_length_um,3.43376e+06
messina_pac_metal,bench_sample_rate_msps,499.25
messina_pac_metal,cell_area_um2,881325
messina_pac_metal,core_area_um2,2.30929e+06
messina_pac_metal,die_area_um2,2.32617e+06
messina_pac_metal,excepted_endpoints,1922
messina_pac_metal,exceptions,14
messina_pac_metal,hold_slack_ns,0.133172
messina_pac_metal,max_delays_ns,7.142
messina_pac_metal,period_ns,7.142
messina_pac_metal,power_mw,53.0601
messina_pac_metal,setup_slack_ns,1.13326
messina_pac_metal,synth_cells,37164
messina_pac_metal,timed_endpoints,31445
messina_pac_metal,wire_length_um,3.29992e+06
messina_pac_w32,bench_sample_rate_msps,499.25
messina_pac_w32,cell_area_um2,888497
messina_pac_w32,core_area_um2,2.18057e+06
messina_pac_w32,die_area_um2,2.19698e+06
messina_pac_w32,excepted_endpoints,1922
messina_pac_w32,exceptions,14
messina_pac_w32,hold_slack_ns,0.140057
messina_pac_w32,max_delays_ns,7.142
messina_pac_w32,period_ns,7.142
messina_pac_w32,power_mw,53.4073
messina_pac_w32,setup_slack_ns,1.00198
messina_pac_w32,synth_cells,37038
messina_pac_w32,timed_endpoints,31285
messina_pac_w32,wire_length_um,3.40416e+06
