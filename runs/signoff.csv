name,figure,value
sched_bank,bench_cycles_per_task,8
sched_bank,bench_provide_dispatch_cycles,6
sched_bank,cell_area_um2,3634.21
sched_bank,core_area_um2,8868.37
sched_bank,die_area_um2,9614.87
sched_bank,excepted_endpoints,0
sched_bank,exceptions,4
sched_bank,hold_slack_ns,0.007305
sched_bank,period_ns,1
sched_bank,power_mw,10.9855
sched_bank,setup_slack_ns,0.045056
sched_bank,synth_cells,18730
sched_bank,timed_endpoints,18876
sched_bank,wire_length_um,159104
