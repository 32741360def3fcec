name,figure,value
tse_stripe,bench_cycles,44916
tse_stripe,bench_event_rate_meps,125
tse_stripe,bench_window_start_ns,200096
tse_stripe,bench_window_stop_ns,264096
tse_stripe,cell_area_um2,610965
tse_stripe,core_area_um2,1.81298e+06
tse_stripe,die_area_um2,1.82926e+06
tse_stripe,excepted_endpoints,1556
tse_stripe,exceptions,5
tse_stripe,hold_slack_ns,0.138212
tse_stripe,max_delays_ns,46.4
tse_stripe,period_ns,6.4
tse_stripe,power_mw,39.9882
tse_stripe,setup_slack_ns,0.210908
tse_stripe,synth_cells,35277
tse_stripe,timed_endpoints,20255
tse_stripe,wire_length_um,2.51011e+06
tse_stripe_175,bench_cycles,46562
tse_stripe_175,bench_event_rate_meps,140.01
tse_stripe_175,bench_window_start_ns,185774
tse_stripe_175,bench_window_stop_ns,242914
tse_stripe_175,cell_area_um2,639665
tse_stripe_175,core_area_um2,1.81298e+06
tse_stripe_175,die_area_um2,1.82926e+06
tse_stripe_175,excepted_endpoints,1556
tse_stripe_175,exceptions,5
tse_stripe_175,hold_slack_ns,0.139811
tse_stripe_175,max_delays_ns,45.714
tse_stripe_175,period_ns,5.714
tse_stripe_175,power_mw,47.0714
tse_stripe_175,setup_slack_ns,0.248108
tse_stripe_175,synth_cells,35885
tse_stripe_175,timed_endpoints,20255
tse_stripe_175,wire_length_um,2.67148e+06
tse_stripe_175_fill,bench_cycles,46562
tse_stripe_175_fill,bench_event_rate_meps,140.01
tse_stripe_175_fill,bench_window_start_ns,185774
tse_stripe_175_fill,bench_window_stop_ns,242914
tse_stripe_175_fill,cell_area_um2,639665
tse_stripe_175_fill,core_area_um2,1.81298e+06
tse_stripe_175_fill,die_area_um2,1.82926e+06
tse_stripe_175_fill,excepted_endpoints,1556
tse_stripe_175_fill,exceptions,5
tse_stripe_175_fill,hold_slack_ns,0.139739
tse_stripe_175_fill,max_delays_ns,45.714
tse_stripe_175_fill,period_ns,5.714
tse_stripe_175_fill,power_mw,47.0991
tse_stripe_175_fill,setup_slack_ns,0.247588
tse_stripe_175_fill,synth_cells,35885
tse_stripe_175_fill,timed_endpoints,20255
tse_stripe_175_fill,wire_length_um,2.67148e+06
tse_stripe_fill,bench_cycles,44916
tse_stripe_fill,bench_event_rate_meps,125
tse_stripe_fill,bench_window_start_ns,200096
tse_stripe_fill,bench_window_stop_ns,264096
tse_stripe_fill,cell_area_um2,624440
tse_stripe_fill,core_area_um2,1.81298e+06
tse_stripe_fill,die_area_um2,1.82926e+06
tse_stripe_fill,excepted_endpoints,1556
tse_stripe_fill,exceptions,5
tse_stripe_fill,hold_slack_ns,0.136161
tse_stripe_fill,max_delays_ns,46.4
tse_stripe_fill,period_ns,6.4
tse_stripe_fill,power_mw,41.4071
tse_stripe_fill,setup_slack_ns,0.185562
tse_stripe_fill,synth_cells,35277
tse_stripe_fill,timed_endpoints,20255
tse_stripe_fill,wire_length_um,2.53013e+06
tse_stripe_spares,bench_cycles,44916
tse_stripe_spares,bench_event_rate_meps,125
tse_stripe_spares,bench_window_start_ns,200096
tse_stripe_spares,bench_window_stop_ns,264096
tse_stripe_spares,cell_area_um2,624440
tse_stripe_spares,core_area_um2,1.81298e+06
tse_stripe_spares,die_area_um2,1.82926e+06
tse_stripe_spares,excepted_endpoints,1556
tse_stripe_spares,exceptions,5
tse_stripe_spares,hold_slack_ns,0.13613
tse_stripe_spares,max_delays_ns,46.4
tse_stripe_spares,period_ns,6.4
tse_stripe_spares,power_mw,41.3856
tse_stripe_spares,setup_slack_ns,0.196521
tse_stripe_spares,synth_cells,35277
tse_stripe_spares,timed_endpoints,20255
tse_stripe_spares,wire_length_um,2.53013e+06
tse_top,bench_cycles,44916
tse_top,bench_event_rate_meps,125
tse_top,bench_window_start_ns,200096
tse_top,bench_window_stop_ns,264096
tse_top,cell_area_um2,284153
tse_top,core_area_um2,1.15643e+06
tse_top,die_area_um2,8.86677e+06
tse_top,excepted_endpoints,914
tse_top,exceptions,11
tse_top,hold_slack_ns,0.118578
tse_top,max_delays_ns,96.4
tse_top,period_ns,6.4
tse_top,power_mw,190.356
tse_top,setup_slack_ns,0.258628
tse_top,synth_cells,11547
tse_top,timed_endpoints,12356
tse_top,wire_length_um,1.59111e+06
tse_top_175,bench_cycles,46562
tse_top_175,bench_event_rate_meps,140.01
tse_top_175,bench_window_start_ns,185774
tse_top_175,bench_window_stop_ns,242914
tse_top_175,cell_area_um2,315905
tse_top_175,core_area_um2,1.15643e+06
tse_top_175,die_area_um2,8.86677e+06
tse_top_175,excepted_endpoints,1322
tse_top_175,exceptions,11
tse_top_175,hold_slack_ns,0.138892
tse_top_175,max_delays_ns,95.714
tse_top_175,period_ns,5.714
tse_top_175,power_mw,225.219
tse_top_175,setup_slack_ns,0.283979
tse_top_175,synth_cells,12035
tse_top_175,timed_endpoints,12948
tse_top_175,wire_length_um,1.82649e+06
tse_top_175_feat_stage,bench_cycles,46562
tse_top_175_feat_stage,bench_event_rate_meps,140.01
tse_top_175_feat_stage,bench_window_start_ns,185774
tse_top_175_feat_stage,bench_window_stop_ns,242914
tse_top_175_feat_stage,cell_area_um2,315905
tse_top_175_feat_stage,core_area_um2,1.15643e+06
tse_top_175_feat_stage,die_area_um2,8.86677e+06
tse_top_175_feat_stage,excepted_endpoints,1322
tse_top_175_feat_stage,exceptions,11
tse_top_175_feat_stage,hold_slack_ns,0.13877
tse_top_175_feat_stage,max_delays_ns,95.714
tse_top_175_feat_stage,period_ns,5.714
tse_top_175_feat_stage,power_mw,225.22
tse_top_175_feat_stage,setup_slack_ns,0.272892
tse_top_175_feat_stage,synth_cells,11955
tse_top_175_feat_stage,timed_endpoints,12948
tse_top_175_feat_stage,wire_length_um,1.82712e+06
tse_top_175_fill,bench_cycles,46562
tse_top_175_fill,bench_event_rate_meps,140.01
tse_top_175_fill,bench_window_start_ns,185774
tse_top_175_fill,bench_window_stop_ns,242914
tse_top_175_fill,cell_area_um2,315905
tse_top_175_fill,core_area_um2,1.15643e+06
tse_top_175_fill,die_area_um2,8.86677e+06
tse_top_175_fill,excepted_endpoints,1322
tse_top_175_fill,exceptions,11
tse_top_175_fill,hold_slack_ns,0.138696
tse_top_175_fill,max_delays_ns,95.714
tse_top_175_fill,period_ns,5.714
tse_top_175_fill,power_mw,225.35
tse_top_175_fill,setup_slack_ns,0.267364
tse_top_175_fill,synth_cells,11955
tse_top_175_fill,timed_endpoints,12948
tse_top_175_fill,wire_length_um,1.82712e+06
tse_top_175_repair,bench_cycles,46562
tse_top_175_repair,bench_event_rate_meps,140.01
tse_top_175_repair,bench_window_start_ns,185774
tse_top_175_repair,bench_window_stop_ns,242914
tse_top_175_repair,cell_area_um2,313465
tse_top_175_repair,core_area_um2,1.15643e+06
tse_top_175_repair,die_area_um2,8.86677e+06
tse_top_175_repair,excepted_endpoints,1318
tse_top_175_repair,exceptions,11
tse_top_175_repair,hold_slack_ns,0.149796
tse_top_175_repair,max_delays_ns,95.714
tse_top_175_repair,period_ns,5.714
tse_top_175_repair,power_mw,225.12
tse_top_175_repair,setup_slack_ns,0.211445
tse_top_175_repair,synth_cells,11934
tse_top_175_repair,timed_endpoints,12946
tse_top_175_repair,wire_length_um,1.80115e+06
tse_top_feat_stage,bench_cycles,44916
tse_top_feat_stage,bench_event_rate_meps,125
tse_top_feat_stage,bench_window_start_ns,200096
tse_top_feat_stage,bench_window_stop_ns,264096
tse_top_feat_stage,cell_area_um2,306577
tse_top_feat_stage,core_area_um2,1.15643e+06
tse_top_feat_stage,die_area_um2,8.86677e+06
tse_top_feat_stage,excepted_endpoints,1280
tse_top_feat_stage,exceptions,11
tse_top_feat_stage,hold_slack_ns,0.142672
tse_top_feat_stage,max_delays_ns,96.4
tse_top_feat_stage,period_ns,6.4
tse_top_feat_stage,power_mw,197.69
tse_top_feat_stage,setup_slack_ns,0.253692
tse_top_feat_stage,synth_cells,11950
tse_top_feat_stage,timed_endpoints,12722
tse_top_feat_stage,wire_length_um,1.72425e+06
tse_top_fill,bench_cycles,44916
tse_top_fill,bench_event_rate_meps,125
tse_top_fill,bench_window_start_ns,200096
tse_top_fill,bench_window_stop_ns,264096
tse_top_fill,cell_area_um2,306577
tse_top_fill,core_area_um2,1.15643e+06
tse_top_fill,die_area_um2,8.86677e+06
tse_top_fill,excepted_endpoints,1280
tse_top_fill,exceptions,11
tse_top_fill,hold_slack_ns,0.142773
tse_top_fill,max_delays_ns,96.4
tse_top_fill,period_ns,6.4
tse_top_fill,power_mw,197.791
tse_top_fill,setup_slack_ns,0.242787
tse_top_fill,synth_cells,11950
tse_top_fill,timed_endpoints,12722
tse_top_fill,wire_length_um,1.72425e+06
tse_top_pixel_mask,bench_cycles,44916
tse_top_pixel_mask,bench_event_rate_meps,125
tse_top_pixel_mask,bench_window_start_ns,200096
tse_top_pixel_mask,bench_window_stop_ns,264096
tse_top_pixel_mask,cell_area_um2,294976
tse_top_pixel_mask,core_area_um2,1.15643e+06
tse_top_pixel_mask,die_area_um2,8.86677e+06
tse_top_pixel_mask,excepted_endpoints,1274
tse_top_pixel_mask,exceptions,11
tse_top_pixel_mask,hold_slack_ns,0.144796
tse_top_pixel_mask,max_delays_ns,96.4
tse_top_pixel_mask,period_ns,6.4
tse_top_pixel_mask,power_mw,191.256
tse_top_pixel_mask,setup_slack_ns,0.260004
tse_top_pixel_mask,synth_cells,11894
tse_top_pixel_mask,timed_endpoints,12716
tse_top_pixel_mask,wire_length_um,1.70911e+06
tse_top_repair,bench_cycles,44916
tse_top_repair,bench_event_rate_meps,125
tse_top_repair,bench_window_start_ns,200096
tse_top_repair,bench_window_stop_ns,264096
tse_top_repair,cell_area_um2,307290
tse_top_repair,core_area_um2,1.15643e+06
tse_top_repair,die_area_um2,8.86677e+06
tse_top_repair,excepted_endpoints,1276
tse_top_repair,exceptions,11
tse_top_repair,hold_slack_ns,0.142734
tse_top_repair,max_delays_ns,96.4
tse_top_repair,period_ns,6.4
tse_top_repair,power_mw,197.883
tse_top_repair,setup_slack_ns,0.114964
tse_top_repair,synth_cells,11975
tse_top_repair,timed_endpoints,12720
tse_top_repair,wire_length_um,1.71941e+06
tse_top_spares,bench_cycles,44916
tse_top_spares,bench_event_rate_meps,125
tse_top_spares,bench_window_start_ns,200096
tse_top_spares,bench_window_stop_ns,264096
tse_top_spares,cell_area_um2,306577
tse_top_spares,core_area_um2,1.15643e+06
tse_top_spares,die_area_um2,8.86677e+06
tse_top_spares,excepted_endpoints,1274
tse_top_spares,exceptions,11
tse_top_spares,hold_slack_ns,0.142672
tse_top_spares,max_delays_ns,96.4
tse_top_spares,period_ns,6.4
tse_top_spares,power_mw,197.667
tse_top_spares,setup_slack_ns,0.251475
tse_top_spares,synth_cells,11894
tse_top_spares,timed_endpoints,12716
tse_top_spares,wire_length_um,1.71957e+06
tse_top_stall_flag,bench_cycles,44916
tse_top_stall_flag,bench_event_rate_meps,125
tse_top_stall_flag,bench_window_start_ns,200096
tse_top_stall_flag,bench_window_stop_ns,264096
tse_top_stall_flag,cell_area_um2,306577
tse_top_stall_flag,core_area_um2,1.15643e+06
tse_top_stall_flag,die_area_um2,8.86677e+06
tse_top_stall_flag,excepted_endpoints,1280
tse_top_stall_flag,exceptions,11
tse_top_stall_flag,hold_slack_ns,0.142672
tse_top_stall_flag,max_delays_ns,96.4
tse_top_stall_flag,period_ns,6.4
tse_top_stall_flag,power_mw,197.689
tse_top_stall_flag,setup_slack_ns,0.251843
tse_top_stall_flag,synth_cells,11933
tse_top_stall_flag,timed_endpoints,12722
tse_top_stall_flag,wire_length_um,1.72289e+06
