name,figure,value
ivtc,bench_decision_delay_fields,32
ivtc,bench_det_samples_per_kcycle,1000
ivtc,bench_enc_pixels_per_kcycle,1000
ivtc,bench_rec_latency_max_cycles,5
ivtc,cell_area_um2,381007
ivtc,core_area_um2,2.78009e+06
ivtc,die_area_um2,2.81365e+06
ivtc,excepted_endpoints,7474
ivtc,exceptions,8
ivtc,hold_slack_ns,0.130573
ivtc,max_delays_ns,12
ivtc,period_ns,12.12
ivtc,power_mw,51.3546
ivtc,setup_slack_ns,1.82147
ivtc,synth_cells,17598
ivtc,timed_endpoints,42200
ivtc,wire_length_um,1.68638e+06
ivtc-respin,bench_decision_delay_fields,32
ivtc-respin,bench_det_samples_per_kcycle,1000
ivtc-respin,bench_enc_pixels_per_kcycle,1000
ivtc-respin,bench_rec_latency_max_cycles,5
ivtc-respin,cell_area_um2,381007
ivtc-respin,core_area_um2,2.78009e+06
ivtc-respin,die_area_um2,2.81365e+06
ivtc-respin,excepted_endpoints,7482
ivtc-respin,exceptions,8
ivtc-respin,hold_slack_ns,0.13013
ivtc-respin,max_delays_ns,12
ivtc-respin,period_ns,12.12
ivtc-respin,power_mw,51.3595
ivtc-respin,setup_slack_ns,1.81797
ivtc-respin,synth_cells,17761
ivtc-respin,timed_endpoints,42212
ivtc-respin,wire_length_um,1.69348e+06
