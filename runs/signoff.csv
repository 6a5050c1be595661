name,figure,value
pusch_drm,bench_llr_rate_norep,16
pusch_drm,bench_llr_rate_norep_stream,14.87
pusch_drm,bench_llr_rate_rep_stream,8.88
pusch_drm,bench_llr_rate_rep_worst,7.75
pusch_drm,cell_area_um2,11441.3
pusch_drm,core_area_um2,37774
pusch_drm,die_area_um2,39573.8
pusch_drm,excepted_endpoints,580
pusch_drm,exceptions,10
pusch_drm,hold_slack_ns,0.011201
pusch_drm,max_delays_ns,10.909
pusch_drm,period_ns,0.909
pusch_drm,power_mw,93.8951
pusch_drm,setup_slack_ns,0.034343
pusch_drm,synth_cells,52409
pusch_drm,timed_endpoints,53428
pusch_drm,wire_length_um,580615
pusch_drm_eco1,bench_llr_rate_norep,16
pusch_drm_eco1,bench_llr_rate_norep_stream,14.87
pusch_drm_eco1,bench_llr_rate_rep_stream,8.88
pusch_drm_eco1,bench_llr_rate_rep_worst,7.75
pusch_drm_eco1,cell_area_um2,11456.5
pusch_drm_eco1,core_area_um2,37774
pusch_drm_eco1,die_area_um2,39573.8
pusch_drm_eco1,excepted_endpoints,584
pusch_drm_eco1,exceptions,10
pusch_drm_eco1,hold_slack_ns,0.011201
pusch_drm_eco1,max_delays_ns,10.909
pusch_drm_eco1,period_ns,0.909
pusch_drm_eco1,power_mw,93.9051
pusch_drm_eco1,setup_slack_ns,0.033402
pusch_drm_eco1,synth_cells,52815
pusch_drm_eco1,timed_endpoints,53448
pusch_drm_eco1,wire_length_um,591874
