name,figure,value
kinsale_tsu,bench_cycles_per_task,8
kinsale_tsu,bench_provide_dispatch_cycles,6
kinsale_tsu,cell_area_um2,4197.96
kinsale_tsu,core_area_um2,127158
kinsale_tsu,die_area_um2,129943
kinsale_tsu,excepted_endpoints,2854
kinsale_tsu,exceptions,12
kinsale_tsu,hold_slack_ns,0.012575
kinsale_tsu,max_delays_ns,3
kinsale_tsu,period_ns,10
kinsale_tsu,power_mw,105.711
kinsale_tsu,setup_slack_ns,0.010609
kinsale_tsu,synth_cells,25712
kinsale_tsu,timed_endpoints,23735
kinsale_tsu,wire_length_um,313730
sched_bank,bench_cycles_per_task,8
sched_bank,bench_provide_dispatch_cycles,6
sched_bank,cell_area_um2,3634.02
sched_bank,core_area_um2,9786.56
sched_bank,die_area_um2,10570.4
sched_bank,excepted_endpoints,0
sched_bank,exceptions,4
sched_bank,hold_slack_ns,0.007434
sched_bank,period_ns,1
sched_bank,power_mw,10.819
sched_bank,setup_slack_ns,0.067512
sched_bank,synth_cells,18730
sched_bank,timed_endpoints,18878
sched_bank,wire_length_um,155833
