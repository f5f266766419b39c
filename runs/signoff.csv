name,figure,value
msrx_port,bench_head_rate_pct,100
msrx_port,bench_lookup_latency,9
msrx_port,bench_verdict_rate_pct,100
msrx_port,cell_area_um2,2999.06
msrx_port,core_area_um2,10964.2
msrx_port,die_area_um2,11421.4
msrx_port,excepted_endpoints,0
msrx_port,exceptions,3
msrx_port,hold_slack_ns,0.011903
msrx_port,period_ns,1
msrx_port,power_mw,45.8846
msrx_port,setup_slack_ns,0.052617
msrx_port,synth_cells,15574
msrx_port,timed_endpoints,19225
msrx_port,wire_length_um,175476
msrx_port_g1100,bench_head_rate_pct,100
msrx_port_g1100,bench_lookup_latency,9
msrx_port_g1100,bench_verdict_rate_pct,100
msrx_port_g1100,cell_area_um2,2996.38
msrx_port_g1100,core_area_um2,10964.2
msrx_port_g1100,die_area_um2,11421.4
msrx_port_g1100,excepted_endpoints,0
msrx_port_g1100,exceptions,3
msrx_port_g1100,hold_slack_ns,0.011993
msrx_port_g1100,period_ns,0.909
msrx_port_g1100,power_mw,50.3077
msrx_port_g1100,setup_slack_ns,0.055621
msrx_port_g1100,synth_cells,15531
msrx_port_g1100,timed_endpoints,19225
msrx_port_g1100,wire_length_um,179190
msrx_top,bench_lookup_latency,9
msrx_top,bench_update_rate,3.246
msrx_top,cell_area_um2,3418.44
msrx_top,core_area_um2,123711
msrx_top,die_area_um2,127008
msrx_top,excepted_endpoints,174
msrx_top,exceptions,10
msrx_top,hold_slack_ns,0.01192
msrx_top,max_delays_ns,1
msrx_top,period_ns,1
msrx_top,power_mw,229.305
msrx_top,setup_slack_ns,0.053105
msrx_top,synth_cells,18408
msrx_top,timed_endpoints,20014
msrx_top,wire_length_um,299767
msrx_top_g1100,bench_lookup_latency,9
msrx_top_g1100,bench_update_rate,3.246
msrx_top_g1100,cell_area_um2,3430.25
msrx_top_g1100,core_area_um2,123711
msrx_top_g1100,die_area_um2,127008
msrx_top_g1100,excepted_endpoints,174
msrx_top_g1100,exceptions,10
msrx_top_g1100,hold_slack_ns,0.011846
msrx_top_g1100,max_delays_ns,0.909
msrx_top_g1100,period_ns,0.909
msrx_top_g1100,power_mw,251.322
msrx_top_g1100,setup_slack_ns,0.041225
msrx_top_g1100,synth_cells,18686
msrx_top_g1100,timed_endpoints,20014
msrx_top_g1100,wire_length_um,300706
