name,figure,value
xch,bench_bank_accesses_per_cycle,8
xch,bench_cycles,6812
xch,bench_rx_flits_per_cycle,4
xch,bench_tx_flits_per_cycle,4
xch,bench_workload_end_ns,5658.6
xch,bench_workload_start_ns,5260.7
xch,cell_area_um2,18275
xch,core_area_um2,87978.3
xch,die_area_um2,90714.2
xch,excepted_endpoints,1614
xch,exceptions,39
xch,hold_slack_ns,-0.03598
xch,max_delays_ns,16.0951
xch,period_ns,0.8889
xch,power_mw,206.585
xch,setup_slack_ns,0.000125
xch,synth_cells,64473
xch,timed_endpoints,157551
xch,wire_length_um,2.72985e+06
