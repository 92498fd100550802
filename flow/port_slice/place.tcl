source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/global_place.odb
read_sdc $::env(SLICE_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_summary

write_db $build/place.odb
write_def $build/place.def
