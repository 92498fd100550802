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
# M7 crosses every slice strap at 2.7 um per rail; M8 and M9 carry the bumps' current at 5 um per rail
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# the cut pitches keep V6 and V8 arrays within the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# their M6 supply pins are joined by the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells port_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# each rail has a bump every 50 um in both directions, VSS offset from VDD by 25 um in each; a bump's
# 16 um pad is centred between two M9 straps of its rail and feeds each at three points
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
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
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps [rail_straps $net]
  set points {}
  for {set y $first} {$y + 8.0 < $die_height} {set y [expr {$y + 50.0}]} {
    for {set x [expr {$first - 3.0}]} {$x + 8.0 < $die_width} {set x [expr {$x + 50.0}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= 8.0} {
          foreach step {-6.0 0.0 6.0} {
            lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps of $net: [expr {[llength $points] / 3}] pad straps"
}
close $sources

write_db $build/pdn.odb
write_def $build/pdn.def
