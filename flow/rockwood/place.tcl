source flow/rockwood/views.tcl
set reports $build/reports
file mkdir $reports

read_top_views {slow fast}
read_db $build/global_place.odb
read_sdc $::env(TOP_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# port buffers
# every PHY, register and test port gets its own buffer at the pin; the clock ports wait for the tree
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# the PHY wires, from the pins to their port buffers and on to the slice pins, run inside the strips
# kept for the ECO, so no later repair may buffer or remove them; the slices hold their receive pins
# themselves, and their transmit pins meet the ports' hold without help
set phy_nets [get_nets -of_objects [get_pins {u_slice_*/rx_* u_slice_*/tx_*}]]
set phy_port_nets [get_nets -of_objects [get_ports {rx* tx*}]]
puts "PHY nets kept from repair: [llength $phy_nets] at the slices, [llength $phy_port_nets] at the pins"
set_dont_touch $phy_nets
set_dont_touch $phy_port_nets

# placement with the stitched chains and the buffers, then repair on the placed wires
global_placement -timing_driven -density 0.35 -incremental
estimate_parasitics -placement
repair_design
# setup repair keeps every buffer, so that the port buffers stay at their pins
repair_timing -setup -skip_buffer_removal
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_worst_slack -max
report_tns
report_worst_slack -min

# cell count and the SLVT share, which stays at or below 35%
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]

# the north and east strips hold port buffers alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north_row [expr {[$die yMax] - round(25.11 * $dbu)}]
set east_column [expr {[$die xMax] - round(25.0 * $dbu)}]
set strays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $north_row && $x < $east_column} {
    continue
  }
  set port_buffer 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
      set port_buffer 1
    }
  }
  if {!$port_buffer} {
    incr strays
  }
}
puts "cells in the north and east strips other than port buffers: $strays"

write_db $build/place.odb
write_def $build/place.def
