source flow/rockwood/views.tcl
set reports $build/reports

read_top_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_parasitics
set_dont_use $layout_dont_use

# global route
# The slices' abstracts block M1 to M6, so only M7 crosses them and the spine's cut runs on M4 and M6.
# M8 and M9 carry the supply alone. Without -allow_congestion an overflow ends the stage here.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.3
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_summary

# repair on the routes
# The top's cells take about 1% of the core, so area is priced low against period. At the default
# price the repair stopped 10 ps short on the scan enable into the far slices.
set_opt_config -area_per_period 20
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_final.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.txt
report_clock_skew > $reports/global_route_skew.txt
report_slice_balance slow slow
report_slice_balance fast fast
report_summary

write_db $build/global_route.odb
write_def $build/global_route.def
