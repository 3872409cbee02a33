name,figure,value
kinsale_tsu,bench_cycles_per_task,8
kinsale_tsu,bench_provide_dispatch_cycles,6
kinsale_tsu,cell_area_um2,4373.97
kinsale_tsu,core_area_um2,125635
kinsale_tsu,die_area_um2,128405
kinsale_tsu,excepted_endpoints,2874
kinsale_tsu,exceptions,13
kinsale_tsu,hold_slack_ns,0.007533
kinsale_tsu,max_delays_ns,2.727
kinsale_tsu,period_ns,10
kinsale_tsu,power_mw,65.1167
kinsale_tsu,setup_slack_ns,0.019648
kinsale_tsu,synth_cells,24550
kinsale_tsu,timed_endpoints,23956
kinsale_tsu,wire_length_um,321858
kinsale_tsu_q32,bench_cycles_per_task,8
kinsale_tsu_q32,bench_provide_dispatch_cycles,6
kinsale_tsu_q32,cell_area_um2,4661.21
kinsale_tsu_q32,core_area_um2,143909
kinsale_tsu_q32,die_area_um2,146858
kinsale_tsu_q32,excepted_endpoints,3386
kinsale_tsu_q32,exceptions,13
kinsale_tsu_q32,hold_slack_ns,0.00743
kinsale_tsu_q32,max_delays_ns,2.727
kinsale_tsu_q32,period_ns,10
kinsale_tsu_q32,power_mw,69.0516
kinsale_tsu_q32,setup_slack_ns,0.017732
kinsale_tsu_q32,synth_cells,26322
kinsale_tsu_q32,timed_endpoints,24980
kinsale_tsu_q32,wire_length_um,327525
sched_bank,bench_cycles_per_task,8
sched_bank,bench_provide_dispatch_cycles,6
sched_bank,cell_area_um2,3537.87
sched_bank,core_area_um2,9614.87
sched_bank,die_area_um2,10391.2
sched_bank,excepted_endpoints,0
sched_bank,exceptions,4
sched_bank,hold_slack_ns,0.007652
sched_bank,period_ns,0.909
sched_bank,power_mw,5.5742
sched_bank,setup_slack_ns,0.048537
sched_bank,synth_cells,18740
sched_bank,timed_endpoints,18882
sched_bank,wire_length_um,168067
sched_bank_q32,bench_cycles_per_task,8
sched_bank_q32,bench_provide_dispatch_cycles,6
sched_bank_q32,cell_area_um2,4599.03
sched_bank_q32,core_area_um2,11675.2
sched_bank_q32,die_area_um2,12541.1
sched_bank_q32,excepted_endpoints,0
sched_bank_q32,exceptions,4
sched_bank_q32,hold_slack_ns,0.011059
sched_bank_q32,period_ns,0.909
sched_bank_q32,power_mw,6.0374
sched_bank_q32,setup_slack_ns,0.029024
sched_bank_q32,synth_cells,24340
sched_bank_q32,timed_endpoints,23930
sched_bank_q32,wire_length_um,217711
