name,figure,value
tse_stripe,bench_cycles,33447
tse_stripe,bench_event_rate_meps,125.02
tse_stripe,bench_window_start_ns,78726.4
tse_stripe,bench_window_stop_ns,182714
tse_stripe,cell_area_um2,613616
tse_stripe,core_area_um2,1.81298e+06
tse_stripe,die_area_um2,1.82926e+06
tse_stripe,excepted_endpoints,1498
tse_stripe,exceptions,5
tse_stripe,hold_slack_ns,0.113948
tse_stripe,max_delays_ns,46.4
tse_stripe,period_ns,6.4
tse_stripe,power_mw,20.6539
tse_stripe,setup_slack_ns,0.24023
tse_stripe,synth_cells,35349
tse_stripe,timed_endpoints,20255
tse_stripe,wire_length_um,2.50967e+06
