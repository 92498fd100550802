source eco/port5.tcl

read_top_views {slow fast}
read_db $eco/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_parasitics
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# detailed route
# the router wires the nets that the patch left without wires, and may move the wires around them
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $eco/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# the kit's technology LEF has no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $eco/reports/route_antenna.txt] > 0} {
  repair_antennas
  detailed_route {*}$route_options -output_drc $eco/reports/route_drc.rpt
  check_antennas -report_file $eco/reports/route_antenna.txt
}

detailed_route {*}$route_options -check_only -output_drc $eco/reports/route_drc.rpt
report_summary

write_db $eco/route.odb
