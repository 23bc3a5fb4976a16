name,figure,value
honfleur_cte,bench_throughput_pct,100
honfleur_cte,bench_trigger_latency_cycles,12
honfleur_cte,cell_area_um2,1.18688e+06
honfleur_cte,core_area_um2,4.81907e+06
honfleur_cte,die_area_um2,4.9124e+06
honfleur_cte,excepted_endpoints,30796
honfleur_cte,exceptions,16
honfleur_cte,hold_slack_ns,0.114261
honfleur_cte,max_delays_ns,30
honfleur_cte,period_ns,10
honfleur_cte,power_mw,224.33
honfleur_cte,setup_slack_ns,0.205151
honfleur_cte,synth_cells,75178
honfleur_cte,timed_endpoints,107948
honfleur_cte,wire_length_um,6.72015e+06
