name,figure,value
boomslang,bench_candidates_per_cycle,8
boomslang,bench_cycles_per_mb,1083.6
boomslang,cell_area_um2,3759.19
boomslang,core_area_um2,47377.8
boomslang,cycles_per_macroblock_at_8,1083.6
boomslang,die_area_um2,86751.3
boomslang,excepted_endpoints,348
boomslang,exceptions,14
boomslang,hold_slack_ns,0.0055
boomslang,max_delays_ns,0.909
boomslang,period_ns,0.909
boomslang,power_mw,260.593
boomslang,setup_slack_ns,0.088928
boomslang,synth_cells,15452
boomslang,timed_endpoints,30026
boomslang,wire_length_um,325473
boomslang_1250mhz,bench_candidates_per_cycle,8
boomslang_1250mhz,bench_cycles_per_mb,1083.6
boomslang_1250mhz,cell_area_um2,3849.24
boomslang_1250mhz,core_area_um2,47377.8
boomslang_1250mhz,cycles_per_macroblock_at_8,1083.6
boomslang_1250mhz,die_area_um2,86751.3
boomslang_1250mhz,excepted_endpoints,364
boomslang_1250mhz,exceptions,14
boomslang_1250mhz,hold_slack_ns,0.012005
boomslang_1250mhz,max_delays_ns,0.8
boomslang_1250mhz,period_ns,0.8
boomslang_1250mhz,power_mw,262.104
boomslang_1250mhz,setup_slack_ns,0.051993
boomslang_1250mhz,synth_cells,15651
boomslang_1250mhz,timed_endpoints,30042
boomslang_1250mhz,wire_length_um,331570
boomslang_compact,bench_candidates_per_cycle,8
boomslang_compact,bench_cycles_per_mb,1083.6
boomslang_compact,cell_area_um2,3781.99
boomslang_compact,core_area_um2,42981.4
boomslang_compact,cycles_per_macroblock_at_8,1083.6
boomslang_compact,die_area_um2,78752.3
boomslang_compact,excepted_endpoints,364
boomslang_compact,exceptions,14
boomslang_compact,hold_slack_ns,0.008547
boomslang_compact,max_delays_ns,0.909
boomslang_compact,period_ns,0.909
boomslang_compact,power_mw,258.743
boomslang_compact,setup_slack_ns,0.101655
boomslang_compact,synth_cells,15437
boomslang_compact,timed_endpoints,30042
boomslang_compact,wire_length_um,320941
boomslang_overrun,bench_candidates_per_cycle,8
boomslang_overrun,bench_cycles_per_mb,1083.6
boomslang_overrun,cell_area_um2,3759.19
boomslang_overrun,core_area_um2,47377.8
boomslang_overrun,cycles_per_macroblock_at_8,1083.6
boomslang_overrun,die_area_um2,86751.3
boomslang_overrun,excepted_endpoints,364
boomslang_overrun,exceptions,14
boomslang_overrun,hold_slack_ns,0.0055
boomslang_overrun,max_delays_ns,0.909
boomslang_overrun,period_ns,0.909
boomslang_overrun,power_mw,260.595
boomslang_overrun,setup_slack_ns,0.088928
boomslang_overrun,synth_cells,15437
boomslang_overrun,timed_endpoints,30034
boomslang_overrun,wire_length_um,326475
search_partition,bench_candidates_per_cycle,8
search_partition,bench_cycles_per_mb,1083.6
search_partition,cell_area_um2,2555.41
search_partition,core_area_um2,4986.59
search_partition,die_area_um2,9144.98
search_partition,excepted_endpoints,0
search_partition,exceptions,2
search_partition,hold_slack_ns,0.003934
search_partition,period_ns,0.909
search_partition,power_mw,31.9882
search_partition,setup_slack_ns,0.172345
search_partition,synth_cells,12249
search_partition,timed_endpoints,16116
search_partition,wire_length_um,111386
search_partition_1250mhz,bench_candidates_per_cycle,8
search_partition_1250mhz,bench_cycles_per_mb,1083.6
search_partition_1250mhz,cell_area_um2,2545.86
search_partition_1250mhz,core_area_um2,4986.59
search_partition_1250mhz,die_area_um2,9144.98
search_partition_1250mhz,excepted_endpoints,0
search_partition_1250mhz,exceptions,2
search_partition_1250mhz,hold_slack_ns,0.004624
search_partition_1250mhz,period_ns,0.8
search_partition_1250mhz,power_mw,32.0898
search_partition_1250mhz,setup_slack_ns,0.060695
search_partition_1250mhz,synth_cells,12192
search_partition_1250mhz,timed_endpoints,16128
search_partition_1250mhz,wire_length_um,113196
search_partition_compact,bench_candidates_per_cycle,8
search_partition_compact,bench_cycles_per_mb,1083.6
search_partition_compact,cell_area_um2,2531.54
search_partition_compact,core_area_um2,4158.74
search_partition_compact,die_area_um2,8297.3
search_partition_compact,excepted_endpoints,0
search_partition_compact,exceptions,2
search_partition_compact,hold_slack_ns,0.003886
search_partition_compact,period_ns,0.909
search_partition_compact,power_mw,31.7729
search_partition_compact,setup_slack_ns,0.162561
search_partition_compact,synth_cells,12249
search_partition_compact,timed_endpoints,16116
search_partition_compact,wire_length_um,103378
