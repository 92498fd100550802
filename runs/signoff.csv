name,figure,value
port_slice,bench_cycles,14540
port_slice,bench_steady_end_ns,10079
port_slice,bench_steady_start_ns,9874
port_slice,bench_throughput_gbps,1800
port_slice,cell_area_um2,17228.3
port_slice,core_area_um2,30947.3
port_slice,die_area_um2,31724.6
port_slice,excepted_endpoints,0
port_slice,exceptions,1
port_slice,hold_slack_ns,0.005193
port_slice,period_ns,0.853333
port_slice,power_mw,92.8057
port_slice,setup_slack_ns,0.007063
port_slice,synth_cells,84411
port_slice,timed_endpoints,127214
port_slice,wire_length_um,802017
rockwood,bench_cycles,14540
rockwood,bench_steady_end_ns,10079
rockwood,bench_steady_start_ns,9874
rockwood,bench_throughput_gbps,1800
rockwood,cell_area_um2,3581.33
rockwood,core_area_um2,292749
rockwood,die_area_um2,292749
rockwood,excepted_endpoints,12588
rockwood,exceptions,17
rockwood,hold_slack_ns,0.010028
rockwood,max_delays_ns,14.8533
rockwood,period_ns,0.853333
rockwood,power_mw,566.488
rockwood,setup_slack_ns,0.040496
rockwood,synth_cells,11268
rockwood,timed_endpoints,30214
rockwood,wire_length_um,932382
rockwood_eco,bench_cycles,14540
rockwood_eco,bench_steady_end_ns,10079
rockwood_eco,bench_steady_start_ns,9874
rockwood_eco,bench_throughput_gbps,1800
rockwood_eco,cell_area_um2,3920.39
rockwood_eco,core_area_um2,292749
rockwood_eco,die_area_um2,292749
rockwood_eco,eco_top_cells_changed,1370
rockwood_eco,excepted_endpoints,12588
rockwood_eco,exceptions,17
rockwood_eco,hold_slack_ns,0.010028
rockwood_eco,max_delays_ns,14.8533
rockwood_eco,period_ns,0.853333
rockwood_eco,power_mw,569.999
rockwood_eco,setup_slack_ns,0.020574
rockwood_eco,synth_cells,11268
rockwood_eco,timed_endpoints,30214
rockwood_eco,wire_length_um,1.03044e+06
