name,figure,value
tohp,bench_events,387
tohp,bench_line_bytes,142509
tohp,bench_line_gaps,0
tohp,bench_slot_overruns,0
tohp,cell_area_um2,819236
tohp,core_area_um2,2.91631e+06
tohp,die_area_um2,6.72612e+06
tohp,excepted_endpoints,16742
tohp,exceptions,17
tohp,hold_slack_ns,0.069885
tohp,max_delays_ns,8
tohp,period_ns,8.333
tohp,power_mw,60.9125
tohp,setup_slack_ns,0.758082
tohp,synth_cells,29743
tohp,timed_endpoints,75024
tohp,wire_length_um,3.57176e+06
tohp-eco,bench_events,387
tohp-eco,bench_line_bytes,142509
tohp-eco,bench_line_gaps,0
tohp-eco,bench_slot_overruns,0
tohp-eco,cell_area_um2,831313
tohp-eco,core_area_um2,2.91631e+06
tohp-eco,die_area_um2,6.72612e+06
tohp-eco,excepted_endpoints,16396
tohp-eco,exceptions,17
tohp-eco,hold_slack_ns,0.026296
tohp-eco,max_delays_ns,8
tohp-eco,period_ns,8.333
tohp-eco,power_mw,65.8385
tohp-eco,setup_slack_ns,0.752318
tohp-eco,synth_cells,26795
tohp-eco,timed_endpoints,73728
tohp-eco,wire_length_um,3.23764e+06
tohp-eco13,bench_events,387
tohp-eco13,bench_line_bytes,142509
tohp-eco13,bench_line_gaps,0
tohp-eco13,bench_slot_overruns,0
tohp-eco13,cell_area_um2,831313
tohp-eco13,core_area_um2,2.91631e+06
tohp-eco13,die_area_um2,6.72612e+06
tohp-eco13,excepted_endpoints,16396
tohp-eco13,exceptions,17
tohp-eco13,hold_slack_ns,0.02629
tohp-eco13,max_delays_ns,8
tohp-eco13,period_ns,8.333
tohp-eco13,power_mw,65.8389
tohp-eco13,setup_slack_ns,0.752318
tohp-eco13,synth_cells,26795
tohp-eco13,timed_endpoints,73728
tohp-eco13,wire_length_um,3.23767e+06
