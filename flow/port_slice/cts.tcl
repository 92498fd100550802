source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/place.odb
read_sdc $::env(SLICE_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
# The register file clock pins stay on clk. The builder takes them as sinks of the register tree,
# each on a leaf buffer of its own and balanced with the flops, so they need no separate macro tree.
# The bound on skew is an option of the tree builder and comes with the tools (PNR_CTS_OPTIONS).
# The tree is held to SLVT buffers: left to choose, the builder took RVT BUFx10 on the four-client
# netlist, for 350 ps of insertion against 230, and hold repair then failed on 4,500 endpoints.
set_max_transition -clock_path 60 [get_clocks clk]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers {*}$::env(SLICE_CTS_OPTIONS)

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_clock_skew >> $reports/cts_skew.txt
report_summary

write_db $build/cts.odb
write_def $build/cts.def
