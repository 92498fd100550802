source eco/port5.tcl

read_top_views {slow fast}
read_db $eco/base.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_parasitics
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.3
file mkdir $eco/reports

set block [ord::get_db_block]
read_strips
set terms [lsort -real -index 1 [lmap bterm [port5_terms] {list $bterm [lindex [bterm_center $bterm] 0]}]]
set terms [lmap entry $terms {lindex $entry 0}]
puts "port 5: [llength $terms] pins"

# the base layout against the revision's budgets
estimate_parasitics -placement
report_port5 base

global_route -start_incremental

# pins
# Along the north edge the buses run west to east in lane-major order. On the east edge they keep that order
# round the corner, from north to south, so that the receive pins, whose slice pins lie farthest west, start
# at the corner. In the reverse order (ECO_PIN_ORDER=south_to_north) the first receive pins miss setup.
set order [expr {[info exists ::env(ECO_PIN_ORDER)] ? $::env(ECO_PIN_ORDER) : "north_to_south"}]
set pin_pitch 0.192
set first_pin [expr {$die_height - 1.0}]
if {$order eq "south_to_north"} {
  set first_pin [expr {$first_pin - ([llength $terms] - 1) * $pin_pitch}]
  set pin_pitch [expr {-$pin_pitch}]
}
set y $first_pin
foreach bterm $terms {
  set net [$bterm getNet]
  unset_dont_touch [get_nets [$net getName]]
  odb::dbWire_destroy [$net getWire]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_horizontal -location [list $die_width $y] \
    -pin_size {0.384 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts [format "port 5 pins on the east edge from y %.3f to %.3f um, %s" $first_pin [expr {$y + $pin_pitch}] $order]

# receive ports
# The base port buffer over a receive slice pin would be a third cell on a route that two new ones already
# repeat, and with it the farthest receive pins kept only 9 ps of setup at global route; it is taken out,
# and the slice pin joins the port net. The transmit side keeps it, since the slice's own driver is too weak
# for the long wire.
set removed_buffers 0
foreach bterm $terms {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set inner [[$buffer findITerm Y] getNet]
    set slice_pin [lsearch -inline -not -exact [$inner getITerms] [$buffer findITerm Y]]
    unset_dont_touch [get_nets [$inner getName]]
    odb::dbInst_destroy $buffer
    $slice_pin disconnect
    $slice_pin connect $net
    odb::dbNet_destroy $inner
    incr removed_buffers
  }
}
puts "receive port buffers of the base taken out: $removed_buffers"

# buffers
# Each pin gets a port buffer beside it. Between it and the slice pin the route runs north in the east
# strip and west in the north strip, with evenly spaced repeaters, one for every repeat_length of route
# beyond the first. BUFx8 repeaters and a repeater every 80 um each left the farthest receive pins 30 to
# 40 ps short at global route.
set buffer_cell BUFx12f_ASAP7_75t_SL
set repeat_length 120.0
# Receive routes end at the slice pin, where the slice's own receive path leaves less of the period than a
# transmit route has. With one repeater on routes of 200 to 240 um, the last wire reached the slice pin with
# a slew of 108 ps, and rx5_data[27] read -7.0 ps at sign-off; they get a repeater every 75 um, after routes
# of 230 to 240 um with two repeaters every 80 um still read -4.9 ps.
set receive_repeat_length 75.0
set buffer_x [expr {$die_width - 1.5}]
set column_x [expr {$east_column + 12.5}]

# The routes along the north strip keep to route_bands bands, route_band_rows cell rows apart around its
# middle, one pin to each band in turn. With every route on the middle row, the repeaters of up to 49 pins
# abutted on one pair of rails at x 568 to 601 um, and the IR drop read 1.66% of VDD and 1.80% of VSS there,
# against at most 1.44 mV in the base; eight bands three rows apart put an eighth of them on a pair of rails.
set route_bands 8
set route_band_rows 3
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc route_band {index} {
  expr {$::north_route + (($index % $::route_bands) - ($::route_bands - 1) / 2.0) * $::route_band_rows * $::row_height}
}

# a point on that route, s um from the port buffer towards the slice pin, with its run along the north strip
# at band_y
proc route_point {y slice_x s band_y} {
  set rise [expr {abs($band_y - $y)}]
  if {$s <= $rise} {
    return [list $::column_x [expr {$y + ($band_y > $y ? $s : -$s)}]]
  }
  list [expr {max($slice_x, $::column_x - ($s - $rise))}] $band_y
}

set added {}
set base_buffers {}
set repeaters 0
set index 0
foreach bterm $terms {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend base_buffers [[[$bterm getNet] get1stITerm] getInst]
  }
  lassign [bterm_center $bterm] x y
  set net [$bterm getNet]
  lappend added [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
    -location [list $buffer_x $y] -buffer_name eco_port5_buffer_$index -net_name eco_port5_net_$index]

  set box [[slice_pin_of $bterm] getBBox]
  set slice_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set band_y [route_band $index]
  set length [expr {abs($band_y - $y) + $column_x - $slice_x}]
  set spacing [expr {[$bterm getIoType] eq "INPUT" ? $receive_repeat_length : $repeat_length}]
  set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
  for {set step 1} {$step <= $count} {incr step} {
    # each repeater goes on the long net that the last cell left, from the port buffer's side
    set last [get_full_name [lindex $added end]]
    set long_net [get_nets -of_objects [get_pins $last/[expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]]
    set reach [expr {$length * $step / ($count + 1)}]
    lappend added [insert_buffer -net $long_net -buffer_cell $buffer_cell -location [route_point $y $slice_x $reach $band_y] \
      -buffer_name eco_port5_repeater_${index}_$step -net_name eco_port5_long_${index}_$step]
    incr repeaters
  }
  incr index
}
puts "added [llength $added] cells: $index port buffers and $repeaters repeaters"

# The transmit port buffers of the base now drive a long wire, so they move to SLVT at the same size, which
# keeps their footprint and pins. With the base port buffers in RVT on both sides the farthest receive pins
# missed setup by 14 ps at global route.
set swapped 0
foreach inst $base_buffers {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} {
    replace_cell [$inst getName] $faster
    incr swapped
  }
}
puts "transmit port buffers of the base moved to SLVT: $swapped of [llength $base_buffers]"

# room for the new cells
# fill within 3 um of each new cell is taken out, and the finish fills the gaps again
set reach [expr {round(3.0 * $dbu)}]
set bin [expr {round(10.0 * $dbu)}]
array set windows {}
array set new_cells {}
foreach cell $added {
  set inst [$block findInst [get_full_name $cell]]
  set new_cells([$inst getName]) 1
  lassign [$inst getLocation] x y
  set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  foreach bin_x [list [expr {($x - $reach) / $bin}] [expr {($x + $reach) / $bin}]] {
    foreach bin_y [list [expr {($y - $reach) / $bin}] [expr {($y + $reach) / $bin}]] {
      lappend windows($bin_x,$bin_y) $window
    }
  }
}
array set fill_masters {}
foreach name $fill_cells {
  set fill_masters($name) 1
}
set removed 0
foreach inst [$block getInsts] {
  if {![info exists fill_masters([[$inst getMaster] getName])]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {![info exists windows($key)]} {
    continue
  }
  foreach window $windows($key) {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "fill cells taken out beside the new cells: $removed"

# placement
# every base cell is locked, so that only the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_cells([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# global route of the new nets
# On M2 and M3, which the global router takes first, a long net cost its stage about 70 ps, so the new
# nets keep to M4 to M7; their pins are reached by via stacks
set touched {}
foreach cell $added {
  foreach pin {A Y} {
    set net [[[$block findInst [get_full_name $cell]] findITerm $pin] getNet]
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed afresh: [dict size $touched]"
set_routing_layers -signal M4-M7 -clock $top_clock_layers
global_route -end_incremental -congestion_report_file $eco/reports/global_route_congestion.rpt

# port nets kept from later repair, as in the base
set_dont_touch [get_nets [dict keys $touched]]

# reports
estimate_parasitics -placement
report_port5 placement
estimate_parasitics -global_routing
report_port5 global_route
report_checks -path_delay max -through [get_ports {rx5* tx5*}] -group_path_count 5 -corner slow \
  -format full_clock_expanded > $eco/reports/global_route_port5_setup.txt
report_checks -path_delay min -through [get_ports {rx5* tx5*}] -group_path_count 5 -corner fast \
  -format full_clock_expanded > $eco/reports/global_route_port5_hold.txt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  > $eco/reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded \
  > $eco/reports/global_route_hold.txt
report_summary

write_db $eco/global_route.odb
