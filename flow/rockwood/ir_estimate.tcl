# Static drop of the top's grid with each slice at its own power, for choosing the grid at the
# power grid stage, before anything is placed or routed. An estimate, not the sign-off figure:
# the top's own cells (under 2% of the power) are left out, and the bumps feed the net at the
# points that the grid stage writes for the sign-off. OpenROAD's solver puts a block's current
# into each of its supply pins at the block's centre line, as the sign-off's drop does.
#   IR_FROM      the grid stage's DEF (pdn.def)
#   IR_SOURCES   the bump points (power_sources.toml, as the grid stage writes it)
#   IR_NET       VDD or VSS
#   IR_SLICE_MW  power of one slice in mW
#   IR_OUT       stem of the reports
source flow/common.tcl
read_views typical
read_lef $::env(TOP_SLICE_VIEWS)/port_slice.lef
read_liberty $::env(TOP_SLICE_VIEWS)/port_slice_typical.lib
read_def $::env(IR_FROM)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(IR_NET)]

# ASAP7's sheet resistance by layer and resistance of a cut, in ohms (the platform's LEF leaves M8 and M9 at 0)
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# each slice at its own power
set watts [expr {$::env(IR_SLICE_MW) / 1000.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}

# the bumps' points, each a 1.6 um square on the strap under a bump, are the net's only sources
set source_file [open $::env(IR_SOURCES)]
set text [read $source_file]
close $source_file
set start [string first "sources.$::env(IR_NET) =" $text]
set end [string first "\]\n\]" $text $start]
set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $end]]
set volts [expr {$::env(IR_NET) eq "VDD" ? 0.7 : 0.0}]
set vsrc [open $::env(IR_OUT).vsrc w]
set count 0
foreach {all layer x y} $points {
  puts $vsrc "$x, $y, 1.6, $volts"
  incr count
}
close $vsrc
puts "ir estimate: $count source points on $::env(IR_NET), slices at $::env(IR_SLICE_MW) mW"
analyze_power_grid -net $::env(IR_NET) -vsrc $::env(IR_OUT).vsrc -voltage_file $::env(IR_OUT).voltage.csv
