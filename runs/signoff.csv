name,figure,value
port_slice,cell_area_um2,16842.9
port_slice,core_area_um2,30947.3
port_slice,die_area_um2,31724.6
port_slice,excepted_endpoints,0
port_slice,exceptions,1
port_slice,hold_slack_ns,0.001708
port_slice,period_ns,0.853333
port_slice,power_mw,90.8657
port_slice,setup_slack_ns,0.001713
port_slice,synth_cells,82626
port_slice,timed_endpoints,125414
port_slice,wire_length_um,732958
