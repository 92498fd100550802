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

# arrival at a slice's clock pin, midway between early and late, its slew and the insertion delay that its view
# gives at that slew, in ps; a session with one corner names none
proc slice_clock {port corner role} {
  set pin [get_pins u_slice_$port/clk]
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "u_slice_$port/clk sees no rising edge of clk"
  }
  set slew [get_property $pin slew_max]
  list [expr {($early + $late) / 2}] $slew [slice_insertion $role $slew]
}

# each slice's registers against the mean arrival at the top's registers, both midway between early and late
proc report_slice_balance {corner role} {
  set top [mean_clock_arrival clk $corner]
  puts [format "clock balance at %s: top registers %.1f ps" $role $top]
  set worst 0.0
  for {set port 0} {$port < 6} {incr port} {
    lassign [slice_clock $port $corner $role] arrival slew insertion
    set offset [expr {$arrival + $insertion - $top}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    puts [format "  u_slice_%d: pin %.1f ps, slew %.1f ps, insertion %.1f ps, registers %.1f ps, offset %+.1f ps" \
      $port $arrival $slew $insertion [expr {$arrival + $insertion}] $offset]
  }
  puts [format "  largest offset %+.1f ps" $worst]
}

# the leaf buffer that drives a slice's clock pin alone, or "" if the pin shares its net
proc slice_leaf {port} {
  set net [[[[ord::get_db_block] findInst u_slice_$port] findITerm clk] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  get_cells [[[$net getFirstOutput] getInst] getName]
}

# sizes of the buffers on a slice's clock pin that bring its registers closest to target ps after the top's
# mean, with every slew at most 60 ps; they are left in place, and the miss is returned in ps
proc size_slice_clock {port corner role top target cells} {
  set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  set choices {{}}
  foreach cell $cells {
    regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour
    set longer {}
    foreach choice $choices {
      foreach size $sizes {
        lappend longer [concat $choice [list BUFx${size}_ASAP7_75t_$flavour]]
      }
    }
    set choices $longer
  }
  set best [list [lmap cell $cells {get_property $cell ref_name}] inf]
  foreach choice $choices {
    set slew 0.0
    foreach cell $cells master $choice {
      replace_cell $cell $master
    }
    foreach cell $cells {
      set slew [expr {max($slew, [get_property [get_pins -of_objects $cell -filter "direction == input"] slew_max])}]
    }
    lassign [slice_clock $port $corner $role] arrival pin_slew insertion
    set miss [expr {abs($arrival + $insertion - $top - $target)}]
    if {max($slew, $pin_slew) <= 60.0 && $miss < [lindex $best 1]} {
      set best [list $choice $miss]
    }
  }
  foreach cell $cells master [lindex $best 0] {
    replace_cell $cell $master
  }
  lindex $best 1
}

# An early slice is clocked target ps after the top's mean by the size of its leaf buffer, and where that
# reaches too little, by a buffer at its pin as well; late slices keep their clock. Returns the slices changed.
proc balance_slices {corner role target {aims {}}} {
  set block [ord::get_db_block]
  set top [mean_clock_arrival clk $corner]
  set changed {}
  for {set port 0} {$port < 6} {incr port} {
    lassign [slice_clock $port $corner $role] arrival slew insertion
    set offset [expr {$arrival + $insertion - $top}]
    set leaf [slice_leaf $port]
    set aim [expr {[dict exists $aims $port] ? [dict get $aims $port] : $target}]
    if {$offset >= ($aim > $target ? $aim : 0.0) || $leaf eq ""} {
      continue
    }
    set cells [list $leaf]
    set miss [size_slice_clock $port $corner $role $top $aim $cells]
    if {$miss > 5.0} {
      set box [[[$block findInst u_slice_$port] findITerm clk] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] + ($port < 3 ? 1.0 : -1.0)}]
      insert_buffer -buffer_cell [get_property $leaf ref_name] -load_pins [get_pins u_slice_$port/clk] \
        -location [list $x $y] -buffer_name u_slice_${port}_clock_delay -net_name u_slice_${port}_clock
      lappend cells [slice_leaf $port]
      set miss [size_slice_clock $port $corner $role $top $aim $cells]
    }
    puts [format "u_slice_%d: %.1f ps early at %s, now %.1f ps from the aim, clock by %s" $port [expr {-$offset}] \
      $role $miss [join [lmap cell $cells {format "%s (%s)" [get_full_name $cell] [get_property $cell ref_name]}] ", "]]
    lappend changed $port
  }
  return $changed
}
