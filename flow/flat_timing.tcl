source flow/common.tcl
set role $::env(FLAT_ROLE)
set mode $::env(FLAT_MODE)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5}

# both levels' routed netlists, linked with the slices kept as modules
read_views $role
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier rockwood

# extracted wires of each level; every slice copy takes the slice's own file
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# the constraints as sign-off reads them, after the wires, so that the budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# setup at the slow corner, hold at the fast one
set check [expr {$role eq "slow" ? "setup" : "hold"}]
set side [expr {$role eq "slow" ? "max" : "min"}]

# worst slack, total negative slack and failing ends of a group of paths, in ps
proc summary {name args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $::side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 {*}$args]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {$worst eq ""} {
    return [format "%s %s %s %s none" $::check $::mode $::role $name]
  }
  format "%s %s %s %s wns %.2f tns %.2f failing %d" $::check $::mode $::role $name $worst $total [llength $failing]
}

# slice 5's ports, and the data pins of the register files inside the slices
set slice5_inputs [get_pins u_slice_5/* -filter "direction == input"]
set slice5_outputs [get_pins u_slice_5/* -filter "direction == output"]
set macro_inputs {}
foreach macro [get_cells -hierarchical * -filter "ref_name == fakeregfile_64x64"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend macro_inputs $pin
    }
  }
}

set lines [list [summary all]]
lappend lines [summary into_u_slice_5 -through $slice5_inputs]
lappend lines [summary out_of_u_slice_5 -through $slice5_outputs]
foreach kind {clock data} {
  foreach pin [all_registers -${kind}_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner in $slices} {
      lappend register_pins($owner,$kind) $pin
    }
  }
}
foreach slice $slices {
  lappend lines [summary inside_$slice -from $register_pins($slice,clock) -to $register_pins($slice,data)]
}

# paths of the ports that a revision moves, from a receive bus and to a transmit bus, given by prefix (rx5 tx5)
if {[info exists ::env(FLAT_PORTS)]} {
  foreach prefix $::env(FLAT_PORTS) {
    set ports [get_ports ${prefix}_*]
    if {[string match rx* $prefix]} {
      lappend lines [summary from_$prefix -from $ports]
    } else {
      lappend lines [summary to_$prefix -to $ports]
    }
  }
}
if {$check eq "hold"} {
  lappend lines [summary into_macros -to $macro_inputs]
}

set report [open $::env(FLAT_REPORT) w]
set revision [expr {[info exists ::env(FLAT_REVISION)] ? " ($::env(FLAT_REVISION) revision)" : ""}]
puts $report "Flat timing of rockwood$revision, $mode mode, $role corner"
puts $report "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $report "slices: $::env(FLAT_SLICE_NETLIST), $::env(FLAT_SLICE_SPEF)"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report "[llength [get_cells -hierarchical *]] cells, [llength $macro_inputs] register file inputs"
puts $report ""
foreach line $lines {
  puts $report "slack $line"
}
puts $report ""
close $report

# worst paths, those into and out of slice 5, and hold into the register files
set format [list -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1]
report_checks {*}$format -group_path_count 10 >> $::env(FLAT_REPORT)
report_checks {*}$format -through $slice5_inputs -group_path_count 5 >> $::env(FLAT_REPORT)
report_checks {*}$format -through $slice5_outputs -group_path_count 5 >> $::env(FLAT_REPORT)
if {$check eq "hold"} {
  report_checks {*}$format -to $macro_inputs -group_path_count 5 >> $::env(FLAT_REPORT)
}
puts [join $lines \n]
