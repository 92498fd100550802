source flow/rockwood/views.tcl
set reports $build/reports

read_top_views {slow fast}
read_db $build/place.odb
read_sdc $::env(TOP_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# tree
# The slice clock pins are sinks with the insertion delay of their timing views, so the builder
# clocks them that much ahead of the top's registers. The skew bound comes with the tools.
# The tree is built of SLVT buffers alone: a tree of RVT cells put the top's registers about 100 ps
# later, which the scan enable's bound into the register-clock flops can't spare, since the enable's
# input delay counts from the core registers' mean arrival. Inverters are left out, so that every
# slice pin keeps the clock's polarity.
set_max_transition -clock_path 60 [all_clocks]
set tree_cells {}
foreach size {4 5 6f 8 10 12 12f 16f 24} {
  lappend tree_cells BUFx${size}_ASAP7_75t_SL
}
clock_tree_synthesis {*}$::env(TOP_CTS_OPTIONS) -buf_list $tree_cells

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_slice_balance slow slow
report_slice_balance fast fast

# slice balance
# The builder can leave a slice's registers ahead of the top's mean at SS (by 10 to 20 ps in some builds),
# which the enable and the other inputs of that slice pay for. Early slices are clocked 3 ps after the mean
# by the size of their leaf buffers; a slice that the builder clocked late for timing keeps its leaf.
# Slice 5 is aimed 18 ps after the mean. In the ECO revision its receive pins on the east edge reach it
# through up to 260 um of repeated route at a 52% budget, and with slice 5 at the common aim the sign-off
# read -6.5 ps there; its outputs to the top keep 30 ps or more, and its receive hold in the base 13 ps.
balance_slices slow slow 3.0 {5 18.0}
detailed_placement
estimate_parasitics -placement
report_slice_balance slow slow
report_slice_balance fast fast

# repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_clock_skew >> $reports/cts_skew.txt
report_slice_balance slow slow
report_slice_balance fast fast
report_summary

write_db $build/cts.odb
write_def $build/cts.def
