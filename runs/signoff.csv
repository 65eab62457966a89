name,figure,value
drm_demap,bench_fifo_fills,1
drm_demap,bench_fifo_recovery_cycles,2
drm_demap,bench_fifo_words_least,257
drm_demap,bench_fifo_words_most,257
drm_demap,bench_frame_cycles,49057
drm_demap,bench_frame_cycles_no_iterations,22709
drm_demap,bench_frame_cycles_one_iteration,35004
drm_demap,bench_frame_cycles_second,48759
drm_demap,bench_frames_dropped_by_reset,12
drm_demap,bench_idle_end_ns,1.46597e+06
drm_demap,bench_idle_start_ns,522
drm_demap,bench_lanes,2
drm_demap,bench_load_end_ns,1.3803e+06
drm_demap,bench_load_start_ns,835183
drm_demap,bench_pass_cycles,2075
drm_demap,bench_pass_gap_margin,160
drm_demap,bench_pass_gaps,12
drm_demap,cell_area_um2,907374
drm_demap,core_area_um2,5.23447e+06
drm_demap,die_area_um2,5.33615e+06
drm_demap,excepted_endpoints,3212
drm_demap,exceptions,10
drm_demap,hold_slack_ns,0.050149
drm_demap,max_delays_ns,11.111
drm_demap,pass_overhead_cycles,27
drm_demap,period_ns,11.111
drm_demap,power_mw,63.3307
drm_demap,setup_slack_ns,0.466435
drm_demap,synth_cells,42916
drm_demap,timed_endpoints,32895
drm_demap,wire_length_um,4.15183e+06
drm_demap_base,bench_idle_end_ns,1.46597e+06
drm_demap_base,bench_idle_start_ns,522
drm_demap_base,bench_lanes,2
drm_demap_base,bench_load_end_ns,1.08753e+06
drm_demap_base,bench_load_start_ns,835183
drm_demap_base,bench_pass_cycles,2075
drm_demap_base,cell_area_um2,900924
drm_demap_base,core_area_um2,5.23447e+06
drm_demap_base,die_area_um2,5.33615e+06
drm_demap_base,excepted_endpoints,3190
drm_demap_base,exceptions,10
drm_demap_base,hold_slack_ns,0.002074
drm_demap_base,max_delays_ns,11.111
drm_demap_base,pass_overhead_cycles,27
drm_demap_base,period_ns,11.111
drm_demap_base,power_mw,59.3783
drm_demap_base,setup_slack_ns,0.271556
drm_demap_base,synth_cells,42452
drm_demap_base,timed_endpoints,32579
drm_demap_base,wire_length_um,4.17765e+06
