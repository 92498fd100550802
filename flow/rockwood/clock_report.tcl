source flow/rockwood/views.tcl
set reports $build/reports
set role $::env(CLOCK_ROLE)

# one corner a session, as sign-off times them
read_top_views $role
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_parasitics
read_spef $build/final.spef
read_sdc $::env(TOP_SDC)
read_spef $build/final.spef

# slew at the clock pins of the top's registers and of the slices
set worst 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins u_slice_*/clk]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

# latency of the top's own registers, midway between early and late, as sign-off reads skew
set report [open $reports/clock_$role.txt w]
puts $report [format "largest clock slew at %s: %.1f ps at %s" $role $worst $worst_pin]
foreach clock {clk reg_clk} {
  set latencies [dict values [lindex [::clock_arrival::sinks $clock] 1]]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
}
close $report
report_clock_skew >> $reports/clock_$role.txt
report_clock_latency >> $reports/clock_$role.txt
with_output_to_variable balance {report_slice_balance "" $role}
set report [open $reports/clock_$role.txt a]
puts $report $balance
close $report
puts [exec cat $reports/clock_$role.txt]
