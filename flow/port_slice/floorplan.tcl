source flow/common.tcl
set build $::env(SLICE_BUILD)

read_views slow
read_verilog $build/synth.v
link_design port_slice
read_sdc $::env(SLICE_SDC)
set_parasitics

# outline
set core_width [expr {$::env(SLICE_CORE_WIDTH)}]
set core_height [expr {$::env(SLICE_CORE_HEIGHT)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

# register file pairs
# each bank's pins face the lane logic, and each pair stands back to back, so
# the left macro keeps its pins on the west edge (R0) and the right one is mirrored (MY)
proc place_pair {left right centre} {
  global macro_y
  set width [expr {[[$left getMaster] getWidth] / double($::dbu)}]
  set site_centre [expr {round($centre / 0.054) * 0.054}]
  $left setOrient R0
  $left setLocation [to_dbu [expr {$site_centre - $width}]] [to_dbu $macro_y]
  $left setPlacementStatus FIRM
  $right setOrient MY
  $right setLocation [to_dbu $site_centre] [to_dbu $macro_y]
  $right setPlacementStatus FIRM
}

proc banks {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix*" [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# the mapper in the west half and the re-timer in the east, lane 0 westmost in each
set mapper [banks u_mapper]
set retimer [banks u_retimer]
if {[llength $mapper] != 4 || [llength $retimer] != 4} {
  error "expected four mapper and four re-timer banks, found [llength $mapper] and [llength $retimer]"
}
set bank_height [expr {[[[lindex $mapper 0] getMaster] getHeight] / double($dbu)}]
set macro_y [expr {$margin + round(($core_height - $bank_height) / 2 / 0.27) * 0.27}]
set quarter [expr {$core_width / 4}]
place_pair [lindex $mapper 0] [lindex $mapper 1] [expr {$margin + 0.5 * $quarter}]
place_pair [lindex $mapper 2] [lindex $mapper 3] [expr {$margin + 1.5 * $quarter}]
place_pair [lindex $retimer 0] [lindex $retimer 1] [expr {$margin + 2.5 * $quarter}]
place_pair [lindex $retimer 2] [lindex $retimer 3] [expr {$margin + 3.5 * $quarter}]

# taps, with rows cut around the banks
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# the PHY edge is south and the spine edge north; each bus runs lane by lane
proc lane_major {prefix data tag valid} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 66} {incr bit} {
      lappend names "${prefix}_$data\[[expr {66 * $lane + $bit}]\]"
    }
    if {$tag ne ""} {
      for {set bit 0} {$bit < 3} {incr bit} {
        lappend names "${prefix}_$tag\[[expr {3 * $lane + $bit}]\]"
      }
    }
    if {$valid ne ""} {
      lappend names "${prefix}_$valid\[$lane\]"
    }
  }
  return $names
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_row {names from to y} {
  global pin_layer_vertical
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set x $from
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set half [expr {$die_width / 2}]
set edge 2.0

set receive [concat [lane_major rx data tag valid] rx_boundary]
set transmit [concat [lane_major tx data tag valid] tx_boundary]
place_row $receive $edge [expr {$half - $edge}] 0
place_row $transmit [expr {$half + $edge}] [expr {$die_width - $edge}] 0

set control [concat \
  [bus cfg_rdata 32] cfg_ack cfg_req cfg_we [bus cfg_addr 12] [bus cfg_wdata 32] \
  rst clk \
  [bus cal_phase 4] [bus cal_round 5] [bus cal_switch_round 5] cal_switch_pending cal_copy \
  scan_en [bus scan_in 4] [bus scan_out 4]]
set pitch 0.192
set control_from [expr {$half - $pitch * [lsearch $control clk]}]
set control_to [expr {$control_from + $pitch * ([llength $control] - 1)}]
place_row [lane_major sw_out data sel ""] $edge [expr {$control_from - 1.0}] $die_height
place_row $control $control_from $control_to $die_height
place_row [lane_major sw_in data "" ""] [expr {$control_to + 1.0}] [expr {$die_width - $edge}] $die_height

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
