name,figure,value
hemipode_vdc,bench_accesses_per_cycle,2
hemipode_vdc,bench_cycles,15747
hemipode_vdc,bench_dirty_fills_per_cycle,0.2
hemipode_vdc,bench_fills_per_cycle,0.5
hemipode_vdc,bench_hit_latency_cycles,4
hemipode_vdc,bench_store_accesses_per_cycle,1.035
hemipode_vdc,bench_store_crossed_accesses_per_cycle,2
hemipode_vdc,bench_store_pairs_accesses_per_cycle,2
hemipode_vdc,bench_store_shared_bank_accesses_per_cycle,1.25
hemipode_vdc,cell_area_um2,11913
hemipode_vdc,core_area_um2,57272
hemipode_vdc,die_area_um2,58339.4
hemipode_vdc,excepted_endpoints,216
hemipode_vdc,exceptions,15
hemipode_vdc,hold_slack_ns,0.002088
hemipode_vdc,max_delays_ns,1.111
hemipode_vdc,period_ns,1.111
hemipode_vdc,power_mw,135.574
hemipode_vdc,setup_slack_ns,0.003552
hemipode_vdc,synth_cells,59449
hemipode_vdc,timed_endpoints,59214
hemipode_vdc,wire_length_um,1.3279e+06
