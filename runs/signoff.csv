name,figure,value
lltx,bench_cycles,4398
lltx,bench_flit_cycles,4
lltx,bench_latency_cycles,8
lltx,bench_workload_end_ns,3917.4
lltx,bench_workload_start_ns,153.4
lltx,cell_area_um2,5633.22
lltx,core_area_um2,43584.7
lltx,die_area_um2,44510.3
lltx,excepted_endpoints,160
lltx,exceptions,18
lltx,hold_slack_ns,0.002767
lltx,max_delays_ns,10.941
lltx,period_ns,0.941
lltx,power_mw,43.3575
lltx,setup_slack_ns,0.024688
lltx,synth_cells,30957
lltx,timed_endpoints,24646
lltx,wire_length_um,859044
lltx_b,bench_cycles,4398
lltx_b,bench_flit_cycles,4
lltx_b,bench_latency_cycles,8
lltx_b,bench_workload_end_ns,3917.4
lltx_b,bench_workload_start_ns,153.4
lltx_b,cell_area_um2,5557.87
lltx_b,core_area_um2,43584.7
lltx_b,die_area_um2,44510.3
lltx_b,excepted_endpoints,160
lltx_b,exceptions,18
lltx_b,hold_slack_ns,0.01338
lltx_b,max_delays_ns,10.941
lltx_b,period_ns,0.941
lltx_b,power_mw,39.9577
lltx_b,setup_slack_ns,0.010002
lltx_b,synth_cells,30912
lltx_b,timed_endpoints,24662
lltx_b,wire_length_um,851787
lltx_b1,bench_cycles,4398
lltx_b1,bench_flit_cycles,4
lltx_b1,bench_latency_cycles,8
lltx_b1,bench_workload_end_ns,3917.4
lltx_b1,bench_workload_start_ns,153.4
lltx_b1,cell_area_um2,5557.87
lltx_b1,core_area_um2,43584.7
lltx_b1,die_area_um2,44510.3
lltx_b1,excepted_endpoints,160
lltx_b1,exceptions,18
lltx_b1,hold_slack_ns,0.01338
lltx_b1,max_delays_ns,10.941
lltx_b1,period_ns,0.941
lltx_b1,power_mw,39.9577
lltx_b1,setup_slack_ns,0.010002
lltx_b1,synth_cells,30917
lltx_b1,timed_endpoints,24664
lltx_b1,wire_length_um,851897
lltx_eco1,bench_cycles,4398
lltx_eco1,bench_flit_cycles,4
lltx_eco1,bench_latency_cycles,8
lltx_eco1,bench_workload_end_ns,3917.4
lltx_eco1,bench_workload_start_ns,153.4
lltx_eco1,cell_area_um2,5633.27
lltx_eco1,core_area_um2,43584.7
lltx_eco1,die_area_um2,44510.3
lltx_eco1,excepted_endpoints,160
lltx_eco1,exceptions,18
lltx_eco1,hold_slack_ns,0.002767
lltx_eco1,max_delays_ns,10.941
lltx_eco1,period_ns,0.941
lltx_eco1,power_mw,43.3617
lltx_eco1,setup_slack_ns,0.038905
lltx_eco1,synth_cells,30959
lltx_eco1,timed_endpoints,24646
lltx_eco1,wire_length_um,859093
lltx_eco2,bench_cycles,4398
lltx_eco2,bench_flit_cycles,4
lltx_eco2,bench_latency_cycles,8
lltx_eco2,bench_workload_end_ns,3917.4
lltx_eco2,bench_workload_start_ns,153.4
lltx_eco2,cell_area_um2,5636.06
lltx_eco2,core_area_um2,43584.7
lltx_eco2,die_area_um2,44510.3
lltx_eco2,excepted_endpoints,160
lltx_eco2,exceptions,18
lltx_eco2,hold_slack_ns,0.003338
lltx_eco2,max_delays_ns,10.941
lltx_eco2,period_ns,0.941
lltx_eco2,power_mw,43.3665
lltx_eco2,setup_slack_ns,0.012863
lltx_eco2,synth_cells,30992
lltx_eco2,timed_endpoints,24654
lltx_eco2,wire_length_um,859813
