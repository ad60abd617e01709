name,figure,value
typhoon_cst,bench_query_latency,3
typhoon_cst,bench_slots_per_cycle,4
typhoon_cst,cell_area_um2,12954.5
typhoon_cst,core_area_um2,33532.9
typhoon_cst,die_area_um2,33942.9
typhoon_cst,die_aspect,1.50032
typhoon_cst,excepted_endpoints,328
typhoon_cst,exceptions,15
typhoon_cst,hold_slack_ns,0.0105
typhoon_cst,max_delays_ns,1.176
typhoon_cst,period_ns,1.176
typhoon_cst,power_mw,62.5558
typhoon_cst,setup_slack_ns,0.034727
typhoon_cst,synth_cells,81499
typhoon_cst,timed_endpoints,69374
typhoon_cst,wire_length_um,697200
typhoon_cst-eco1,bench_query_latency,3
typhoon_cst-eco1,bench_slots_per_cycle,4
typhoon_cst-eco1,cell_area_um2,12966.9
typhoon_cst-eco1,core_area_um2,33532.9
typhoon_cst-eco1,die_area_um2,33942.9
typhoon_cst-eco1,die_aspect,1.50032
typhoon_cst-eco1,excepted_endpoints,328
typhoon_cst-eco1,exceptions,15
typhoon_cst-eco1,hold_slack_ns,0.0105
typhoon_cst-eco1,max_delays_ns,1.176
typhoon_cst-eco1,period_ns,1.176
typhoon_cst-eco1,power_mw,62.6452
typhoon_cst-eco1,setup_slack_ns,0.034727
typhoon_cst-eco1,synth_cells,82053
typhoon_cst-eco1,timed_endpoints,69390
typhoon_cst-eco1,wire_length_um,699545
typhoon_cst_7200,bench_query_latency,3
typhoon_cst_7200,bench_slots_per_cycle,4
typhoon_cst_7200,cell_area_um2,13174.7
typhoon_cst_7200,core_area_um2,33532.9
typhoon_cst_7200,die_area_um2,33942.9
typhoon_cst_7200,die_aspect,1.50032
typhoon_cst_7200,excepted_endpoints,328
typhoon_cst_7200,exceptions,15
typhoon_cst_7200,hold_slack_ns,0.003125
typhoon_cst_7200,max_delays_ns,1.111
typhoon_cst_7200,period_ns,1.111
typhoon_cst_7200,power_mw,66.9814
typhoon_cst_7200,setup_slack_ns,0.033741
typhoon_cst_7200,synth_cells,82224
typhoon_cst_7200,timed_endpoints,69406
typhoon_cst_7200,wire_length_um,698848
typhoon_cst_7200-eco1,bench_query_latency,3
typhoon_cst_7200-eco1,bench_slots_per_cycle,4
typhoon_cst_7200-eco1,cell_area_um2,13174.7
typhoon_cst_7200-eco1,core_area_um2,33532.9
typhoon_cst_7200-eco1,die_area_um2,33942.9
typhoon_cst_7200-eco1,die_aspect,1.50032
typhoon_cst_7200-eco1,excepted_endpoints,328
typhoon_cst_7200-eco1,exceptions,15
typhoon_cst_7200-eco1,hold_slack_ns,0.003102
typhoon_cst_7200-eco1,max_delays_ns,1.111
typhoon_cst_7200-eco1,period_ns,1.111
typhoon_cst_7200-eco1,power_mw,66.9846
typhoon_cst_7200-eco1,setup_slack_ns,0.033836
typhoon_cst_7200-eco1,synth_cells,81963
typhoon_cst_7200-eco1,timed_endpoints,69408
typhoon_cst_7200-eco1,wire_length_um,700525
typhoon_cst_lp,bench_query_latency,3
typhoon_cst_lp,bench_slots_per_cycle,4
typhoon_cst_lp,cell_area_um2,13446.6
typhoon_cst_lp,core_area_um2,33532.9
typhoon_cst_lp,die_area_um2,33942.9
typhoon_cst_lp,die_aspect,1.50032
typhoon_cst_lp,excepted_endpoints,320
typhoon_cst_lp,exceptions,15
typhoon_cst_lp,hold_slack_ns,0.004757
typhoon_cst_lp,max_delays_ns,1.111
typhoon_cst_lp,period_ns,1.111
typhoon_cst_lp,power_mw,56.6793
typhoon_cst_lp,setup_slack_ns,0.035401
typhoon_cst_lp,synth_cells,81427
typhoon_cst_lp,timed_endpoints,71100
typhoon_cst_lp,wire_length_um,787239
