name,figure,value
port_slice,bench_cycles,10772
port_slice,cell_area_um2,16930.8
port_slice,core_area_um2,30947.3
port_slice,die_area_um2,31724.6
port_slice,excepted_endpoints,0
port_slice,exceptions,1
port_slice,hold_slack_ns,0.005546
port_slice,period_ns,0.853333
port_slice,setup_slack_ns,0.010179
port_slice,synth_cells,81572
port_slice,timed_endpoints,125349
port_slice,wire_length_um,784945
