name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,392772
ivtc,core_area_um2,2.68005e+06
ivtc,die_area_um2,2.70207e+06
ivtc,excepted_endpoints,7486
ivtc,exceptions,8
ivtc,hold_slack_ns,0.188512
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,50.3529
ivtc,setup_slack_ns,1.88992
ivtc,synth_cells,17632
ivtc,timed_endpoints,41947
ivtc,wire_length_um,1.57161e+06
ivtc-100,bench_decision_delay_fields,32
ivtc-100,bench_det_samples_per_kcycle,1000
ivtc-100,bench_enc_pixels_per_kcycle,1000
ivtc-100,bench_rec_latency_max_cycles,5
ivtc-100,cell_area_um2,393693
ivtc-100,core_area_um2,2.68005e+06
ivtc-100,die_area_um2,2.70207e+06
ivtc-100,excepted_endpoints,7488
ivtc-100,exceptions,8
ivtc-100,hold_slack_ns,0.186867
ivtc-100,max_delays_ns,10
ivtc-100,period_ns,10
ivtc-100,power_mw,53.6415
ivtc-100,setup_slack_ns,0.412576
ivtc-100,synth_cells,17679
ivtc-100,timed_endpoints,41956
ivtc-100,wire_length_um,1.5576e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,392772
ivtc-respin,core_area_um2,2.68005e+06
ivtc-respin,die_area_um2,2.70207e+06
ivtc-respin,excepted_endpoints,7494
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.188512
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,50.3607
ivtc-respin,setup_slack_ns,1.8852
ivtc-respin,synth_cells,17792
ivtc-respin,timed_endpoints,41959
ivtc-respin,wire_length_um,1.57911e+06
