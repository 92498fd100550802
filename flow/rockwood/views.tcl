source flow/common.tcl
set build $::env(TOP_BUILD)
set slice_views $::env(TOP_SLICE_VIEWS)

# the slices enter the top as their abstract, one Liberty view a corner
proc read_top_views {roles} {
  global slice_views
  read_views $roles
  read_lef $slice_views/port_slice.lef
  if {[llength $roles] > 1} {
    foreach role $roles {
      read_liberty -corner $role $slice_views/port_slice_$role.lib
    }
  } else {
    read_liberty $slice_views/port_slice_[lindex $roles 0].lib
  }
}

set top_signal_layers M2-M7
set top_clock_layers M4-M7

# insertion delay of the slice's clock pin in its timing view, at the slew that reaches the pin:
# the midpoint of the earliest and latest register, which is how the mean arrival is read
proc slice_insertion {role slew} {
  global slice_views
  set file [open $slice_views/port_slice_$role.lib]
  set text [read $file]
  close $file
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  set clock_pin [string range $clock_pin 0 [string first {pin("} $clock_pin 5]]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}] \
      $clock_pin -> template values
    regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}] \
      $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set upper [lindex $index $i]
      if {$slew <= $upper} {
        set lower [lindex $index [expr {$i - 1}]]
        set low [lindex $values [expr {$i - 1}]]
        set high [lindex $values $i]
        set delay [expr {$low + ($high - $low) * max(0.0, $slew - $lower) / ($upper - $lower)}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  expr {$total / 2}
}

# arrival at each slice's clock pin plus its insertion delay, against the mean arrival at the top's
# registers; both are midway between early and late, in ps. A session with one corner names none.
proc report_slice_balance {corner role} {
  set top [mean_clock_arrival clk $corner]
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  puts [format "clock balance at %s: top registers %.1f ps" $role $top]
  set worst 0.0
  for {set port 0} {$port < 6} {incr port} {
    set pin [get_pins u_slice_$port/clk]
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set arrival [expr {($early + $late) / 2}]
    set slew [get_property $pin slew_max]
    set insertion [slice_insertion $role $slew]
    set offset [expr {$arrival + $insertion - $top}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    puts [format "  u_slice_%d: pin %.1f ps, slew %.1f ps, insertion %.1f ps, registers %.1f ps, offset %+.1f ps" \
      $port $arrival $slew $insertion [expr {$arrival + $insertion}] $offset]
  }
  puts [format "  largest offset %+.1f ps" $worst]
}
