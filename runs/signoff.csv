name,figure,value
tsu,bench_backlog_one_carrier,0.5
tsu,bench_backlog_two_carriers,1
tsu,bench_loop_cycles,71
tsu,bench_pe_reuse_cycles,6
tsu,bench_tasks_per_cycle,0.451
tsu,bench_wakeup_admitted_plain_cycles,10
tsu,bench_wakeup_cycles,5
tsu,bench_wakeup_late_woken_cycles,10
tsu,bench_wakeup_older_woken_cycles,9
tsu,bench_wakeup_six_woken_cycles,10
tsu,bench_wakeup_stale_cycles,9
tsu,bench_wakeup_stale_oldest_cycles,10
tsu,bench_wakeup_starved_five_cycles,9
tsu,bench_wakeup_two_starved_cycles,8
tsu,bench_wakeup_urgent_burst_cycles,10
tsu,bench_wakeup_urgent_older_cycles,11
tsu,bench_window_entries,32
tsu,cell_area_um2,14856.9
tsu,core_area_um2,40052.7
tsu,die_area_um2,41850.5
tsu,excepted_endpoints,226
tsu,exceptions,25
tsu,hold_slack_ns,-0.04288
tsu,max_delays_ns,12.5
tsu,period_ns,8.13802
tsu,power_mw,88.9893
tsu,setup_slack_ns,-0.166756
tsu,synth_cells,84315
tsu,timed_endpoints,63863
tsu,wire_length_um,960778
