source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# M1 serves only to reach pins, and M6 carries the supply straps that are the block's pins
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# the kit's technology LEF has no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $reports/route_antenna.txt] > 0} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt
  check_antennas -report_file $reports/route_antenna.txt
}

write_db $build/route.odb
