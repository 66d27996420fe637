name,figure,value
primula_enc,bench_cycles,24932
primula_enc,bench_latency_cycles,29
primula_enc,bench_words_per_kcycle,1000
primula_enc,cell_area_um2,464800
primula_enc,core_area_um2,4.63306e+06
primula_enc,die_area_um2,4.82764e+06
primula_enc,excepted_endpoints,332
primula_enc,exceptions,9
primula_enc,hold_slack_ns,0.024707
primula_enc,max_delays_ns,6.45
primula_enc,period_ns,6.45
primula_enc,power_mw,219.747
primula_enc,setup_slack_ns,0.06973
primula_enc,synth_cells,17720
primula_enc,timed_endpoints,29910
primula_enc,wire_length_um,2.2542e+06
primula_enc_170,bench_cycles,24932
primula_enc_170,bench_latency_cycles,29
primula_enc_170,bench_words_per_kcycle,1000
primula_enc_170,cell_area_um2,472221
primula_enc_170,core_area_um2,4.63306e+06
primula_enc_170,die_area_um2,4.82764e+06
primula_enc_170,excepted_endpoints,340
primula_enc_170,exceptions,9
primula_enc_170,hold_slack_ns,0.051904
primula_enc_170,max_delays_ns,5.88
primula_enc_170,period_ns,5.88
primula_enc_170,power_mw,204.388
primula_enc_170,setup_slack_ns,0.159166
primula_enc_170,synth_cells,17765
primula_enc_170,timed_endpoints,29859
primula_enc_170,wire_length_um,2.2685e+06
primula_enc_eco1,bench_cycles,24932
primula_enc_eco1,bench_latency_cycles,29
primula_enc_eco1,bench_words_per_kcycle,1000
primula_enc_eco1,cell_area_um2,464800
primula_enc_eco1,core_area_um2,4.63306e+06
primula_enc_eco1,die_area_um2,4.82764e+06
primula_enc_eco1,excepted_endpoints,332
primula_enc_eco1,exceptions,9
primula_enc_eco1,hold_slack_ns,0.024707
primula_enc_eco1,max_delays_ns,6.45
primula_enc_eco1,period_ns,6.45
primula_enc_eco1,power_mw,219.944
primula_enc_eco1,setup_slack_ns,0.06973
primula_enc_eco1,synth_cells,17720
primula_enc_eco1,timed_endpoints,29910
primula_enc_eco1,wire_length_um,2.2542e+06
primula_enc_eco2,bench_cycles,24932
primula_enc_eco2,bench_latency_cycles,29
primula_enc_eco2,bench_words_per_kcycle,1000
primula_enc_eco2,cell_area_um2,469628
primula_enc_eco2,core_area_um2,4.63306e+06
primula_enc_eco2,die_area_um2,4.82764e+06
primula_enc_eco2,excepted_endpoints,332
primula_enc_eco2,exceptions,9
primula_enc_eco2,hold_slack_ns,0.024707
primula_enc_eco2,max_delays_ns,6.45
primula_enc_eco2,period_ns,6.45
primula_enc_eco2,power_mw,220.312
primula_enc_eco2,setup_slack_ns,0.0655
primula_enc_eco2,synth_cells,17720
primula_enc_eco2,timed_endpoints,29910
primula_enc_eco2,wire_length_um,2.25772e+06
primula_enc_eco3,bench_cycles,24932
primula_enc_eco3,bench_latency_cycles,29
primula_enc_eco3,bench_words_per_kcycle,1000
primula_enc_eco3,cell_area_um2,469628
primula_enc_eco3,core_area_um2,4.63306e+06
primula_enc_eco3,die_area_um2,4.82764e+06
primula_enc_eco3,excepted_endpoints,336
primula_enc_eco3,exceptions,9
primula_enc_eco3,hold_slack_ns,0.023432
primula_enc_eco3,max_delays_ns,6.45
primula_enc_eco3,period_ns,6.45
primula_enc_eco3,power_mw,220.355
primula_enc_eco3,setup_slack_ns,0.052961
primula_enc_eco3,synth_cells,17826
primula_enc_eco3,timed_endpoints,29827
primula_enc_eco3,wire_length_um,2.31368e+06
primula_enc_lp,bench_cycles,24932
primula_enc_lp,bench_latency_cycles,29
primula_enc_lp,bench_words_per_kcycle,1000
primula_enc_lp,cell_area_um2,466831
primula_enc_lp,core_area_um2,4.63306e+06
primula_enc_lp,die_area_um2,4.82764e+06
primula_enc_lp,excepted_endpoints,338
primula_enc_lp,exceptions,9
primula_enc_lp,hold_slack_ns,0.061673
primula_enc_lp,max_delays_ns,6.45
primula_enc_lp,period_ns,6.45
primula_enc_lp,power_mw,182.622
primula_enc_lp,setup_slack_ns,0.198455
primula_enc_lp,synth_cells,17809
primula_enc_lp,timed_endpoints,29858
primula_enc_lp,wire_length_um,2.20389e+06
primula_enc_spares,bench_cycles,24932
primula_enc_spares,bench_latency_cycles,29
primula_enc_spares,bench_words_per_kcycle,1000
primula_enc_spares,cell_area_um2,469628
primula_enc_spares,core_area_um2,4.63306e+06
primula_enc_spares,die_area_um2,4.82764e+06
primula_enc_spares,excepted_endpoints,332
primula_enc_spares,exceptions,9
primula_enc_spares,hold_slack_ns,0.024707
primula_enc_spares,max_delays_ns,6.45
primula_enc_spares,period_ns,6.45
primula_enc_spares,power_mw,220.024
primula_enc_spares,setup_slack_ns,0.0655
primula_enc_spares,synth_cells,17720
primula_enc_spares,timed_endpoints,29910
primula_enc_spares,wire_length_um,2.25772e+06
track_tile,bench_cycles,24932
track_tile,bench_latency_cycles,29
track_tile,bench_words_per_kcycle,1000
track_tile,cell_area_um2,454491
track_tile,core_area_um2,731385
track_tile,die_area_um2,744775
track_tile,excepted_endpoints,0
track_tile,exceptions,2
track_tile,hold_slack_ns,0.096555
track_tile,period_ns,6.45
track_tile,power_mw,42.7564
track_tile,setup_slack_ns,0.048027
track_tile,synth_cells,27247
track_tile,timed_endpoints,16881
track_tile,wire_length_um,1.7855e+06
track_tile_170,bench_cycles,24932
track_tile_170,bench_latency_cycles,29
track_tile_170,bench_words_per_kcycle,1000
track_tile_170,cell_area_um2,452522
track_tile_170,core_area_um2,731385
track_tile_170,die_area_um2,744775
track_tile_170,excepted_endpoints,0
track_tile_170,exceptions,2
track_tile_170,hold_slack_ns,0.084534
track_tile_170,period_ns,5.88
track_tile_170,power_mw,40.3629
track_tile_170,setup_slack_ns,0.170162
track_tile_170,synth_cells,26964
track_tile_170,timed_endpoints,16971
track_tile_170,wire_length_um,1.70677e+06
track_tile_eco1,bench_cycles,24932
track_tile_eco1,bench_latency_cycles,29
track_tile_eco1,bench_words_per_kcycle,1000
track_tile_eco1,cell_area_um2,455293
track_tile_eco1,core_area_um2,731385
track_tile_eco1,die_area_um2,744775
track_tile_eco1,excepted_endpoints,0
track_tile_eco1,exceptions,2
track_tile_eco1,hold_slack_ns,0.097137
track_tile_eco1,period_ns,6.45
track_tile_eco1,power_mw,42.8057
track_tile_eco1,setup_slack_ns,0.047308
track_tile_eco1,synth_cells,27265
track_tile_eco1,timed_endpoints,16916
track_tile_eco1,wire_length_um,1.79431e+06
track_tile_eco2,bench_cycles,24932
track_tile_eco2,bench_latency_cycles,29
track_tile_eco2,bench_words_per_kcycle,1000
track_tile_eco2,cell_area_um2,457672
track_tile_eco2,core_area_um2,731385
track_tile_eco2,die_area_um2,744775
track_tile_eco2,excepted_endpoints,0
track_tile_eco2,exceptions,2
track_tile_eco2,hold_slack_ns,0.097836
track_tile_eco2,period_ns,6.45
track_tile_eco2,power_mw,42.8912
track_tile_eco2,setup_slack_ns,0.039778
track_tile_eco2,synth_cells,27555
track_tile_eco2,timed_endpoints,16965
track_tile_eco2,wire_length_um,1.80739e+06
track_tile_lp,bench_cycles,24932
track_tile_lp,bench_latency_cycles,29
track_tile_lp,bench_words_per_kcycle,1000
track_tile_lp,cell_area_um2,454273
track_tile_lp,core_area_um2,731385
track_tile_lp,die_area_um2,744775
track_tile_lp,excepted_endpoints,0
track_tile_lp,exceptions,2
track_tile_lp,hold_slack_ns,0.100476
track_tile_lp,period_ns,6.45
track_tile_lp,power_mw,35.9136
track_tile_lp,setup_slack_ns,0.035106
track_tile_lp,synth_cells,27747
track_tile_lp,timed_endpoints,16971
track_tile_lp,wire_length_um,1.73444e+06
track_tile_spares,bench_cycles,24932
track_tile_spares,bench_latency_cycles,29
track_tile_spares,bench_words_per_kcycle,1000
track_tile_spares,cell_area_um2,457672
track_tile_spares,core_area_um2,731385
track_tile_spares,die_area_um2,744775
track_tile_spares,excepted_endpoints,0
track_tile_spares,exceptions,2
track_tile_spares,hold_slack_ns,0.097137
track_tile_spares,period_ns,6.45
track_tile_spares,power_mw,42.8194
track_tile_spares,setup_slack_ns,0.040257
track_tile_spares,synth_cells,27265
track_tile_spares,timed_endpoints,16916
track_tile_spares,wire_length_um,1.79604e+06
