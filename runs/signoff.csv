name,figure,value
primula_enc,bench_cycles,24932
primula_enc,bench_latency_cycles,29
primula_enc,bench_words_per_kcycle,1000
primula_enc,cell_area_um2,465236
primula_enc,core_area_um2,4.61589e+06
primula_enc,die_area_um2,4.81014e+06
primula_enc,excepted_endpoints,332
primula_enc,exceptions,7
primula_enc,hold_slack_ns,0.044868
primula_enc,max_delays_ns,6.45
primula_enc,period_ns,6.45
primula_enc,power_mw,212.141
primula_enc,setup_slack_ns,0.111543
primula_enc,synth_cells,17774
primula_enc,timed_endpoints,25828
primula_enc,wire_length_um,2.18565e+06
track_tile,bench_cycles,24932
track_tile,bench_latency_cycles,29
track_tile,bench_words_per_kcycle,1000
track_tile,cell_area_um2,452909
track_tile,core_area_um2,727749
track_tile,die_area_um2,741103
track_tile,excepted_endpoints,0
track_tile,exceptions,1
track_tile,hold_slack_ns,0.111299
track_tile,period_ns,6.45
track_tile,power_mw,41.0144
track_tile,setup_slack_ns,0.244988
track_tile,synth_cells,27024
track_tile,timed_endpoints,14486
track_tile,wire_length_um,1.66576e+06
