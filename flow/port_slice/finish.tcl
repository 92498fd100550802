source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/route_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_parasitics

# fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt

# results, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical $build/final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# budgets again on the extracted tree; the loads of the constraints need the wires read once more
read_sdc $::env(SLICE_SDC)
read_spef $build/final.spef
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_clock_skew -corner slow > $reports/final_clock.txt
report_clock_skew -corner fast >> $reports/final_clock.txt
report_clock_latency -corner slow >> $reports/final_clock.txt
report_clock_latency -corner fast >> $reports/final_clock.txt
report_summary
