name,figure,value
brno_ist,bench_full_restore_cycles,775
brno_ist,bench_full_save_cycles,771
brno_ist,bench_restore_read_to_pin_cycles,5
brno_ist,cell_area_um2,816689
brno_ist,core_area_um2,3.93191e+06
brno_ist,die_area_um2,4.00208e+06
brno_ist,excepted_endpoints,22
brno_ist,exceptions,8
brno_ist,hold_slack_ns,0.057793
brno_ist,max_delays_ns,47.52
brno_ist,period_ns,7.52
brno_ist,power_mw,64.3785
brno_ist,setup_slack_ns,-0.313403
brno_ist,synth_cells,33978
brno_ist,timed_endpoints,25006
brno_ist,wire_length_um,4.49135e+06
