source flow/common.tcl

# one corner, the kit's libraries without their warnings of timing groups on outputs, and the LEF views, which
# mark the macros that a working SDC's mean clock arrival leaves out
set role $::env(READBACK_ROLE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(READBACK_BLOCK_LEFS)] {
  read_lef $lef
}
suppress_msg 1212
foreach lib [corner_libs $role] {
  read_liberty $lib
}
unsuppress_msg 1212
foreach lib $::env(READBACK_BLOCK_LIBS) {
  read_liberty [string map [list ROLE $role] $lib]
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# a working SDC measures its budgets on the tree, which needs the wires first; the loads need them once more after it
read_spef $::env(READBACK_SPEF)
if {$::env(READBACK_WORKING)} {
  set ::clock_tree_built 1
}
puts "reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)
report_parasitic_annotation

# worst slack of all paths, of paths from inputs and of paths to outputs, in ps
set report [open $::env(READBACK_REPORT) w]
foreach side {max min} {
  puts $report [format "slack %s all %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  foreach {group points} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    set ends [find_timing_paths -path_delay $side {*}$points -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no constrained path $group at $side"
    }
    puts $report [format "slack %s %s %.4f" $side $group [get_property [lindex $ends 0] slack]]
  }
}

# and of every data port, so that a budget that binds no worst path is compared too
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach side {max min} {
    puts $report "port $side [get_full_name $port] [get_property $port slack_$side]"
  }
}
close $report
