name,figure,value
atu_slice,bench_cycles,11038
atu_slice,bench_hit_latency_cycles,7
atu_slice,bench_translations_per_cycle,1
atu_slice,cell_area_um2,5306.41
atu_slice,core_area_um2,18739.2
atu_slice,die_area_um2,19344
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.012646
atu_slice,period_ns,1.25
atu_slice,power_mw,38.2557
atu_slice,setup_slack_ns,0.104194
atu_slice,synth_cells,26836
atu_slice,timed_endpoints,30450
atu_slice,wire_length_um,324161
atu_slice_31,bench_cycles,11038
atu_slice_31,bench_hit_latency_cycles,7
atu_slice_31,bench_translations_per_cycle,1
atu_slice_31,cell_area_um2,5161.07
atu_slice_31,core_area_um2,15004.4
atu_slice_31,die_area_um2,15546.1
atu_slice_31,excepted_endpoints,0
atu_slice_31,exceptions,2
atu_slice_31,hold_slack_ns,0.009009
atu_slice_31,own_power_mw,2.83121
atu_slice_31,period_ns,1.25
atu_slice_31,power_mw,38.1683
atu_slice_31,setup_slack_ns,0.07812
atu_slice_31,synth_cells,26836
atu_slice_31,timed_endpoints,30450
atu_slice_31,wire_length_um,297084
atu_slice_32,bench_cycles,11038
atu_slice_32,bench_hit_latency_cycles,7
atu_slice_32,bench_translations_per_cycle,1
atu_slice_32,cell_area_um2,5180.23
atu_slice_32,core_area_um2,15004.4
atu_slice_32,die_area_um2,15546.1
atu_slice_32,excepted_endpoints,0
atu_slice_32,exceptions,2
atu_slice_32,hold_slack_ns,0.01013
atu_slice_32,own_power_mw,2.87304
atu_slice_32,period_ns,1.25
atu_slice_32,power_mw,38.2103
atu_slice_32,setup_slack_ns,0.084156
atu_slice_32,synth_cells,26876
atu_slice_32,timed_endpoints,30506
atu_slice_32,wire_length_um,308437
atu_slice_33,bench_cycles,11038
atu_slice_33,bench_hit_latency_cycles,7
atu_slice_33,bench_translations_per_cycle,1
atu_slice_33,cell_area_um2,5214.55
atu_slice_33,core_area_um2,15004.4
atu_slice_33,die_area_um2,15546.1
atu_slice_33,excepted_endpoints,0
atu_slice_33,exceptions,2
atu_slice_33,hold_slack_ns,0.010047
atu_slice_33,own_power_mw,2.87599
atu_slice_33,period_ns,1.25
atu_slice_33,power_mw,38.2137
atu_slice_33,setup_slack_ns,0.089239
atu_slice_33,synth_cells,26905
atu_slice_33,timed_endpoints,30506
atu_slice_33,wire_length_um,316131
atu_slice_34,bench_cycles,11038
atu_slice_34,bench_hit_latency_cycles,7
atu_slice_34,bench_translations_per_cycle,1
atu_slice_34,cell_area_um2,5214.55
atu_slice_34,core_area_um2,15004.4
atu_slice_34,die_area_um2,15546.1
atu_slice_34,excepted_endpoints,0
atu_slice_34,exceptions,2
atu_slice_34,hold_slack_ns,0.010047
atu_slice_34,own_power_mw,2.87599
atu_slice_34,period_ns,1.25
atu_slice_34,power_mw,38.2137
atu_slice_34,setup_slack_ns,0.089239
atu_slice_34,synth_cells,26905
atu_slice_34,timed_endpoints,30506
atu_slice_34,wire_length_um,316131
atu_slice_compact,bench_cycles,11038
atu_slice_compact,bench_hit_latency_cycles,7
atu_slice_compact,bench_translations_per_cycle,1
atu_slice_compact,cell_area_um2,5358.02
atu_slice_compact,core_area_um2,15004.4
atu_slice_compact,die_area_um2,15546.1
atu_slice_compact,excepted_endpoints,0
atu_slice_compact,exceptions,2
atu_slice_compact,hold_slack_ns,0.012439
atu_slice_compact,own_power_mw,2.97757
atu_slice_compact,period_ns,1.25
atu_slice_compact,power_mw,38.3147
atu_slice_compact,setup_slack_ns,0.118756
atu_slice_compact,synth_cells,26836
atu_slice_compact,timed_endpoints,30450
atu_slice_compact,wire_length_um,302683
atu_slice_g900,bench_cycles,11243
atu_slice_g900,bench_hit_latency_cycles,7
atu_slice_g900,bench_translations_per_cycle,1
atu_slice_g900,cell_area_um2,5361.46
atu_slice_g900,core_area_um2,18739.2
atu_slice_g900,die_area_um2,19344
atu_slice_g900,excepted_endpoints,0
atu_slice_g900,exceptions,2
atu_slice_g900,hold_slack_ns,0.009693
atu_slice_g900,own_power_mw,3.4147
atu_slice_g900,period_ns,1.111
atu_slice_g900,power_mw,41.1564
atu_slice_g900,setup_slack_ns,0.030776
atu_slice_g900,synth_cells,26763
atu_slice_g900,timed_endpoints,30450
atu_slice_g900,wire_length_um,332900
atu_top,bench_cycles,11038
atu_top,bench_hit_latency_cycles,7
atu_top,bench_translations_per_cycle,1
atu_top,cell_area_um2,3842.37
atu_top,core_area_um2,26223.5
atu_top,die_area_um2,189516
atu_top,excepted_endpoints,821
atu_top,exceptions,20
atu_top,hold_slack_ns,0.002027
atu_top,max_delays_ns,11.25
atu_top,period_ns,1.25
atu_top,power_mw,312.046
atu_top,setup_slack_ns,0.16395
atu_top,synth_cells,11279
atu_top,timed_endpoints,26742
atu_top,wire_length_um,513384
atu_top_31,bench_cycles,11038
atu_top_31,bench_hit_latency_cycles,7
atu_top_31,bench_translations_per_cycle,1
atu_top_31,cell_area_um2,3442.37
atu_top_31,core_area_um2,23579.8
atu_top_31,die_area_um2,155359
atu_top_31,excepted_endpoints,821
atu_top_31,exceptions,20
atu_top_31,hold_slack_ns,0.008042
atu_top_31,max_delays_ns,11.25
atu_top_31,own_power_mw,5.54405
atu_top_31,period_ns,1.25
atu_top_31,power_mw,310.891
atu_top_31,setup_slack_ns,0.069106
atu_top_31,synth_cells,11299
atu_top_31,timed_endpoints,26742
atu_top_31,wire_length_um,478927
atu_top_32,bench_cycles,11038
atu_top_32,bench_hit_latency_cycles,7
atu_top_32,bench_translations_per_cycle,1
atu_top_32,cell_area_um2,3449.31
atu_top_32,core_area_um2,23579.8
atu_top_32,die_area_um2,155359
atu_top_32,excepted_endpoints,821
atu_top_32,exceptions,20
atu_top_32,hold_slack_ns,0.008072
atu_top_32,max_delays_ns,11.25
atu_top_32,own_power_mw,5.55507
atu_top_32,period_ns,1.25
atu_top_32,power_mw,311.237
atu_top_32,setup_slack_ns,0.069051
atu_top_32,synth_cells,11299
atu_top_32,timed_endpoints,26742
atu_top_32,wire_length_um,468769
atu_top_33,bench_cycles,11038
atu_top_33,bench_hit_latency_cycles,7
atu_top_33,bench_translations_per_cycle,1
atu_top_33,cell_area_um2,3483.03
atu_top_33,core_area_um2,23579.8
atu_top_33,die_area_um2,155359
atu_top_33,excepted_endpoints,821
atu_top_33,exceptions,20
atu_top_33,hold_slack_ns,0.008101
atu_top_33,max_delays_ns,11.25
atu_top_33,own_power_mw,5.61724
atu_top_33,period_ns,1.25
atu_top_33,power_mw,311.327
atu_top_33,setup_slack_ns,0.069067
atu_top_33,synth_cells,11295
atu_top_33,timed_endpoints,26742
atu_top_33,wire_length_um,468180
atu_top_33_eco,bench_cycles,11038
atu_top_33_eco,bench_hit_latency_cycles,7
atu_top_33_eco,bench_translations_per_cycle,1
atu_top_33_eco,cell_area_um2,3449.34
atu_top_33_eco,core_area_um2,23579.8
atu_top_33_eco,die_area_um2,155359
atu_top_33_eco,excepted_endpoints,821
atu_top_33_eco,exceptions,20
atu_top_33_eco,hold_slack_ns,0.007596
atu_top_33_eco,max_delays_ns,11.25
atu_top_33_eco,own_power_mw,5.565
atu_top_33_eco,period_ns,1.25
atu_top_33_eco,power_mw,311.275
atu_top_33_eco,setup_slack_ns,0.066629
atu_top_33_eco,synth_cells,11299
atu_top_33_eco,timed_endpoints,26742
atu_top_33_eco,wire_length_um,468862
atu_top_34,bench_cycles,11038
atu_top_34,bench_hit_latency_cycles,7
atu_top_34,bench_translations_per_cycle,1
atu_top_34,cell_area_um2,3440.09
atu_top_34,core_area_um2,23579.8
atu_top_34,die_area_um2,155359
atu_top_34,excepted_endpoints,821
atu_top_34,exceptions,20
atu_top_34,hold_slack_ns,0.008397
atu_top_34,max_delays_ns,11.25
atu_top_34,own_power_mw,5.56084
atu_top_34,period_ns,1.25
atu_top_34,power_mw,311.271
atu_top_34,setup_slack_ns,0.069655
atu_top_34,synth_cells,11402
atu_top_34,timed_endpoints,26772
atu_top_34,wire_length_um,476358
atu_top_compact,bench_cycles,11038
atu_top_compact,bench_hit_latency_cycles,7
atu_top_compact,bench_translations_per_cycle,1
atu_top_compact,cell_area_um2,3481.84
atu_top_compact,core_area_um2,23579.8
atu_top_compact,die_area_um2,155359
atu_top_compact,excepted_endpoints,821
atu_top_compact,exceptions,20
atu_top_compact,hold_slack_ns,0.009087
atu_top_compact,max_delays_ns,11.25
atu_top_compact,own_power_mw,5.57295
atu_top_compact,period_ns,1.25
atu_top_compact,power_mw,312.091
atu_top_compact,setup_slack_ns,0.156668
atu_top_compact,synth_cells,11299
atu_top_compact,timed_endpoints,26742
atu_top_compact,wire_length_um,473334
atu_top_eco1,bench_cycles,11038
atu_top_eco1,bench_hit_latency_cycles,7
atu_top_eco1,bench_translations_per_cycle,1
atu_top_eco1,cell_area_um2,3843.48
atu_top_eco1,core_area_um2,26223.5
atu_top_eco1,die_area_um2,189516
atu_top_eco1,excepted_endpoints,821
atu_top_eco1,exceptions,20
atu_top_eco1,hold_slack_ns,0.002027
atu_top_eco1,max_delays_ns,11.25
atu_top_eco1,period_ns,1.25
atu_top_eco1,power_mw,312.046
atu_top_eco1,setup_slack_ns,0.163951
atu_top_eco1,synth_cells,11291
atu_top_eco1,timed_endpoints,26742
atu_top_eco1,wire_length_um,513499
atu_top_eco2,bench_cycles,11038
atu_top_eco2,bench_hit_latency_cycles,7
atu_top_eco2,bench_translations_per_cycle,1
atu_top_eco2,cell_area_um2,3646.33
atu_top_eco2,core_area_um2,26223.5
atu_top_eco2,die_area_um2,189516
atu_top_eco2,excepted_endpoints,821
atu_top_eco2,exceptions,20
atu_top_eco2,hold_slack_ns,0.008761
atu_top_eco2,max_delays_ns,11.25
atu_top_eco2,own_cells_without_spares,17982
atu_top_eco2,own_power_mw,5.94435
atu_top_eco2,period_ns,1.25
atu_top_eco2,power_mw,311.99
atu_top_eco2,setup_slack_ns,0.187552
atu_top_eco2,synth_cells,11296
atu_top_eco2,timed_endpoints,26742
atu_top_eco2,wire_length_um,505838
atu_top_g900,bench_cycles,11243
atu_top_g900,bench_hit_latency_cycles,7
atu_top_g900,bench_translations_per_cycle,1
atu_top_g900,cell_area_um2,3646.46
atu_top_g900,core_area_um2,26223.5
atu_top_g900,die_area_um2,189516
atu_top_g900,excepted_endpoints,821
atu_top_g900,exceptions,20
atu_top_g900,hold_slack_ns,0.008974
atu_top_g900,max_delays_ns,11.111
atu_top_g900,own_power_mw,6.58616
atu_top_g900,period_ns,1.111
atu_top_g900,power_mw,335.838
atu_top_g900,setup_slack_ns,0.079179
atu_top_g900,synth_cells,11285
atu_top_g900,timed_endpoints,26742
atu_top_g900,wire_length_um,525997
atu_top_rel12,bench_cycles,11038
atu_top_rel12,bench_hit_latency_cycles,7
atu_top_rel12,bench_translations_per_cycle,1
atu_top_rel12,cell_area_um2,3638.19
atu_top_rel12,core_area_um2,26223.5
atu_top_rel12,die_area_um2,189516
atu_top_rel12,excepted_endpoints,821
atu_top_rel12,exceptions,20
atu_top_rel12,hold_slack_ns,0.011452
atu_top_rel12,max_delays_ns,11.25
atu_top_rel12,own_cells_without_spares,18223
atu_top_rel12,own_power_mw,6.0475
atu_top_rel12,period_ns,1.25
atu_top_rel12,power_mw,312.093
atu_top_rel12,setup_slack_ns,0.166285
atu_top_rel12,synth_cells,11291
atu_top_rel12,timed_endpoints,26742
atu_top_rel12,wire_length_um,505819
atu_top_rel13,bench_cycles,11038
atu_top_rel13,bench_hit_latency_cycles,7
atu_top_rel13,bench_translations_per_cycle,1
atu_top_rel13,cell_area_um2,3646.33
atu_top_rel13,core_area_um2,26223.5
atu_top_rel13,die_area_um2,189516
atu_top_rel13,excepted_endpoints,821
atu_top_rel13,exceptions,20
atu_top_rel13,hold_slack_ns,0.008761
atu_top_rel13,max_delays_ns,11.25
atu_top_rel13,own_cells_without_spares,17982
atu_top_rel13,own_power_mw,5.94412
atu_top_rel13,period_ns,1.25
atu_top_rel13,power_mw,311.99
atu_top_rel13,setup_slack_ns,0.187427
atu_top_rel13,synth_cells,11291
atu_top_rel13,timed_endpoints,26742
atu_top_rel13,wire_length_um,505011
