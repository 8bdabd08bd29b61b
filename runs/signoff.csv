name,figure,value
boomslang,bench_candidates_per_cycle,8
boomslang,bench_cycles_per_mb,1083.6
boomslang,cell_area_um2,3770.84
boomslang,core_area_um2,47377.8
boomslang,cycles_per_macroblock_at_8,1083.6
boomslang,die_area_um2,86751.3
boomslang,excepted_endpoints,19944
boomslang,exceptions,15
boomslang,hold_slack_ns,0.006245
boomslang,max_delays_ns,10.909
boomslang,period_ns,0.909
boomslang,power_mw,260.269
boomslang,setup_slack_ns,0.096487
boomslang,synth_cells,15452
boomslang,timed_endpoints,36558
boomslang,wire_length_um,323310
boomslang_1250mhz,bench_candidates_per_cycle,8
boomslang_1250mhz,bench_cycles_per_mb,1083.6
boomslang_1250mhz,cell_area_um2,3865.04
boomslang_1250mhz,core_area_um2,47377.8
boomslang_1250mhz,cycles_per_macroblock_at_8,1083.6
boomslang_1250mhz,die_area_um2,86751.3
boomslang_1250mhz,excepted_endpoints,19972
boomslang_1250mhz,exceptions,15
boomslang_1250mhz,hold_slack_ns,0.012575
boomslang_1250mhz,max_delays_ns,10.8
boomslang_1250mhz,period_ns,0.8
boomslang_1250mhz,power_mw,262.709
boomslang_1250mhz,setup_slack_ns,0.059503
boomslang_1250mhz,synth_cells,15651
boomslang_1250mhz,timed_endpoints,36578
boomslang_1250mhz,wire_length_um,337546
boomslang_compact,bench_candidates_per_cycle,8
boomslang_compact,bench_cycles_per_mb,1083.6
boomslang_compact,cell_area_um2,3784.38
boomslang_compact,core_area_um2,42981.4
boomslang_compact,cycles_per_macroblock_at_8,1083.6
boomslang_compact,die_area_um2,78752.3
boomslang_compact,excepted_endpoints,19972
boomslang_compact,exceptions,15
boomslang_compact,hold_slack_ns,0.010062
boomslang_compact,max_delays_ns,10.909
boomslang_compact,period_ns,0.909
boomslang_compact,power_mw,259.251
boomslang_compact,setup_slack_ns,0.106144
boomslang_compact,synth_cells,15437
boomslang_compact,timed_endpoints,36578
boomslang_compact,wire_length_um,328742
boomslang_overrun,bench_candidates_per_cycle,8
boomslang_overrun,bench_cycles_per_mb,1083.6
boomslang_overrun,cell_area_um2,3770.84
boomslang_overrun,core_area_um2,47377.8
boomslang_overrun,cycles_per_macroblock_at_8,1083.6
boomslang_overrun,die_area_um2,86751.3
boomslang_overrun,excepted_endpoints,19960
boomslang_overrun,exceptions,15
boomslang_overrun,hold_slack_ns,0.006245
boomslang_overrun,max_delays_ns,10.909
boomslang_overrun,period_ns,0.909
boomslang_overrun,power_mw,260.271
boomslang_overrun,setup_slack_ns,0.096487
boomslang_overrun,synth_cells,15437
boomslang_overrun,timed_endpoints,36566
boomslang_overrun,wire_length_um,324360
search_partition,bench_candidates_per_cycle,8
search_partition,bench_cycles_per_mb,1083.6
search_partition,cell_area_um2,2570.26
search_partition,core_area_um2,4986.59
search_partition,die_area_um2,9144.98
search_partition,excepted_endpoints,0
search_partition,exceptions,1
search_partition,hold_slack_ns,0.004082
search_partition,period_ns,0.909
search_partition,power_mw,31.9301
search_partition,setup_slack_ns,0.150031
search_partition,synth_cells,12249
search_partition,timed_endpoints,19932
search_partition,wire_length_um,113371
search_partition_1250mhz,bench_candidates_per_cycle,8
search_partition_1250mhz,bench_cycles_per_mb,1083.6
search_partition_1250mhz,cell_area_um2,2565.51
search_partition_1250mhz,core_area_um2,4986.59
search_partition_1250mhz,die_area_um2,9144.98
search_partition_1250mhz,excepted_endpoints,0
search_partition_1250mhz,exceptions,1
search_partition_1250mhz,hold_slack_ns,0.003701
search_partition_1250mhz,period_ns,0.8
search_partition_1250mhz,power_mw,32.1582
search_partition_1250mhz,setup_slack_ns,0.036385
search_partition_1250mhz,synth_cells,12192
search_partition_1250mhz,timed_endpoints,19950
search_partition_1250mhz,wire_length_um,114327
search_partition_compact,bench_candidates_per_cycle,8
search_partition_compact,bench_cycles_per_mb,1083.6
search_partition_compact,cell_area_um2,2561.71
search_partition_compact,core_area_um2,4158.74
search_partition_compact,die_area_um2,8297.3
search_partition_compact,excepted_endpoints,0
search_partition_compact,exceptions,1
search_partition_compact,hold_slack_ns,0.006126
search_partition_compact,period_ns,0.909
search_partition_compact,power_mw,31.8106
search_partition_compact,setup_slack_ns,0.169306
search_partition_compact,synth_cells,12249
search_partition_compact,timed_endpoints,19932
search_partition_compact,wire_length_um,104023
