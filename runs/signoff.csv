name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,389786
ivtc,core_area_um2,2.68005e+06
ivtc,die_area_um2,2.70207e+06
ivtc,excepted_endpoints,7484
ivtc,exceptions,8
ivtc,hold_slack_ns,0.189579
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,50.4446
ivtc,setup_slack_ns,2.06577
ivtc,synth_cells,17598
ivtc,timed_endpoints,41861
ivtc,wire_length_um,1.58613e+06
ivtc-100,bench_decision_delay_fields,32
ivtc-100,bench_det_samples_per_kcycle,1000
ivtc-100,bench_enc_pixels_per_kcycle,1000
ivtc-100,bench_rec_latency_max_cycles,5
ivtc-100,cell_area_um2,390687
ivtc-100,core_area_um2,2.68005e+06
ivtc-100,die_area_um2,2.70207e+06
ivtc-100,excepted_endpoints,7488
ivtc-100,exceptions,8
ivtc-100,hold_slack_ns,0.196201
ivtc-100,max_delays_ns,10
ivtc-100,period_ns,10
ivtc-100,power_mw,53.1063
ivtc-100,setup_slack_ns,0.675135
ivtc-100,synth_cells,17713
ivtc-100,timed_endpoints,41867
ivtc-100,wire_length_um,1.55935e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,389786
ivtc-respin,core_area_um2,2.68005e+06
ivtc-respin,die_area_um2,2.70207e+06
ivtc-respin,excepted_endpoints,7492
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.151293
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,50.4523
ivtc-respin,setup_slack_ns,2.00085
ivtc-respin,synth_cells,17761
ivtc-respin,timed_endpoints,41873
ivtc-respin,wire_length_um,1.59238e+06
