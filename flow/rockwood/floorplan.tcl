source flow/rockwood/views.tcl

read_top_views slow
read_verilog $build/synth.v
link_design rockwood
read_sdc $::env(TOP_SDC)
set_parasitics

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# outline
# rows of 0.27 um and sites of 0.054 um; slices stand on a 0.432 um grid, which is common to the sites
# and to the M5 tracks (0.048 um), so that every slice pin lies on the track of its die pin
set slice_master [$db findMaster port_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [snap_up [expr {[$slice_master getHeight] / double($dbu)}] 0.27]
set slice_grid 0.432

# channels of at most 10 um between the slices of a row
set column_pitch [expr {floor(($slice_width + 10.0) / $slice_grid) * $slice_grid}]
set channel [expr {$column_pitch - $slice_width}]

# the spine's busiest cut, inside the lane groups, carries about 1,800 wires on M4 and M6 alone, since
# no top wire runs along a slice; their 36.5 tracks a micron at half use give 99.9 um (370 rows).
# Below the south row 20 rows hold the port buffers of ports 0 to 2, and strips of 93 rows north and
# 25 um east are kept for the revised port 5
set south_strip 5.4
set spine 99.9
set north_strip 25.11
set east_strip 25.0
set die_width [snap_up [expr {2 * $column_pitch + $slice_width + $east_strip}] 0.054]
set die_height [expr {$south_strip + 2 * $slice_height + $spine + $north_strip}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.2f um" \
  $die_width $die_height $slice_width $slice_height $channel $spine]

set block [ord::get_db_block]
set spine_south [expr {$south_strip + $slice_height}]
set spine_north [expr {$spine_south + $spine}]

# slices
# the south row keeps the PHY edge south (R0); the north row is mirrored about the x axis (MX), so that
# its PHY edge faces the north edge and its spine edge the spine
for {set port 0} {$port < 6} {incr port} {
  set inst [$block findInst u_slice_$port]
  set column [expr {$port % 3}]
  set x [expr {$column * $column_pitch}]
  if {$port < 3} {
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $south_strip]
  } else {
    $inst setOrient MX
    $inst setLocation [to_dbu $x] [to_dbu $spine_north]
  }
  $inst setPlacementStatus FIRM
}

# taps, with rows cut under the slices
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54

# PHY pins
# each die pin stands straight under or over the slice pin that it feeds, in the slice's lane order
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
set placed 0
for {set port 0} {$port < 6} {incr port} {
  set inst [$block findInst u_slice_$port]
  set y [expr {$port < 3 ? 0 : $die_height}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
        -location [list [pin_x $iterm] $y] -pin_size {0.024 0.384} -force_to_die_boundary
      incr placed
    }
  }
}
puts "PHY pins: $placed"

# west edge pins
# from north to south within the spine: register port, clocks and resets, then test pins
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set west [concat \
  [bus reg_rdata 32] reg_ack [bus reg_wdata 32] [bus reg_addr 16] reg_we reg_req \
  reg_clk reg_rst_n clk rst_n \
  test_mode scan_en [bus scan_in 26] [bus scan_out 26]]
set pitch [expr {floor(($spine - 4.0) / [llength $west] / 0.048) * 0.048}]
set y [expr {$spine_south + ($spine + ([llength $west] - 1) * $pitch) / 2}]
foreach name $west {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {0.384 0.024} \
    -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts "west pins: [llength $west] at [format %.3f $pitch] um"

# placement guides
# the four lane groups side by side at the middle of the spine, lane 0 westmost, as the slices order
# their switch pins; the controller and the register hub at the west end, beside their pins. A group
# holds the registers named by its prefixes and the logic that feeds them from other registers
proc cone {inst seen} {
  upvar $seen found
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[info exists found($source)] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set found($source) 1
    cone $source found
  }
}
proc guide {name box prefixes} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  array set members {}
  foreach inst [$::block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix [$inst getName]]} {
        set members($inst) 1
        break
      }
    }
  }
  foreach inst [array names members] {
    cone $inst members
  }
  set count 0
  foreach inst [array names members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "guide $name: $count cells"
}
# the groups together span the middle half of the middle slice column
set middle [expr {$column_pitch + $slice_width / 2}]
set lane_width [expr {$slice_width / 8}]
set lane_south [expr {$spine_south + 20.0}]
set lane_north [expr {$spine_north - 20.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set west_edge [expr {$middle + ($lane - 2) * $lane_width}]
  guide lane_$lane [list $west_edge $lane_south [expr {$west_edge + $lane_width}] $lane_north] \
    "u_switch.u_lane_$lane.*"
}
guide west_end [list 0 $spine_south 40 $spine_north] {u_calendar.* u_hub.*}

# strips kept free of logic but the port buffers
# the spine's logic reaches the strips and channels only past the east end of the spine, so a soft
# blockage there and over the channels keeps it out, while the port buffers stay beside their pins
set north_row [expr {$die_height - $north_strip}]
set east_column [expr {$die_width - $east_strip}]
create_blockage -region [list $east_column $spine_south $die_width $spine_north] -soft
for {set column 1} {$column < 3} {incr column} {
  set x [expr {$column * $column_pitch - $channel}]
  create_blockage -region [list $x $south_strip [expr {$x + $channel}] $spine_south] -soft
  create_blockage -region [list $x $spine_north [expr {$x + $channel}] $north_row] -soft
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
