name,figure,value
lane,bench_cycles,8395
lane,cell_area_um2,6591.17
lane,core_area_um2,16148.3
lane,die_area_um2,16659.7
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.00449
lane,period_ns,1
lane,power_mw,100.755
lane,setup_slack_ns,0.00359
lane,synth_cells,47084
lane,timed_endpoints,21818
lane,wire_length_um,210511
