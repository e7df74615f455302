name,figure,value
cbr_slice,bench_entry_lifetime,257
cbr_slice,bench_snoop_interval,8.03
cbr_slice,bench_snoop_interval_data,8.03
cbr_slice,bench_snoop_issue_latency,7
cbr_slice,bench_snoop_miss_latency,7
cbr_slice,cell_area_um2,21746.2
cbr_slice,core_area_um2,64394.6
cbr_slice,die_area_um2,66624.8
cbr_slice,excepted_endpoints,866
cbr_slice,exceptions,10
cbr_slice,hold_slack_ns,0.009395
cbr_slice,max_delays_ns,10.8
cbr_slice,period_ns,0.8
cbr_slice,power_mw,326.948
cbr_slice,setup_slack_ns,0.004309
cbr_slice,synth_cells,118074
cbr_slice,timed_endpoints,93638
cbr_slice,wire_length_um,1.54435e+06
cbr_slice-eco1,bench_snoop_interval,8.03
cbr_slice-eco1,bench_snoop_interval_data,8.03
cbr_slice-eco1,bench_snoop_issue_latency,7
cbr_slice-eco1,bench_snoop_miss_latency,7
cbr_slice-eco1,cell_area_um2,20000.9
cbr_slice-eco1,core_area_um2,64394.6
cbr_slice-eco1,die_area_um2,66624.8
cbr_slice-eco1,excepted_endpoints,866
cbr_slice-eco1,exceptions,10
cbr_slice-eco1,hold_slack_ns,0.01092
cbr_slice-eco1,max_delays_ns,10.8
cbr_slice-eco1,period_ns,0.8
cbr_slice-eco1,power_mw,322.866
cbr_slice-eco1,setup_slack_ns,0.0208
cbr_slice-eco1,synth_cells,106275
cbr_slice-eco1,timed_endpoints,86356
cbr_slice-eco1,wire_length_um,1.5715e+06
