name,figure,value
bpu,bench_blocks_per_kcycle,1000
bpu,bench_cycles,10439
bpu,bench_empty_table_blocks_per_kcycle,1000
bpu,bench_full_end_ns,5046
bpu,bench_full_start_ns,1519
bpu,bench_idle_end_ns,12176
bpu,bench_idle_start_ns,8649
bpu,bench_loop_blocks_per_kcycle,1000
bpu,bench_partial_end_ns,8598
bpu,bench_partial_start_ns,5071
bpu,bench_redirect_cycles,4
bpu,cell_area_um2,7611.61
bpu,core_area_um2,22281.3
bpu,die_area_um2,23615.9
bpu,excepted_endpoints,344
bpu,exceptions,13
bpu,hold_slack_ns,0.006045
bpu,max_delays_ns,11.176
bpu,period_ns,1.176
bpu,power_mw,49.9858
bpu,setup_slack_ns,0.003495
bpu,synth_cells,44650
bpu,timed_endpoints,47206
bpu,wire_length_um,402198
bpu_eco1,bench_blocks_per_kcycle,1000
bpu_eco1,bench_cycles,10439
bpu_eco1,bench_empty_table_blocks_per_kcycle,1000
bpu_eco1,bench_full_end_ns,5046
bpu_eco1,bench_full_start_ns,1519
bpu_eco1,bench_idle_end_ns,12176
bpu_eco1,bench_idle_start_ns,8649
bpu_eco1,bench_loop_blocks_per_kcycle,1000
bpu_eco1,bench_partial_end_ns,8598
bpu_eco1,bench_partial_start_ns,5071
bpu_eco1,bench_redirect_cycles,4
bpu_eco1,cell_area_um2,7618.43
bpu_eco1,core_area_um2,22281.3
bpu_eco1,die_area_um2,23615.9
bpu_eco1,excepted_endpoints,344
bpu_eco1,exceptions,13
bpu_eco1,hold_slack_ns,0.006045
bpu_eco1,max_delays_ns,11.176
bpu_eco1,period_ns,1.176
bpu_eco1,power_mw,49.9861
bpu_eco1,setup_slack_ns,0.003494
bpu_eco1,synth_cells,44666
bpu_eco1,timed_endpoints,47206
bpu_eco1,wire_length_um,403443
bpu_eco2,bench_blocks_per_kcycle,1000
bpu_eco2,bench_cycles,10439
bpu_eco2,bench_empty_table_blocks_per_kcycle,1000
bpu_eco2,bench_full_end_ns,5046
bpu_eco2,bench_full_start_ns,1519
bpu_eco2,bench_idle_end_ns,12176
bpu_eco2,bench_idle_start_ns,8649
bpu_eco2,bench_loop_blocks_per_kcycle,1000
bpu_eco2,bench_partial_end_ns,8598
bpu_eco2,bench_partial_start_ns,5071
bpu_eco2,bench_redirect_cycles,4
bpu_eco2,cell_area_um2,7618.43
bpu_eco2,core_area_um2,22281.3
bpu_eco2,die_area_um2,23615.9
bpu_eco2,excepted_endpoints,344
bpu_eco2,exceptions,13
bpu_eco2,hold_slack_ns,0.005756
bpu_eco2,max_delays_ns,11.176
bpu_eco2,period_ns,1.176
bpu_eco2,power_mw,49.5923
bpu_eco2,setup_slack_ns,0.004331
bpu_eco2,synth_cells,44666
bpu_eco2,timed_endpoints,47206
bpu_eco2,wire_length_um,403443
bpu_g950,bench_blocks_per_kcycle,1000
bpu_g950,bench_cycles,10459
bpu_g950,bench_empty_table_blocks_per_kcycle,1000
bpu_g950,bench_full_end_ns,4524
bpu_g950,bench_full_start_ns,1369
bpu_g950,bench_idle_end_ns,10902
bpu_g950,bench_idle_start_ns,7747
bpu_g950,bench_loop_blocks_per_kcycle,1000
bpu_g950,bench_partial_end_ns,7701
bpu_g950,bench_partial_start_ns,4546
bpu_g950,bench_redirect_cycles,4
bpu_g950,cell_area_um2,7717.73
bpu_g950,core_area_um2,22281.3
bpu_g950,die_area_um2,23615.9
bpu_g950,excepted_endpoints,344
bpu_g950,exceptions,13
bpu_g950,hold_slack_ns,0.009432
bpu_g950,max_delays_ns,11.052
bpu_g950,period_ns,1.052
bpu_g950,power_mw,55.6334
bpu_g950,setup_slack_ns,0.007452
bpu_g950,synth_cells,44666
bpu_g950,timed_endpoints,47206
bpu_g950,wire_length_um,410998
bpu_if12,bench_blocks_per_kcycle,1000
bpu_if12,bench_cycles,10439
bpu_if12,bench_empty_table_blocks_per_kcycle,1000
bpu_if12,bench_full_end_ns,5046
bpu_if12,bench_full_start_ns,1519
bpu_if12,bench_idle_end_ns,12176
bpu_if12,bench_idle_start_ns,8649
bpu_if12,bench_loop_blocks_per_kcycle,1000
bpu_if12,bench_partial_end_ns,8598
bpu_if12,bench_partial_start_ns,5071
bpu_if12,bench_redirect_cycles,4
bpu_if12,cell_area_um2,6625.98
bpu_if12,core_area_um2,20388.4
bpu_if12,die_area_um2,21666.1
bpu_if12,excepted_endpoints,344
bpu_if12,exceptions,13
bpu_if12,hold_slack_ns,0.006947
bpu_if12,max_delays_ns,11.176
bpu_if12,period_ns,1.176
bpu_if12,power_mw,49.135
bpu_if12,setup_slack_ns,0.014535
bpu_if12,synth_cells,39168
bpu_if12,timed_endpoints,39534
bpu_if12,wire_length_um,345230
