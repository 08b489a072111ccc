name,figure,value
wpq_channel,bench_media_command_slot_use,0.5411
wpq_channel,bench_one_region_requests_per_cycle,1
wpq_channel,bench_read_hit_latency_cycles,4
wpq_channel,bench_requests_per_cycle,1
wpq_channel,cell_area_um2,18278.9
wpq_channel,core_area_um2,39040.2
wpq_channel,die_area_um2,40111.7
wpq_channel,excepted_endpoints,54794
wpq_channel,exceptions,17
wpq_channel,hold_slack_ns,0.005293
wpq_channel,max_delays_ns,17.222
wpq_channel,period_ns,1.111
wpq_channel,power_mw,89.4712
wpq_channel,setup_slack_ns,0.014018
wpq_channel,synth_cells,99746
wpq_channel,timed_endpoints,135342
wpq_channel,wire_length_um,850356
