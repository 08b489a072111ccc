name,figure,value
wpq_channel,bench_media_command_slot_use,0.5438
wpq_channel,bench_one_region_requests_per_cycle,1
wpq_channel,bench_read_hit_latency_cycles,4
wpq_channel,bench_requests_per_cycle,1
wpq_channel,cell_area_um2,18335.9
wpq_channel,core_area_um2,39040.2
wpq_channel,die_area_um2,40111.7
wpq_channel,excepted_endpoints,56000
wpq_channel,exceptions,17
wpq_channel,hold_slack_ns,0.003305
wpq_channel,max_delays_ns,17.222
wpq_channel,period_ns,1.111
wpq_channel,power_mw,88.7631
wpq_channel,setup_slack_ns,0.015056
wpq_channel,synth_cells,98834
wpq_channel,timed_endpoints,138187
wpq_channel,wire_length_um,818312
