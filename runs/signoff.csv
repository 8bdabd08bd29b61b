name,figure,value
boomslang,bench_candidates_per_cycle,8
boomslang,bench_cycles_per_mb,1083.6
boomslang,cell_area_um2,3776.48
boomslang,core_area_um2,47377.8
boomslang,cycles_per_macroblock_at_8,1083.6
boomslang,die_area_um2,86751.3
boomslang,excepted_endpoints,348
boomslang,exceptions,14
boomslang,hold_slack_ns,0.002801
boomslang,max_delays_ns,0.909
boomslang,period_ns,0.909
boomslang,power_mw,258.907
boomslang,setup_slack_ns,0.08901
boomslang,synth_cells,15452
boomslang,timed_endpoints,29882
boomslang,wire_length_um,324410
boomslang_overrun,bench_candidates_per_cycle,8
boomslang_overrun,bench_cycles_per_mb,1083.6
boomslang_overrun,cell_area_um2,3776.48
boomslang_overrun,core_area_um2,47377.8
boomslang_overrun,cycles_per_macroblock_at_8,1083.6
boomslang_overrun,die_area_um2,86751.3
boomslang_overrun,excepted_endpoints,364
boomslang_overrun,exceptions,14
boomslang_overrun,hold_slack_ns,0.002801
boomslang_overrun,max_delays_ns,0.909
boomslang_overrun,period_ns,0.909
boomslang_overrun,power_mw,260.866
boomslang_overrun,setup_slack_ns,0.08901
boomslang_overrun,synth_cells,15437
boomslang_overrun,timed_endpoints,30034
boomslang_overrun,wire_length_um,325426
search_partition,bench_candidates_per_cycle,8
search_partition,bench_cycles_per_mb,1083.6
search_partition,cell_area_um2,2540.83
search_partition,core_area_um2,4986.59
search_partition,die_area_um2,9144.98
search_partition,excepted_endpoints,0
search_partition,exceptions,2
search_partition,hold_slack_ns,0.002971
search_partition,period_ns,0.909
search_partition,power_mw,31.8727
search_partition,setup_slack_ns,0.172477
search_partition,synth_cells,12249
search_partition,timed_endpoints,16068
search_partition,wire_length_um,112110
