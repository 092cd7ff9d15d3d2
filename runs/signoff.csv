name,figure,value
epdcch_bd,bench_candidate_cycles,235.2
epdcch_bd,bench_level4_candidate_cycles,279.5
epdcch_bd,bench_search_cycles,60916
epdcch_bd,cell_area_um2,13520.1
epdcch_bd,core_area_um2,41390.3
epdcch_bd,die_area_um2,43127.9
epdcch_bd,excepted_endpoints,325
epdcch_bd,exceptions,16
epdcch_bd,hold_slack_ns,-0.003751
epdcch_bd,max_delays_ns,11.0173
epdcch_bd,period_ns,1.01725
epdcch_bd,power_mw,35.3837
epdcch_bd,setup_slack_ns,0.021987
epdcch_bd,synth_cells,88486
epdcch_bd,timed_endpoints,54300
epdcch_bd,wire_length_um,642226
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
epdcch_bd-hold,bench_candidate_cycles,235.2
epdcch_bd-hold,bench_level4_candidate_cycles,279.5
epdcch_bd-hold,bench_search_cycles,60916
epdcch_bd-hold,cell_area_um2,13520.3
epdcch_bd-hold,core_area_um2,41390.3
epdcch_bd-hold,die_area_um2,43127.9
epdcch_bd-hold,excepted_endpoints,325
epdcch_bd-hold,exceptions,16
epdcch_bd-hold,hold_slack_ns,9.6e-05
epdcch_bd-hold,max_delays_ns,11.0173
epdcch_bd-hold,period_ns,1.01725
epdcch_bd-hold,power_mw,35.3838
epdcch_bd-hold,setup_slack_ns,0.021989
epdcch_bd-hold,synth_cells,88486
epdcch_bd-hold,timed_endpoints,54300
epdcch_bd-hold,wire_length_um,642229
epdcch_bd-hold-idle,bench_candidate_cycles,235.2
epdcch_bd-hold-idle,bench_level4_candidate_cycles,279.5
epdcch_bd-hold-idle,bench_search_cycles,60916
epdcch_bd-hold-idle,cell_area_um2,13520.3
epdcch_bd-hold-idle,core_area_um2,41390.3
epdcch_bd-hold-idle,die_area_um2,43127.9
epdcch_bd-hold-idle,excepted_endpoints,325
epdcch_bd-hold-idle,exceptions,16
epdcch_bd-hold-idle,hold_slack_ns,9.6e-05
epdcch_bd-hold-idle,max_delays_ns,11.0173
epdcch_bd-hold-idle,period_ns,1.01725
epdcch_bd-hold-idle,power_mw,21.3768
epdcch_bd-hold-idle,setup_slack_ns,0.021989
epdcch_bd-hold-idle,synth_cells,88486
epdcch_bd-hold-idle,timed_endpoints,54300
epdcch_bd-hold-idle,wire_length_um,642229
