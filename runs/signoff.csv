name,figure,value
chough_ctx,bench_decision_cycles,3
chough_ctx,bench_req_gbps,256
chough_ctx,bench_rsp_gbps,256
chough_ctx,bench_workload_from_ns,1032.5
chough_ctx,bench_workload_to_ns,4032.5
chough_ctx,cell_area_um2,12597.7
chough_ctx,core_area_um2,51160.1
chough_ctx,die_area_um2,53581.5
chough_ctx,excepted_endpoints,248
chough_ctx,exceptions,9
chough_ctx,hold_slack_ns,9.8e-05
chough_ctx,max_delays_ns,1
chough_ctx,period_ns,1
chough_ctx,power_mw,186.196
chough_ctx,setup_slack_ns,0.000382
chough_ctx,synth_cells,68507
chough_ctx,timed_endpoints,61566
chough_ctx,wire_length_um,1.09319e+06
