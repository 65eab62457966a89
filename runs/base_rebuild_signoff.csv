# Written by `signoff run signoff/drm_demap.toml --record` in the rebuild of the tag base-1.1 (runs/base_rebuild_run.rst)
name,figure,value
drm_demap,bench_idle_end_ns,1.46597e+06
drm_demap,bench_idle_start_ns,522
drm_demap,bench_lanes,2
drm_demap,bench_load_end_ns,1.08753e+06
drm_demap,bench_load_start_ns,835183
drm_demap,bench_pass_cycles,2075
drm_demap,cell_area_um2,927296
drm_demap,core_area_um2,5.23447e+06
drm_demap,die_area_um2,5.33615e+06
drm_demap,excepted_endpoints,3186
drm_demap,exceptions,10
drm_demap,hold_slack_ns,0.023678
drm_demap,max_delays_ns,11.111
drm_demap,pass_overhead_cycles,27
drm_demap,period_ns,11.111
drm_demap,power_mw,63.0652
drm_demap,setup_slack_ns,0.411447
drm_demap,synth_cells,42287
drm_demap,timed_endpoints,32605
drm_demap,wire_length_um,4.25569e+06
