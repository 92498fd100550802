source eco/port5.tcl

read_top_views {slow fast}
read_db $eco/route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_parasitics
read_strips

# fill and supplies
# only the gaps that the patch opened are filled, under names of their own
filler_placement -prefix ECO_FILLER_ $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $eco/reports/final_drc.rpt

# results, written before extraction, which drops the router's patches
write_db $eco/final.odb
write_def $eco/final.def
set physical [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical $eco/final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco/final.spef
read_spef $eco/final.spef

# budgets again on the extracted tree; the loads of the constraints need the wires read once more
read_sdc $::env(ECO_SDC)
read_spef $eco/final.spef
report_port5 final
report_checks -path_delay max -through [get_ports {rx5* tx5*}] -group_path_count 5 -corner slow \
  -format full_clock_expanded > $eco/reports/final_port5_setup.txt
report_checks -path_delay min -through [get_ports {rx5* tx5*}] -group_path_count 5 -corner fast \
  -format full_clock_expanded > $eco/reports/final_port5_hold.txt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $eco/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $eco/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/final_drv.txt
report_clock_skew -corner slow > $eco/reports/final_clock.txt
report_clock_skew -corner fast >> $eco/reports/final_clock.txt
report_slice_balance slow slow
report_slice_balance fast fast
report_summary
