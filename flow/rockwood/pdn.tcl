source flow/rockwood/views.tcl

read_top_views slow
read_db $build/floorplan.odb
read_sdc $::env(TOP_SDC)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and their straps
# the top's own cells draw little, so M5 and M6 run at 10.8 um and leave the spine's M6 tracks to signals
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# mesh over the whole die
# M7 crosses every slice strap at 2.7 um per rail outside the slices (the spine's M7 tracks stay free);
# M8 and M9 carry the bumps' current, a strap every 3 um (6 um a rail), the widest straps that keep the deck's 1 um
# spacing between long M8 and M9 wires
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0

# the cut pitches keep V6 and V8 arrays within the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# no top signal crosses a slice, so over each one M7 runs at 0.675 um per rail, the densest of the
# widest M7 straps, and joins every M6 supply pin of the slice to the M8 mesh
define_pdn_grid -name slices -voltage_domains CORE -macro -cells port_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# a 16 um pad a rail every 44.58 um in x (a fifth of the slice column pitch) and 50 um in y. Each
# slice's centre column lies midway between a VDD and a VSS column, and the lower slices' centre row
# midway between a VDD and a VSS row, since each slice draws its current at its centre line there.
# A pad feeds each M9 strap of its rail that it covers at five points, and lies wholly on the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_slice"} { lappend slices $inst }
}
set slice_xs {}
set slice_ys {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend slice_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend slice_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set slice_xs [lsort -real -unique $slice_xs]
set slice_ys [lsort -real -unique $slice_ys]
set bump_dx [expr {([lindex $slice_xs 1] - [lindex $slice_xs 0]) / 5.0}]
set bump_dy 50.0
proc first_at {position pitch} {
  set first [expr {$position - floor(($position - 8.0) / $pitch) * $pitch}]
  return $first
}
set columns [list VDD [first_at [expr {[lindex $slice_xs 0] - $bump_dx / 4.0}] $bump_dx] \
                  VSS [first_at [expr {[lindex $slice_xs 0] + $bump_dx / 4.0}] $bump_dx]]
set rows [list VDD [first_at [expr {[lindex $slice_ys 0] - $bump_dy / 4.0}] $bump_dy] \
               VSS [first_at [expr {[lindex $slice_ys 0] + $bump_dy / 4.0}] $bump_dy]]
puts [format "bumps: %.4f um by %.1f um a rail; VDD from (%.3f, %.3f), VSS from (%.3f, %.3f)" $bump_dx $bump_dy \
  [dict get $columns VDD] [dict get $rows VDD] [dict get $columns VSS] [dict get $rows VSS]]
proc rail_straps {net_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      }
    }
  }
  lsort -real -unique $centres
}
set sources [open $build/power_sources.toml w]
puts $sources {[power]}
foreach net {VDD VSS} {
  set straps [rail_straps $net]
  set points {}
  for {set y [dict get $rows $net]} {$y + 8.0 <= $die_height} {set y [expr {$y + $bump_dy}]} {
    for {set x [dict get $columns $net]} {$x + 8.0 <= $die_width} {set x [expr {$x + $bump_dx}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= 8.0} {
          foreach step {-7.0 -3.5 0.0 3.5 7.0} {
            lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps of $net: [expr {[llength $points] / 5}] pad straps"
}
close $sources

write_db $build/pdn.odb
write_def $build/pdn.def
