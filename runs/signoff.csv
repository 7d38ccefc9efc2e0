name,figure,value
ganges_me,bench_mb_cycles,1192
ganges_me,cell_area_um2,734366
ganges_me,core_area_um2,6.51698e+06
ganges_me,die_area_um2,6.56669e+06
ganges_me,excepted_endpoints,1902
ganges_me,exceptions,13
ganges_me,hold_slack_ns,0.074605
ganges_me,max_delays_ns,11.5
ganges_me,period_ns,6.25
ganges_me,power_mw,236.683
ganges_me,setup_slack_ns,0.039862
ganges_me,synth_cells,21509
ganges_me,timed_endpoints,27783
ganges_me,wire_length_um,5.05836e+06
ganges_me-eco,bench_mb_cycles,1192
ganges_me-eco,cell_area_um2,734366
ganges_me-eco,core_area_um2,6.51698e+06
ganges_me-eco,die_area_um2,6.56669e+06
ganges_me-eco,excepted_endpoints,1902
ganges_me-eco,exceptions,13
ganges_me-eco,hold_slack_ns,0.074605
ganges_me-eco,max_delays_ns,11.5
ganges_me-eco,period_ns,6.25
ganges_me-eco,power_mw,237.817
ganges_me-eco,setup_slack_ns,0.039862
ganges_me-eco,synth_cells,21509
ganges_me-eco,timed_endpoints,27783
ganges_me-eco,wire_length_um,5.05836e+06
ganges_me-eco2,bench_mb_cycles,1192
ganges_me-eco2,cell_area_um2,734366
ganges_me-eco2,core_area_um2,6.51698e+06
ganges_me-eco2,die_area_um2,6.56669e+06
ganges_me-eco2,excepted_endpoints,1902
ganges_me-eco2,exceptions,13
ganges_me-eco2,hold_slack_ns,0.074582
ganges_me-eco2,max_delays_ns,11.5
ganges_me-eco2,period_ns,6.25
ganges_me-eco2,power_mw,237.821
ganges_me-eco2,setup_slack_ns,0.039804
ganges_me-eco2,synth_cells,21409
ganges_me-eco2,timed_endpoints,27783
ganges_me-eco2,wire_length_um,5.05974e+06
me_search,bench_mb_cycles,1192
me_search,cell_area_um2,555361
me_search,core_area_um2,1.23124e+06
me_search,die_area_um2,1.24599e+06
me_search,excepted_endpoints,4
me_search,exceptions,3
me_search,hold_slack_ns,0.093777
me_search,max_delays_ns,5.25
me_search,period_ns,6.25
me_search,power_mw,45.762
me_search,setup_slack_ns,0.140909
me_search,synth_cells,26998
me_search,timed_endpoints,15874
me_search,wire_length_um,2.31978e+06
me_search-eco,bench_mb_cycles,1192
me_search-eco,cell_area_um2,560448
me_search-eco,core_area_um2,1.23124e+06
me_search-eco,die_area_um2,1.24599e+06
me_search-eco,eco_cells_changed_fraction,0.0198904
me_search-eco,excepted_endpoints,4
me_search-eco,exceptions,3
me_search-eco,hold_slack_ns,0.093909
me_search-eco,max_delays_ns,5.25
me_search-eco,period_ns,6.25
me_search-eco,power_mw,46.0448
me_search-eco,setup_slack_ns,0.14091
me_search-eco,synth_cells,27200
me_search-eco,timed_endpoints,15874
me_search-eco,wire_length_um,2.36323e+06
