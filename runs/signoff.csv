name,figure,value
deint,bench_cycles,21041
deint,bench_harsh_in_llr_per_kcycle,32000
deint,bench_harsh_out_llr_per_kcycle,28960
deint,bench_in_llr_per_kcycle,32000
deint,bench_out_llr_per_kcycle,32000
deint,bench_window_cycles,6656
deint,bench_window_end_ns,15771.7
deint,bench_window_first_cycle,10069
deint,bench_window_start_ns,9495.07
deint,cell_area_um2,12497.6
deint,core_area_um2,249126
deint,die_area_um2,255712
deint,excepted_endpoints,88
deint,exceptions,10
deint,hold_slack_ns,-0.059216
deint,max_delays_ns,1.886
deint,period_ns,0.943
deint,power_mw,45.7952
deint,setup_slack_ns,-0.127735
deint,synth_cells,45598
deint,timed_endpoints,58640
deint,wire_length_um,1.3134e+06
deint_slice,bench_cycles,21031
deint_slice,bench_harsh_in_llr_per_kcycle,31609
deint_slice,bench_harsh_out_llr_per_kcycle,29543
deint_slice,bench_in_llr_per_kcycle,32000
deint_slice,bench_out_llr_per_kcycle,32000
deint_slice,bench_window_cycles,6656
deint_slice,bench_window_end_ns,15769.8
deint_slice,bench_window_first_cycle,10067
deint_slice,bench_window_start_ns,9493.18
deint_slice,cell_area_um2,8606.37
deint_slice,core_area_um2,26605.4
deint_slice,die_area_um2,28081.7
deint_slice,excepted_endpoints,0
deint_slice,exceptions,4
deint_slice,hold_slack_ns,0.001172
deint_slice,period_ns,0.943
deint_slice,power_mw,28.3051
deint_slice,setup_slack_ns,0.012284
deint_slice,synth_cells,46170
deint_slice,timed_endpoints,44336
deint_slice,wire_length_um,460026
