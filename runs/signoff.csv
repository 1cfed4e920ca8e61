name,figure,value
dorsten_acq,bench_latency_cycles,15
dorsten_acq,bench_samples_per_cycle,4
dorsten_acq,bench_workload_end_ns,50112
dorsten_acq,bench_workload_start_ns,33804
dorsten_acq,cell_area_um2,9491.41
dorsten_acq,core_area_um2,19514
dorsten_acq,die_area_um2,20868.9
dorsten_acq,excepted_endpoints,480
dorsten_acq,exceptions,26
dorsten_acq,hold_slack_ns,0.002493
dorsten_acq,max_delays_ns,10.8
dorsten_acq,period_ns,0.8
dorsten_acq,power_mw,76.2076
dorsten_acq,setup_slack_ns,0.002357
dorsten_acq,synth_cells,62790
dorsten_acq,timed_endpoints,35397
dorsten_acq,wire_length_um,355388
