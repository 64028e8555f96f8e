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
projector,bench_pass_cycles,8223
projector,bench_steady_from_ns,18536
projector,bench_steady_to_ns,94254
projector,bench_voxels_per_cycle,2
projector,cell_area_um2,6732.55
projector,core_area_um2,110657
projector,die_area_um2,112080
projector,excepted_endpoints,1116
projector,exceptions,30
projector,hold_slack_ns,0.005023
projector,max_delays_ns,1.5
projector,pass_cycles_at_two_voxels,8223
projector,period_ns,1
projector,power_mw,522.98
projector,setup_slack_ns,0.001253
projector,synth_cells,34732
projector,timed_endpoints,36350
projector,wire_length_um,625393
