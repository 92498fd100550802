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

# far slices
# The scan enable runs about 600 um from the west edge to the slices at the far end of the spine, and
# the repair leaves it a few ps short at SS there. Each such slice has a clock leaf buffer of its own,
# which is sized down one step: that clocks the slice about 5 ps later, within the tree's skew.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set late_slices {}
for {set port 0} {$port < 6} {incr port} {
  set pin [get_pins u_slice_$port/scan_en]
  if {[get_property $pin slack_max] < 3.0} {
    lappend late_slices $port
  }
}
puts "slices clocked later for the scan enable: $late_slices"
if {[llength $late_slices]} {
  global_route -start_incremental
  foreach port $late_slices {
    set leaf [[[[$block findInst u_slice_$port] findITerm clk] getNet] getFirstOutput]
    replace_cell [get_cells [[$leaf getInst] getName]] BUFx8_ASAP7_75t_SL
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt
}

detailed_route {*}$route_options -check_only -output_drc $reports/route_drc.rpt
report_summary

write_db $build/route.odb
