source flow/rockwood/views.tcl
set reports $build/reports

read_top_views {slow fast}
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# detailed route
# M1 serves only to reach pins, M7 is the one layer over the slices, and M8 and M9 carry the supply alone
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# the kit's technology LEF has no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $reports/route_antenna.txt] > 0} {
  repair_antennas
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt
  check_antennas -report_file $reports/route_antenna.txt
}

# repair on the extracted wires, each round routed again
repair_routed_timing -hold_margin 8 -all_gains \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args $route_options

# slice balance on the extracted wires, as after the tree; leaves that change are placed and routed again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
if {[llength [balance_slices slow slow 3.0]]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt
}

detailed_route {*}$route_options -check_only -output_drc $reports/route_drc.rpt
report_summary

write_db $build/route.odb
