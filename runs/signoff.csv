name,figure,value
wpq_channel,bench_media_command_slot_use,0.5446
wpq_channel,bench_read_hit_latency_cycles,4
wpq_channel,bench_requests_per_cycle,1
wpq_channel,cell_area_um2,13759.3
wpq_channel,core_area_um2,31938.3
wpq_channel,die_area_um2,32908
wpq_channel,excepted_endpoints,354
wpq_channel,exceptions,18
wpq_channel,hold_slack_ns,0.003686
wpq_channel,max_delays_ns,17.222
wpq_channel,period_ns,1.111
wpq_channel,setup_slack_ns,-0.044576
wpq_channel,synth_cells,77860
wpq_channel,timed_endpoints,85008
wpq_channel,wire_length_um,655442
