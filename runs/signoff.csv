name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,397843
ivtc,core_area_um2,2.98006e+06
ivtc,die_area_um2,3.05241e+06
ivtc,excepted_endpoints,7450
ivtc,exceptions,8
ivtc,hold_slack_ns,0.109072
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,74.6667
ivtc,setup_slack_ns,1.91745
ivtc,synth_cells,18194
ivtc,timed_endpoints,47918
ivtc,wire_length_um,1.70812e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,397843
ivtc-respin,core_area_um2,2.98006e+06
ivtc-respin,die_area_um2,3.05241e+06
ivtc-respin,excepted_endpoints,7458
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.109235
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,74.6713
ivtc-respin,setup_slack_ns,0.899137
ivtc-respin,synth_cells,18252
ivtc-respin,timed_endpoints,47930
ivtc-respin,wire_length_um,1.7162e+06
