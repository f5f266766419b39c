name,figure,value
msrx_port,bench_head_rate_pct,100
msrx_port,bench_lookup_latency,9
msrx_port,bench_verdict_rate_pct,100
msrx_port,cell_area_um2,3005.9
msrx_port,core_area_um2,10964.2
msrx_port,die_area_um2,11421.4
msrx_port,excepted_endpoints,0
msrx_port,exceptions,3
msrx_port,hold_slack_ns,0.01192
msrx_port,period_ns,1
msrx_port,power_mw,45.9089
msrx_port,setup_slack_ns,0.059939
msrx_port,synth_cells,15574
msrx_port,timed_endpoints,19225
msrx_port,wire_length_um,175717
msrx_port_g1100,bench_head_rate_pct,100
msrx_port_g1100,bench_lookup_latency,9
msrx_port_g1100,bench_verdict_rate_pct,100
msrx_port_g1100,cell_area_um2,3019.33
msrx_port_g1100,core_area_um2,10964.2
msrx_port_g1100,die_area_um2,11421.4
msrx_port_g1100,excepted_endpoints,0
msrx_port_g1100,exceptions,3
msrx_port_g1100,hold_slack_ns,0.011917
msrx_port_g1100,period_ns,0.909
msrx_port_g1100,power_mw,50.3586
msrx_port_g1100,setup_slack_ns,0.04574
msrx_port_g1100,synth_cells,15531
msrx_port_g1100,timed_endpoints,19225
msrx_port_g1100,wire_length_um,179467
msrx_top,bench_lookup_latency,9
msrx_top,bench_update_rate,3.246
msrx_top,cell_area_um2,3422.87
msrx_top,core_area_um2,123711
msrx_top,die_area_um2,127008
msrx_top,excepted_endpoints,174
msrx_top,exceptions,10
msrx_top,hold_slack_ns,0.011708
msrx_top,max_delays_ns,1
msrx_top,period_ns,1
msrx_top,power_mw,229.396
msrx_top,setup_slack_ns,0.060573
msrx_top,synth_cells,18408
msrx_top,timed_endpoints,20014
msrx_top,wire_length_um,298781
msrx_top_g1100,bench_lookup_latency,9
msrx_top_g1100,bench_update_rate,3.246
msrx_top_g1100,cell_area_um2,3448.45
msrx_top_g1100,core_area_um2,123711
msrx_top_g1100,die_area_um2,127008
msrx_top_g1100,excepted_endpoints,174
msrx_top_g1100,exceptions,10
msrx_top_g1100,hold_slack_ns,0.011852
msrx_top_g1100,max_delays_ns,0.909
msrx_top_g1100,period_ns,0.909
msrx_top_g1100,power_mw,251.478
msrx_top_g1100,setup_slack_ns,0.034701
msrx_top_g1100,synth_cells,18686
msrx_top_g1100,timed_endpoints,20014
msrx_top_g1100,wire_length_um,300520
