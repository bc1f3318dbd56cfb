name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,396500
ivtc,core_area_um2,2.98006e+06
ivtc,die_area_um2,3.05241e+06
ivtc,excepted_endpoints,7452
ivtc,exceptions,8
ivtc,hold_slack_ns,0.087149
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,74.9621
ivtc,setup_slack_ns,1.29296
ivtc,synth_cells,18161
ivtc,timed_endpoints,47915
ivtc,wire_length_um,1.71559e+06
