name,figure,value
deint_slice,bench_cycles,21035
deint_slice,bench_harsh_in_llr_per_kcycle,32000
deint_slice,bench_harsh_out_llr_per_kcycle,28638
deint_slice,bench_in_llr_per_kcycle,32000
deint_slice,bench_out_llr_per_kcycle,32000
deint_slice,bench_window_cycles,6656
deint_slice,bench_window_end_ns,15769.8
deint_slice,bench_window_first_cycle,10067
deint_slice,bench_window_start_ns,9493.18
deint_slice,cell_area_um2,9484.44
deint_slice,core_area_um2,26648
deint_slice,die_area_um2,28162.2
deint_slice,excepted_endpoints,0
deint_slice,exceptions,4
deint_slice,hold_slack_ns,0.004966
deint_slice,period_ns,0.943
deint_slice,power_mw,29.2654
deint_slice,setup_slack_ns,0.009134
deint_slice,synth_cells,46548
deint_slice,timed_endpoints,44300
deint_slice,wire_length_um,466711
