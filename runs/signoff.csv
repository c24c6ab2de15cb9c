name,figure,value
tohp,bench_events,387
tohp,bench_line_bytes,142509
tohp,bench_line_gaps,0
tohp,bench_slot_overruns,0
tohp,cell_area_um2,808373
tohp,core_area_um2,2.73072e+06
tohp,die_area_um2,6.57708e+06
tohp,excepted_endpoints,16396
tohp,exceptions,17
tohp,hold_slack_ns,-1.59598
tohp,max_delays_ns,8
tohp,period_ns,8.333
tohp,power_mw,68.5722
tohp,setup_slack_ns,-2.25971
tohp,synth_cells,26789
tohp,timed_endpoints,73637
tohp,wire_length_um,3.02072e+06
