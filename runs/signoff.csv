name,figure,value
typhoon_cst,bench_query_latency,3
typhoon_cst,bench_slots_per_cycle,4
typhoon_cst,cell_area_um2,13051
typhoon_cst,core_area_um2,33557.1
typhoon_cst,die_area_um2,34010.6
typhoon_cst,excepted_endpoints,328
typhoon_cst,exceptions,15
typhoon_cst,hold_slack_ns,0.009867
typhoon_cst,max_delays_ns,1.176
typhoon_cst,period_ns,1.176
typhoon_cst,power_mw,63.8565
typhoon_cst,setup_slack_ns,0.031573
typhoon_cst,synth_cells,81931
typhoon_cst,timed_endpoints,69386
typhoon_cst,wire_length_um,707022
