name,figure,value
honfleur_cte,bench_throughput_pct,100
honfleur_cte,bench_trigger_latency_cycles,12
honfleur_cte,cell_area_um2,1.18294e+06
honfleur_cte,core_area_um2,4.81907e+06
honfleur_cte,die_area_um2,4.9124e+06
honfleur_cte,excepted_endpoints,30804
honfleur_cte,exceptions,16
honfleur_cte,hold_slack_ns,0.049653
honfleur_cte,max_delays_ns,30
honfleur_cte,period_ns,10
honfleur_cte,power_mw,225.615
honfleur_cte,setup_slack_ns,0.249242
honfleur_cte,synth_cells,75178
honfleur_cte,timed_endpoints,107952
honfleur_cte,wire_length_um,6.78338e+06
