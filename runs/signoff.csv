name,figure,value
orchid_shard,bench_alert_latency_cycles,18
orchid_shard,bench_hotkey_kevent_cycles,5902
orchid_shard,bench_reset_ready_cycles,270
orchid_shard,bench_shard_kevent_cycles,1980
orchid_shard,bench_virus_kevent_cycles,1000
orchid_shard,cell_area_um2,3397.55
orchid_shard,core_area_um2,17007.2
orchid_shard,die_area_um2,17583.2
orchid_shard,excepted_endpoints,0
orchid_shard,exceptions,6
orchid_shard,hold_slack_ns,0.014222
orchid_shard,period_ns,1.176
orchid_shard,power_mw,27.8039
orchid_shard,setup_slack_ns,0.022633
orchid_shard,synth_cells,23820
orchid_shard,timed_endpoints,20767
orchid_shard,wire_length_um,170254
orchid_top,bench_alert_latency_cycles,18
orchid_top,bench_hotkey_kevent_cycles,5902
orchid_top,bench_reset_ready_cycles,270
orchid_top,bench_shard_kevent_cycles,1980
orchid_top,bench_virus_kevent_cycles,1000
orchid_top,cell_area_um2,4004.4
orchid_top,core_area_um2,99072.8
orchid_top,die_area_um2,100508
orchid_top,excepted_endpoints,558
orchid_top,exceptions,12
orchid_top,hold_slack_ns,0.014292
orchid_top,max_delays_ns,1.176
orchid_top,period_ns,1.176
orchid_top,power_mw,123.576
orchid_top,setup_slack_ns,0.038043
orchid_top,synth_cells,16894
orchid_top,timed_endpoints,50456
orchid_top,wire_length_um,236648
