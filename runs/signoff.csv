name,figure,value
xch,bench_bank_accesses_per_cycle,8
xch,bench_cycles,6170
xch,bench_rx_flits_per_cycle,4
xch,bench_tx_flits_per_cycle,4
xch,bench_workload_end_ns,5088.5
xch,bench_workload_start_ns,4690.6
xch,cell_area_um2,17651.3
xch,core_area_um2,87978.3
xch,die_area_um2,90714.2
xch,excepted_endpoints,1548
xch,exceptions,37
xch,hold_slack_ns,-0.027836
xch,max_delays_ns,16.0951
xch,period_ns,0.8889
xch,power_mw,207.168
xch,setup_slack_ns,0.043061
xch,synth_cells,64685
xch,timed_endpoints,157242
xch,wire_length_um,2.5942e+06
