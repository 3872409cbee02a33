name,figure,value
kinsale_tsu,bench_cycles_per_task,8
kinsale_tsu,bench_provide_dispatch_cycles,6
kinsale_tsu,cell_area_um2,4306.39
kinsale_tsu,core_area_um2,125635
kinsale_tsu,die_area_um2,128405
kinsale_tsu,excepted_endpoints,2854
kinsale_tsu,exceptions,12
kinsale_tsu,hold_slack_ns,0.012144
kinsale_tsu,max_delays_ns,3
kinsale_tsu,period_ns,10
kinsale_tsu,power_mw,63.1728
kinsale_tsu,setup_slack_ns,0.027233
kinsale_tsu,synth_cells,23525
kinsale_tsu,timed_endpoints,23735
kinsale_tsu,wire_length_um,313054
sched_bank,bench_cycles_per_task,8
sched_bank,bench_provide_dispatch_cycles,6
sched_bank,cell_area_um2,3584.73
sched_bank,core_area_um2,9614.87
sched_bank,die_area_um2,10391.2
sched_bank,excepted_endpoints,0
sched_bank,exceptions,4
sched_bank,hold_slack_ns,0.004136
sched_bank,period_ns,0.909
sched_bank,power_mw,5.56622
sched_bank,setup_slack_ns,0.047087
sched_bank,synth_cells,18740
sched_bank,timed_endpoints,18882
sched_bank,wire_length_um,170151
