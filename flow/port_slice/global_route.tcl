source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# without -allow_congestion an overflow ends the stage here, before any repair
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_summary

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8

# port buffers
# repair takes out port buffers where that gains slack, and hold repair adds them back only on
# some inputs, so every port whose own cell is logic gets a buffer again, kept out of later repair
proc logic_cell {inst} {
  expr {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

set block [ord::get_db_block]
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} {
    continue
  }
  set outward [expr {[$port getIoType] eq "OUTPUT"}]
  set bare 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] == $outward && [logic_cell [$pin getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer]
    puts "port buffer on [$port getName]"
  }
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
  repair_timing -setup
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_final.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.txt
report_clock_skew > $reports/global_route_skew.txt
report_summary

write_db $build/global_route.odb
