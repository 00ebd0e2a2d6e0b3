name,figure,value
tcf,bench_chained_blocks_per_cycle,1
tcf,bench_demand_hit_latency_cycles,5
tcf,bench_demand_lookups_per_cycle,1
tcf,cell_area_um2,12712.9
tcf,core_area_um2,46873.1
tcf,die_area_um2,48205.1
tcf,die_aspect_ratio,2
tcf,excepted_endpoints,352
tcf,exceptions,14
tcf,hold_slack_ns,0.009656
tcf,max_delays_ns,5.952
tcf,period_ns,0.952
tcf,power_mw,124.036
tcf,setup_slack_ns,0.040748
tcf,synth_cells,73715
tcf,timed_endpoints,77044
tcf,wire_length_um,1.00713e+06
