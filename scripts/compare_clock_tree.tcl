source flow/rockwood/views.tcl
set role $::env(CLOCK_ROLE)

read_top_views $role
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_parasitics
read_spef $::env(CLOCK_SPEF)

# a bad input for the comparison: one cell of the tree given another size, instance:cell
if {$::env(CLOCK_RESIZE) ne ""} {
  lassign [split $::env(CLOCK_RESIZE) :] instance cell
  replace_cell $instance $cell
  puts "resized $instance to $cell"
}

# arrival of the active edge midway between early and late, in ps
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "[get_full_name $pin] sees no rising clock edge"
  }
  list $clock [expr {($early + $late) / 2}]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "# clock arrival in ps at $role, $::env(CLOCK_DB)"

# every register of the top
set sinks 0
foreach pin [all_registers -clock_pins] {
  lassign [arrival $pin] clock time
  puts $out [format "sink\t%s\t%s\t%.3f" [get_full_name $pin] $clock $time]
  incr sinks
}

# slice clock pins, and the slices' port registers behind them by the insertion delay of their view
for {set port 0} {$port < 6} {incr port} {
  lassign [slice_clock $port "" $role] time slew insertion
  puts $out [format "slice_pin\tu_slice_%d/clk\tclk\t%.3f" $port $time]
  puts $out [format "port_registers\tu_slice_%d\tclk\t%.3f" $port [expr {$time + $insertion}]]
}

# the mean arrival at the registers, from which the port budgets count
foreach clock {clk reg_clk} {
  puts $out [format "mean\t%s\t%s\t%.3f" $clock $clock [mean_clock_arrival $clock]]
}
close $out
puts "$sinks register clock pins, 6 slice clock pins"
