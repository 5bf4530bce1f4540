name,figure,value
tsu,bench_backlog_one_carrier,0.5
tsu,bench_backlog_two_carriers,1
tsu,bench_loop_cycles,72
tsu,bench_tasks_per_cycle,0.444
tsu,bench_wakeup_cycles,6
tsu,bench_wakeup_five_cycles,10
tsu,bench_window_entries,32
tsu,cell_area_um2,13453.8
tsu,core_area_um2,40052.7
tsu,die_area_um2,41850.5
tsu,excepted_endpoints,226
tsu,exceptions,25
tsu,hold_slack_ns,-0.192335
tsu,max_delays_ns,12.5
tsu,period_ns,8.13802
tsu,power_mw,89.1665
tsu,setup_slack_ns,-0.194136
tsu,synth_cells,83794
tsu,timed_endpoints,62939
tsu,wire_length_um,828374
