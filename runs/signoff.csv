name,figure,value
msrx_port,bench_head_rate_pct,100
msrx_port,bench_lookup_latency,9
msrx_port,bench_verdict_rate_pct,100
msrx_port,cell_area_um2,2782.49
msrx_port,core_area_um2,10964.2
msrx_port,die_area_um2,11421.4
msrx_port,excepted_endpoints,0
msrx_port,exceptions,3
msrx_port,hold_slack_ns,0.009415
msrx_port,period_ns,1
msrx_port,power_mw,46.046
msrx_port,setup_slack_ns,0.064663
msrx_port,synth_cells,14757
msrx_port,timed_endpoints,20269
msrx_port,wire_length_um,169644
msrx_port_g1100,bench_head_rate_pct,100
msrx_port_g1100,bench_lookup_latency,9
msrx_port_g1100,bench_verdict_rate_pct,100
msrx_port_g1100,cell_area_um2,2803.46
msrx_port_g1100,core_area_um2,10964.2
msrx_port_g1100,die_area_um2,11421.4
msrx_port_g1100,excepted_endpoints,0
msrx_port_g1100,exceptions,3
msrx_port_g1100,hold_slack_ns,0.009486
msrx_port_g1100,period_ns,0.909
msrx_port_g1100,power_mw,50.5664
msrx_port_g1100,setup_slack_ns,0.068725
msrx_port_g1100,synth_cells,14963
msrx_port_g1100,timed_endpoints,20269
msrx_port_g1100,wire_length_um,171841
msrx_top,bench_lookup_latency,9
msrx_top,bench_update_rate,3.246
msrx_top,cell_area_um2,3298.77
msrx_top,core_area_um2,123711
msrx_top,die_area_um2,127008
msrx_top,excepted_endpoints,178
msrx_top,exceptions,10
msrx_top,hold_slack_ns,0.004561
msrx_top,max_delays_ns,1
msrx_top,period_ns,1
msrx_top,power_mw,229.818
msrx_top,setup_slack_ns,0.051258
msrx_top,synth_cells,18152
msrx_top,timed_endpoints,20208
msrx_top,wire_length_um,289089
msrx_top_g1100,bench_lookup_latency,9
msrx_top_g1100,bench_update_rate,3.246
msrx_top_g1100,cell_area_um2,3270.54
msrx_top_g1100,core_area_um2,123711
msrx_top_g1100,die_area_um2,127008
msrx_top_g1100,excepted_endpoints,176
msrx_top_g1100,exceptions,10
msrx_top_g1100,hold_slack_ns,0.005999
msrx_top_g1100,max_delays_ns,0.909
msrx_top_g1100,period_ns,0.909
msrx_top_g1100,power_mw,252.19
msrx_top_g1100,setup_slack_ns,0.024446
msrx_top_g1100,synth_cells,18104
msrx_top_g1100,timed_endpoints,20207
msrx_top_g1100,wire_length_um,289828
