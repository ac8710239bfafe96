name,figure,value
krh,bench_cycles_per_match,28
krh,bench_power_window_end_ns,11205
krh,bench_power_window_start_ns,2908
krh,cell_area_um2,10507.5
krh,core_area_um2,36774.3
krh,die_area_um2,38496.8
krh,excepted_endpoints,4
krh,exceptions,5
krh,hold_slack_ns,0.001708
krh,max_delays_ns,0.9375
krh,period_ns,0.9375
krh,power_mw,64.0446
krh,setup_slack_ns,0.003387
krh,synth_cells,70377
krh,timed_endpoints,37026
krh,wire_length_um,500953
