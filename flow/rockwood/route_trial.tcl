source flow/rockwood/views.tcl
set reports $build/reports
file mkdir $reports

read_top_views slow
read_db $build/place.odb
read_sdc $::env(TOP_SDC)
set_parasitics

# trial global route of the placed top
# the slices' abstracts block M1 to M6, so only M7 crosses them, and the spine's cut runs on M4 and M6
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.3
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
set trial [open $reports/route_trial.txt w]
puts $trial "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps"
puts $trial "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 2] ps"
close $trial
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports/route_trial_setup.txt
