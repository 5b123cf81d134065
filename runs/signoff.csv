name,figure,value
brno_ist,bench_full_restore_cycles,775
brno_ist,bench_full_save_cycles,771
brno_ist,bench_restore_read_to_pin_cycles,5
brno_ist,cell_area_um2,793854
brno_ist,core_area_um2,3.93191e+06
brno_ist,die_area_um2,4.00208e+06
brno_ist,excepted_endpoints,22
brno_ist,exceptions,8
brno_ist,hold_slack_ns,0.042311
brno_ist,max_delays_ns,47.52
brno_ist,period_ns,7.52
brno_ist,power_mw,65.1239
brno_ist,setup_slack_ns,0.327029
brno_ist,synth_cells,35017
brno_ist,timed_endpoints,25631
brno_ist,wire_length_um,4.51167e+06
brno_ist_eco,bench_full_restore_cycles,775
brno_ist_eco,bench_full_save_cycles,771
brno_ist_eco,bench_restore_read_to_pin_cycles,5
brno_ist_eco,cell_area_um2,793871
brno_ist_eco,core_area_um2,3.93191e+06
brno_ist_eco,die_area_um2,4.00208e+06
brno_ist_eco,excepted_endpoints,22
brno_ist_eco,exceptions,8
brno_ist_eco,hold_slack_ns,0.042311
brno_ist_eco,max_delays_ns,47.25
brno_ist_eco,period_ns,7.25
brno_ist_eco,power_mw,67.5483
brno_ist_eco,setup_slack_ns,0.123588
brno_ist_eco,synth_cells,39097
brno_ist_eco,timed_endpoints,25631
brno_ist_eco,wire_length_um,4.51168e+06
