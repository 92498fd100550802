source flow/rockwood/views.tcl
set eco $::env(ECO_BUILD)

# strips kept for the revision, as the base floorplan draws them; the route runs along the middle of the
# north strip
proc read_strips {} {
  global dbu die_width die_height north_row east_column north_route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set north_row [expr {$die_height - 25.11}]
  set east_column [expr {$die_width - 25.0}]
  set north_route [expr {$die_height - 25.11 / 2}]
}

# port 5's pins, west to east along the north edge of the base, which is their lane-major order
proc port5_terms {} {
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(rx5|tx5)_} [$bterm getName]]} {
      lappend terms $bterm
    }
  }
  return $terms
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the slice pin that a port reaches through its buffers
proc slice_pin_of {bterm} {
  set net [$bterm getNet]
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  error "[$bterm getName] reaches no slice pin"
}

# Setup slack at the slow corner and hold slack at the fast one of every port 5 pin, in ps, with the length of
# its route to the slice pin (up the east strip, along the north strip); printed for the farthest receive and
# transmit pins and for the worst of each
proc report_port5 {stage} {
  set rows {}
  foreach bterm [port5_terms] {
    lassign [bterm_center $bterm] x y
    set box [[slice_pin_of $bterm] getBBox]
    set slice_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set slice_y [expr {[$box yMax] / double($::dbu)}]
    set length [expr {abs($x - $slice_x) + abs($y - $::north_route) + abs($::north_route - $slice_y)}]
    set port [get_ports [$bterm getName]]
    set setup [lindex [find_timing_paths -path_delay max -corner slow -through $port] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -through $port] 0]
    if {$setup eq "" || $hold eq ""} {
      error "[$bterm getName] is not timed"
    }
    lappend rows [list [$bterm getName] $length [get_property $setup slack] [get_property $hold slack]]
  }
  set report [open $::eco/reports/port5_$stage.txt w]
  foreach prefix {rx5 tx5} {
    set own {}
    foreach row $rows {
      if {[string match ${prefix}_* [lindex $row 0]]} {
        lappend own $row
      }
    }
    set farthest [lindex [lsort -real -decreasing -index 1 $own] 0]
    set setup [lindex [lsort -real -increasing -index 2 $own] 0]
    set hold [lindex [lsort -real -increasing -index 3 $own] 0]
    foreach {label row} [list "farthest" $farthest "worst setup" $setup "worst hold" $hold] {
      lassign $row name length setup_slack hold_slack
      set line [format "%s %s %s: %s, route %.1f um, setup %.1f ps, hold %.1f ps" \
        $stage $prefix $label $name $length $setup_slack $hold_slack]
      puts $line
      puts $report $line
    }
  }
  puts $report ""
  puts $report [format "%-20s %9s %9s %9s" pin route_um setup_ps hold_ps]
  foreach row [lsort -index 0 $rows] {
    puts $report [format "%-20s %9.1f %9.1f %9.1f" {*}$row]
  }
  close $report
}
