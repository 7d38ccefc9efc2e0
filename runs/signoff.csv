name,figure,value
me_search,bench_mb_cycles,1192
me_search,cell_area_um2,520372
me_search,core_area_um2,1.22311e+06
me_search,die_area_um2,1.23778e+06
me_search,excepted_endpoints,0
me_search,exceptions,2
me_search,hold_slack_ns,0.105772
me_search,period_ns,6.25
me_search,power_mw,74.3486
me_search,setup_slack_ns,0.05531
me_search,synth_cells,26300
me_search,timed_endpoints,14810
me_search,wire_length_um,2.29591e+06
