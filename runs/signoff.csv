name,figure,value
orchid_shard,bench_alert_latency_cycles,17
orchid_shard,bench_hotkey_kevent_cycles,2961
orchid_shard,bench_reset_ready_cycles,270
orchid_shard,bench_shard_kevent_cycles,1980
orchid_shard,bench_virus_kevent_cycles,1000
orchid_shard,cell_area_um2,4410.76
orchid_shard,core_area_um2,18971.2
orchid_shard,die_area_um2,19579.6
orchid_shard,excepted_endpoints,0
orchid_shard,exceptions,6
orchid_shard,hold_slack_ns,0.014668
orchid_shard,period_ns,1.176
orchid_shard,power_mw,27.4295
orchid_shard,setup_slack_ns,0.001206
orchid_shard,synth_cells,31508
orchid_shard,timed_endpoints,22885
orchid_shard,wire_length_um,234964
