name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,391377
ivtc,core_area_um2,2.68005e+06
ivtc,die_area_um2,2.70207e+06
ivtc,excepted_endpoints,7486
ivtc,exceptions,8
ivtc,hold_slack_ns,0.178836
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,50.5606
ivtc,setup_slack_ns,1.78676
ivtc,synth_cells,17678
ivtc,timed_endpoints,41984
ivtc,wire_length_um,1.57377e+06
ivtc-100,bench_decision_delay_fields,32
ivtc-100,bench_det_samples_per_kcycle,1000
ivtc-100,bench_enc_pixels_per_kcycle,1000
ivtc-100,bench_rec_latency_max_cycles,5
ivtc-100,cell_area_um2,395389
ivtc-100,core_area_um2,2.68005e+06
ivtc-100,die_area_um2,2.70207e+06
ivtc-100,excepted_endpoints,7478
ivtc-100,exceptions,8
ivtc-100,hold_slack_ns,0.198079
ivtc-100,max_delays_ns,10
ivtc-100,period_ns,10
ivtc-100,power_mw,53.635
ivtc-100,setup_slack_ns,0.437456
ivtc-100,synth_cells,17768
ivtc-100,timed_endpoints,42025
ivtc-100,wire_length_um,1.58358e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,391377
ivtc-respin,core_area_um2,2.68005e+06
ivtc-respin,die_area_um2,2.70207e+06
ivtc-respin,excepted_endpoints,7494
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.1735
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,50.5699
ivtc-respin,setup_slack_ns,1.31706
ivtc-respin,synth_cells,17728
ivtc-respin,timed_endpoints,41996
ivtc-respin,wire_length_um,1.58014e+06
