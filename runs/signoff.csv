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
tcf_compact,bench_chained_blocks_per_cycle,1
tcf_compact,bench_demand_hit_latency_cycles,5
tcf_compact,bench_demand_lookups_per_cycle,1
tcf_compact,cell_area_um2,12879.9
tcf_compact,core_area_um2,41731.6
tcf_compact,die_area_um2,42989
tcf_compact,die_aspect_ratio,2
tcf_compact,excepted_endpoints,352
tcf_compact,exceptions,14
tcf_compact,hold_slack_ns,0.008794
tcf_compact,max_delays_ns,5.952
tcf_compact,period_ns,0.952
tcf_compact,power_mw,124.639
tcf_compact,setup_slack_ns,0.024605
tcf_compact,synth_cells,73933
tcf_compact,timed_endpoints,77176
tcf_compact,wire_length_um,1.06939e+06
tcf_compact_eco1,bench_chained_blocks_per_cycle,1
tcf_compact_eco1,bench_demand_hit_latency_cycles,5
tcf_compact_eco1,bench_demand_lookups_per_cycle,1
tcf_compact_eco1,cell_area_um2,12881.5
tcf_compact_eco1,core_area_um2,41731.6
tcf_compact_eco1,die_area_um2,42989
tcf_compact_eco1,die_aspect_ratio,2
tcf_compact_eco1,excepted_endpoints,358
tcf_compact_eco1,exceptions,16
tcf_compact_eco1,hold_slack_ns,0.00879
tcf_compact_eco1,max_delays_ns,5.952
tcf_compact_eco1,period_ns,0.952
tcf_compact_eco1,power_mw,124.642
tcf_compact_eco1,setup_slack_ns,0.023926
tcf_compact_eco1,synth_cells,73674
tcf_compact_eco1,timed_endpoints,77184
tcf_compact_eco1,wire_length_um,1.06964e+06
tcf_eco1,bench_chained_blocks_per_cycle,1
tcf_eco1,bench_demand_hit_latency_cycles,5
tcf_eco1,bench_demand_lookups_per_cycle,1
tcf_eco1,cell_area_um2,12741
tcf_eco1,core_area_um2,46873.1
tcf_eco1,die_area_um2,48205.1
tcf_eco1,die_aspect_ratio,2
tcf_eco1,excepted_endpoints,352
tcf_eco1,exceptions,14
tcf_eco1,hold_slack_ns,0.009639
tcf_eco1,max_delays_ns,5.952
tcf_eco1,period_ns,0.952
tcf_eco1,power_mw,124.109
tcf_eco1,setup_slack_ns,0.040752
tcf_eco1,synth_cells,73933
tcf_eco1,timed_endpoints,77176
tcf_eco1,wire_length_um,1.01227e+06
