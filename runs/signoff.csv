name,figure,value
epdcch_bd,bench_candidate_cycles,235.2
epdcch_bd,bench_search_cycles,60916
epdcch_bd,cell_area_um2,13376.8
epdcch_bd,core_area_um2,41390.3
epdcch_bd,die_area_um2,43127.9
epdcch_bd,excepted_endpoints,325
epdcch_bd,exceptions,16
epdcch_bd,hold_slack_ns,0.003013
epdcch_bd,max_delays_ns,11.0173
epdcch_bd,period_ns,1.01725
epdcch_bd,power_mw,58.1015
epdcch_bd,setup_slack_ns,0.005157
epdcch_bd,synth_cells,88923
epdcch_bd,timed_endpoints,54074
epdcch_bd,wire_length_um,672491
epdcch_bd-eco,bench_candidate_cycles,235.2
epdcch_bd-eco,bench_search_cycles,60916
epdcch_bd-eco,cell_area_um2,13404
epdcch_bd-eco,core_area_um2,41390.3
epdcch_bd-eco,die_area_um2,43127.9
epdcch_bd-eco,excepted_endpoints,325
epdcch_bd-eco,exceptions,16
epdcch_bd-eco,hold_slack_ns,0.003094
epdcch_bd-eco,max_delays_ns,11.0173
epdcch_bd-eco,period_ns,1.01725
epdcch_bd-eco,power_mw,58.1156
epdcch_bd-eco,setup_slack_ns,0.009723
epdcch_bd-eco,synth_cells,89418
epdcch_bd-eco,timed_endpoints,54154
epdcch_bd-eco,wire_length_um,677239
