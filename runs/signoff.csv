name,figure,value
wpq_channel,bench_media_command_slot_use,0.537
wpq_channel,bench_one_region_requests_per_cycle,1
wpq_channel,bench_read_hit_latency_cycles,4
wpq_channel,bench_requests_per_cycle,1
wpq_channel,cell_area_um2,17472.4
wpq_channel,core_area_um2,39040.2
wpq_channel,die_area_um2,40111.7
wpq_channel,excepted_endpoints,354
wpq_channel,exceptions,18
wpq_channel,hold_slack_ns,0.000629
wpq_channel,max_delays_ns,17.222
wpq_channel,period_ns,1.111
wpq_channel,power_mw,87.0527
wpq_channel,setup_slack_ns,0.005325
wpq_channel,synth_cells,98180
wpq_channel,timed_endpoints,106448
wpq_channel,wire_length_um,815246
