name,figure,value
ceq,bench_cov_share_pct,80
ceq,bench_latency_cycles,20
ceq,bench_mbist_memories,21
ceq,bench_mcps,3.875
ceq,cell_area_um2,3.93697e+06
ceq,core_area_um2,1.1511e+07
ceq,die_area_um2,1.15926e+07
ceq,excepted_endpoints,900
ceq,exceptions,21
ceq,hold_slack_ns,0.08237
ceq,max_delays_ns,96.4516
ceq,period_ns,6.4516
ceq,power_mw,346.074
ceq,setup_slack_ns,0.045727
ceq,synth_cells,167005
ceq,timed_endpoints,233059
ceq,wire_length_um,1.46825e+07
