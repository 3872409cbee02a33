name,figure,value
kinsale_tsu,bench_cycles_per_task,8
kinsale_tsu,bench_provide_dispatch_cycles,6
kinsale_tsu,cell_area_um2,4678.14
kinsale_tsu,core_area_um2,127158
kinsale_tsu,die_area_um2,129943
kinsale_tsu,excepted_endpoints,2852
kinsale_tsu,exceptions,12
kinsale_tsu,hold_slack_ns,0.010618
kinsale_tsu,max_delays_ns,3
kinsale_tsu,period_ns,10
kinsale_tsu,power_mw,106.253
kinsale_tsu,setup_slack_ns,0.012753
kinsale_tsu,synth_cells,25723
kinsale_tsu,timed_endpoints,23743
kinsale_tsu,wire_length_um,311257
sched_bank,bench_cycles_per_task,8
sched_bank,bench_provide_dispatch_cycles,6
sched_bank,cell_area_um2,3658.66
sched_bank,core_area_um2,9786.56
sched_bank,die_area_um2,10570.4
sched_bank,excepted_endpoints,0
sched_bank,exceptions,4
sched_bank,hold_slack_ns,0.008781
sched_bank,period_ns,1
sched_bank,power_mw,10.9012
sched_bank,setup_slack_ns,0.04487
sched_bank,synth_cells,18719
sched_bank,timed_endpoints,18876
sched_bank,wire_length_um,156310
