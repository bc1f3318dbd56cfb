name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,402815
ivtc,core_area_um2,2.78009e+06
ivtc,die_area_um2,2.81365e+06
ivtc,excepted_endpoints,7454
ivtc,exceptions,8
ivtc,hold_slack_ns,0.114128
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,74.678
ivtc,setup_slack_ns,1.3754
ivtc,synth_cells,18194
ivtc,timed_endpoints,48012
ivtc,wire_length_um,1.71458e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,402815
ivtc-respin,core_area_um2,2.78009e+06
ivtc-respin,die_area_um2,2.81365e+06
ivtc-respin,excepted_endpoints,7462
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.113953
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,74.6827
ivtc-respin,setup_slack_ns,1.37312
ivtc-respin,synth_cells,18252
ivtc-respin,timed_endpoints,48024
ivtc-respin,wire_length_um,1.72174e+06
