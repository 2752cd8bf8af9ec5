name,figure,value
bianca_vlsu_a0,bench_idx_to_req_cycles,5
bianca_vlsu_a0,bench_segs_per_kcycle,500
bianca_vlsu_a0,bench_short_segs_per_kcycle,500
bianca_vlsu_a0,bench_short_segs_per_kcycle_nf4,1000
bianca_vlsu_a0,bench_short_segs_per_kcycle_nf5,502
bianca_vlsu_a0,bench_width_change_reqs_per_kcycle,1000
bianca_vlsu_a0,bench_width_change_wide_reqs_per_4kcycle,2000
bianca_vlsu_a0,cell_area_um2,7720.65
bianca_vlsu_a0,core_area_um2,21924.4
bianca_vlsu_a0,die_area_um2,22577.8
bianca_vlsu_a0,excepted_endpoints,0
bianca_vlsu_a0,exceptions,1
bianca_vlsu_a0,hold_slack_ns,0.005294
bianca_vlsu_a0,period_ns,1.176
bianca_vlsu_a0,power_mw,69.3651
bianca_vlsu_a0,setup_slack_ns,0.068503
bianca_vlsu_a0,synth_cells,46877
bianca_vlsu_a0,timed_endpoints,43811
bianca_vlsu_a0,wire_length_um,414088
bianca_vlsu_b0,bench_idx_to_req_cycles,5
bianca_vlsu_b0,bench_segs_per_kcycle,500
bianca_vlsu_b0,bench_short_segs_per_kcycle,500
bianca_vlsu_b0,bench_short_segs_per_kcycle_nf4,1000
bianca_vlsu_b0,bench_short_segs_per_kcycle_nf5,502
bianca_vlsu_b0,bench_width_change_reqs_per_kcycle,1000
bianca_vlsu_b0,bench_width_change_wide_reqs_per_4kcycle,2000
bianca_vlsu_b0,cell_area_um2,7931.51
bianca_vlsu_b0,core_area_um2,21924.4
bianca_vlsu_b0,die_area_um2,22577.8
bianca_vlsu_b0,excepted_endpoints,0
bianca_vlsu_b0,exceptions,1
bianca_vlsu_b0,hold_slack_ns,0.002744
bianca_vlsu_b0,period_ns,1.176
bianca_vlsu_b0,power_mw,69.6269
bianca_vlsu_b0,setup_slack_ns,0.053625
bianca_vlsu_b0,synth_cells,46877
bianca_vlsu_b0,timed_endpoints,43811
bianca_vlsu_b0,wire_length_um,413347
